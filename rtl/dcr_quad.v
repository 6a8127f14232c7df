// ============================================================================
// dcr_quad.v: channel quad partition of the rasterizer
// ============================================================================

module dcr_quad #(
    parameter LOOKAHEAD = 5
) (
    input  wire        clk_raster,
    input  wire        clk_acq,
    input  wire        rst_raster_n,
    input  wire        rst_acq_n,

    input  wire        rec_valid,
    input  wire [63:0] rec_data,

    input  wire        cfg_arm,
    input  wire        cfg_run,
    input  wire [15:0] cfg_col_width,
    input  wire [30:0] cfg_start_time,
    input  wire        cfg_snapshot,
    input  wire        cfg_flush_go,
    input  wire [2:0]  cfg_flush_target,

    output wire [2:0]  status_tiles,
    output wire        status_drained,
    output wire        status_flushed,
    output wire        status_overflow,
    output wire        status_lost,
    input  wire [1:0]  status_sel,
    output wire [31:0] status_data,

    input  wire        drain_ready,
    output wire        drain_valid,
    output wire [63:0] drain_data,

    input  wire        scan_en,
    input  wire        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]  scan_out
);

    // The chains are stitched in the flow
    assign scan_out = 4'b0000;

    wire test_enable = scan_en | test_mode;

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    wire         bank_write;
    wire [8:0]   bank_write_addr;
    wire [63:0]  bank_write_data;
    wire [9:0]   write_word_gray;
    wire [9:0]   read_word_gray;
    wire [31:0]  dropped_gray;
    wire         write_open;
    wire         overflow;
    wire         acq_alive;
    wire         reader_alive;

    wire         bank0_read;
    wire [8:0]   bank0_read_addr;
    wire [31:0]  bank0_read_data;
    wire         bank1_read;
    wire [8:0]   bank1_read_addr;
    wire [31:0]  bank1_read_data;

    wire         start;
    wire         init_step;
    wire         fetch_enable;
    wire         compare_enable;
    wire         force_close;
    wire         discard;
    wire         acq_alive_seen;
    wire         list_empty;
    wire         window_empty;
    wire         window_backlog;

    wire         fetched_valid;
    wire [4:0]   fetched_tag;
    wire [63:0]  fetched_records;
    wire         fetched_take;
    wire         accept;
    wire         accepted_word;

    wire         decoded_valid;
    wire [4:0]   decoded_tag;
    wire [131:0] record_time;
    wire [15:0]  record_level;
    wire [15:0]  record_edge;

    wire [4*LOOKAHEAD+3:0]   incoming_reached;
    wire [32:0]              refill_boundary;
    wire                     shift;

    wire [4*LOOKAHEAD+3:0]   present_reached;
    wire [63:0]              present_time;
    wire [15:0]  present_level;
    wire [15:0]  present_edge;
    wire [19:0]  present_tag;
    wire [3:0]   present_valid;

    wire [3:0]               consumed;
    wire [2:0]               consume_count;
    wire                     close;
    wire [4*LOOKAHEAD-1:0]   column_select;
    wire [3:0]               before_start;
    wire [64*LOOKAHEAD-1:0]  offsets;
    wire                     close_pending;
    wire                     column_reached;
    wire [4:0]               unheld_count;
    wire [4:0]               close_tag;
    wire                     close_tracked;

    wire [63:0]  closed_word;
    wire         can_close;
    wire         close_done;
    wire [1:0]   tile_full;
    wire [1:0]   tile_ready;
    wire [2:0]   tiles_finished;
    wire         next_last;
    wire         write_busy;
    wire         tile_a_write;
    wire         tile_a_read;
    wire [8:0]   tile_a_addr;
    wire [63:0]  tile_a_data;
    wire         tile_b_write;
    wire         tile_b_read;
    wire [8:0]   tile_b_addr;
    wire [63:0]  tile_b_data;
    wire [63:0]  column_word;

    wire         read_issue;
    wire         read_tile;
    wire [8:0]   read_addr;
    wire         drain_idle;

    // ------------------------------------------------------------------------
    // Acquisition side
    // ------------------------------------------------------------------------

    dcr_quad_list_write u_list_write (
        .clk_acq         (clk_acq),
        .rst_acq_n       (rst_acq_n),
        .test_enable     (test_enable),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .cfg_arm         (cfg_arm),
        .reader_alive    (reader_alive),
        .read_word_gray  (read_word_gray),
        .bank_write      (bank_write),
        .bank_addr       (bank_write_addr),
        .bank_data       (bank_write_data),
        .write_word_gray (write_word_gray),
        .dropped_gray    (dropped_gray),
        .write_open      (write_open),
        .overflow        (overflow),
        .acq_alive       (acq_alive)
    );

    // ------------------------------------------------------------------------
    // Record list
    // ------------------------------------------------------------------------

    dcr_list_bank u_bank0 (
        .write_clk    (clk_acq),
        .write_enable (bank_write),
        .write_addr   (bank_write_addr),
        .write_data   (bank_write_data[31:0]),
        .read_clk     (clk_raster),
        .read_enable  (bank0_read),
        .read_addr    (bank0_read_addr),
        .read_data    (bank0_read_data)
    );

    dcr_list_bank u_bank1 (
        .write_clk    (clk_acq),
        .write_enable (bank_write),
        .write_addr   (bank_write_addr),
        .write_data   (bank_write_data[63:32]),
        .read_clk     (clk_raster),
        .read_enable  (bank1_read),
        .read_addr    (bank1_read_addr),
        .read_data    (bank1_read_data)
    );

    // The read pointers follow the write pointer in every cycle without a
    // fetch, the start included. After a discard the list is then empty on
    // both sides and no read is left in flight.
    wire reload_pointers = ~fetch_enable;

    dcr_quad_list_read u_list_read (
        .clk              (clk_raster),
        .rst_n            (rst_raster_n),
        .test_enable      (test_enable),
        .write_word_gray  (write_word_gray),
        .reload           (reload_pointers),
        .fetch_enable     (fetch_enable),
        .fetched_take     (fetched_take),
        .accepted         (accept),
        .unheld_count     (unheld_count),
        .bank0_read       (bank0_read),
        .bank0_addr       (bank0_read_addr),
        .bank1_read       (bank1_read),
        .bank1_addr       (bank1_read_addr),
        .bank0_data       (bank0_read_data),
        .bank1_data       (bank1_read_data),
        .fetched_valid    (fetched_valid),
        .fetched_tag      (fetched_tag),
        .fetched_records  (fetched_records),
        .read_word_gray   (read_word_gray),
        .list_empty       (list_empty)
    );

    // ------------------------------------------------------------------------
    // Decode, window and comparator array
    // ------------------------------------------------------------------------

    dcr_quad_decoder u_decoder (
        .clk              (clk_raster),
        .rst_n            (rst_raster_n),
        .test_enable      (test_enable),
        .start            (start),
        .reload           (reload_pointers),
        .fetched_valid    (fetched_valid),
        .fetched_tag      (fetched_tag),
        .fetched_records  (fetched_records),
        .fetched_take     (fetched_take),
        .accepted         (accept),
        .decoded_valid    (decoded_valid),
        .decoded_tag      (decoded_tag),
        .record_time      (record_time),
        .record_level     (record_level),
        .record_edge      (record_edge)
    );

    dcr_quad_window #(.LOOKAHEAD(LOOKAHEAD)) u_window (
        .clk              (clk_raster),
        .rst_n            (rst_raster_n),
        .test_enable      (test_enable),
        .clear            (start | discard),
        .decoded_valid    (decoded_valid),
        .decoded_tag      (decoded_tag),
        .record_time      (record_time),
        .record_level     (record_level),
        .record_edge      (record_edge),
        .consumed         (consumed),
        .consume_count    (consume_count),
        .incoming_reached (incoming_reached),
        .refill_boundary  (refill_boundary),
        .shift            (shift),
        .accept           (accept),
        .accepted_word    (accepted_word),
        .present_reached  (present_reached),
        .present_time     (present_time),
        .present_level    (present_level),
        .present_edge     (present_edge),
        .present_tag      (present_tag),
        .present_valid    (present_valid),
        .window_empty     (window_empty),
        .window_backlog   (window_backlog)
    );

    dcr_quad_compare #(.LOOKAHEAD(LOOKAHEAD)) u_compare (
        .clk              (clk_raster),
        .rst_n            (rst_raster_n),
        .test_enable      (test_enable),
        .start            (start),
        .clear            (start | discard),
        .init_step        (init_step),
        .compare_enable   (compare_enable),
        .force_close      (force_close),
        .can_close        (can_close),
        .cfg_col_width    (cfg_col_width),
        .cfg_start_time   (cfg_start_time),
        .record_time      (record_time),
        .incoming_reached (incoming_reached),
        .refill_boundary  (refill_boundary),
        .shift            (shift),
        .present_reached  (present_reached),
        .present_time     (present_time),
        .present_tag      (present_tag),
        .present_valid    (present_valid),
        .window_backlog   (window_backlog),
        .consumed         (consumed),
        .consume_count    (consume_count),
        .close            (close),
        .column_select    (column_select),
        .before_start     (before_start),
        .offsets          (offsets),
        .close_pending    (close_pending),
        .column_reached   (column_reached),
        .unheld_count     (unheld_count),
        .close_tag        (close_tag),
        .close_tracked    (close_tracked)
    );

    // ------------------------------------------------------------------------
    // Merge, column queue and tiles
    // ------------------------------------------------------------------------

    dcr_quad_merge #(.LOOKAHEAD(LOOKAHEAD)) u_merge (
        .clk           (clk_raster),
        .rst_n         (rst_raster_n),
        .test_enable   (test_enable),
        .start         (start),
        .discard       (discard),
        .close         (close),
        .consumed      (consumed),
        .column_select (column_select),
        .before_start  (before_start),
        .offsets       (offsets),
        .present_level (present_level),
        .present_edge  (present_edge),
        .closed_word   (closed_word)
    );

    dcr_quad_column_queue u_column_queue (
        .clk            (clk_raster),
        .rst_n          (rst_raster_n),
        .test_enable    (test_enable),
        .start          (start),
        .compare_enable (compare_enable),
        .close          (close),
        .column_reached (column_reached),
        .closed_word    (closed_word),
        .read_issue     (read_issue),
        .read_tile      (read_tile),
        .read_addr      (read_addr),
        .can_close      (can_close),
        .close_done     (close_done),
        .tile_full      (tile_full),
        .tile_ready     (tile_ready),
        .tiles_reported (status_tiles),
        .tiles_finished (tiles_finished),
        .next_last      (next_last),
        .write_busy     (write_busy),
        .tile_a_write   (tile_a_write),
        .tile_a_read    (tile_a_read),
        .tile_a_addr    (tile_a_addr),
        .tile_b_write   (tile_b_write),
        .tile_b_read    (tile_b_read),
        .tile_b_addr    (tile_b_addr),
        .column_word    (column_word),
        .unheld_count   (unheld_count),
        .close_tag      (close_tag),
        .close_tracked  (close_tracked)
    );

    dcr_tile_ram u_tile_a (
        .clk          (clk_raster),
        .write_enable (tile_a_write),
        .read_enable  (tile_a_read),
        .addr         (tile_a_addr),
        .write_data   (column_word),
        .read_data    (tile_a_data)
    );

    dcr_tile_ram u_tile_b (
        .clk          (clk_raster),
        .write_enable (tile_b_write),
        .read_enable  (tile_b_read),
        .addr         (tile_b_addr),
        .write_data   (column_word),
        .read_data    (tile_b_data)
    );

    dcr_quad_drain u_drain (
        .clk         (clk_raster),
        .rst_n       (rst_raster_n),
        .test_enable (test_enable),
        .start       (start),
        .tile_full   (tile_ready),
        .tile_a_data (tile_a_data),
        .tile_b_data (tile_b_data),
        .read_issue  (read_issue),
        .read_tile   (read_tile),
        .read_addr   (read_addr),
        .drain_ready (drain_ready),
        .drain_valid (drain_valid),
        .drain_data  (drain_data),
        .drain_idle  (drain_idle)
    );

    // ------------------------------------------------------------------------
    // Status and control
    // ------------------------------------------------------------------------

    dcr_quad_status u_status (
        .clk             (clk_raster),
        .rst_n           (rst_raster_n),
        .test_enable     (test_enable),
        .start           (start),
        .accepted_word   (accepted_word),
        .close_done      (close_done),
        .dropped_gray    (dropped_gray),
        .overflow        (overflow),
        .acq_alive_seen  (acq_alive_seen),
        .cfg_snapshot    (cfg_snapshot),
        .status_sel      (status_sel),
        .status_data     (status_data),
        .status_overflow (status_overflow)
    );

    dcr_quad_control #(.LOOKAHEAD(LOOKAHEAD)) u_control (
        .clk              (clk_raster),
        .rst_n            (rst_raster_n),
        .cfg_run          (cfg_run),
        .cfg_flush_go     (cfg_flush_go),
        .cfg_flush_target (cfg_flush_target),
        .write_open       (write_open),
        .acq_alive        (acq_alive),
        .list_empty       (list_empty),
        .window_empty     (window_empty),
        .close_pending    (close_pending),
        .tiles_finished   (tiles_finished),
        .next_last        (next_last),
        .close_done       (close_done),
        .tile_full        (tile_full),
        .write_busy       (write_busy),
        .drain_idle       (drain_idle),
        .start            (start),
        .init_step        (init_step),
        .fetch_enable     (fetch_enable),
        .compare_enable   (compare_enable),
        .force_close      (force_close),
        .discard          (discard),
        .acq_alive_seen   (acq_alive_seen),
        .reader_alive     (reader_alive),
        .status_drained   (status_drained),
        .status_flushed   (status_flushed),
        .status_lost      (status_lost)
    );

endmodule
