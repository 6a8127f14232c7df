// ============================================================================
// dcr_quad_control.v: quad capture state machine
// ============================================================================

module dcr_quad_control #(
    parameter LOOKAHEAD = 4
) (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       cfg_run,
    input  wire       cfg_flush_go,
    input  wire [2:0] cfg_flush_target,

    input  wire       write_open,
    input  wire       acq_alive,

    input  wire       list_empty,
    input  wire       window_empty,
    input  wire       close_pending,
    input  wire [2:0] tiles_finished,
    input  wire       next_last,
    input  wire       close_done,
    input  wire [1:0] tile_full,
    input  wire       write_busy,
    input  wire       drain_idle,

    output wire       start,
    output wire       init_step,
    output wire       fetch_enable,
    output wire       compare_enable,
    output wire       force_close,
    output wire       discard,
    output wire       acq_alive_seen,

    output reg        reader_alive,
    output reg        status_drained,
    output reg        status_flushed,
    output reg        status_lost
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] INIT    = 3'd1;
    localparam [2:0] RUN     = 3'd2;
    localparam [2:0] STOP    = 3'd3;
    localparam [2:0] DRAINED = 3'd4;
    localparam [2:0] FLUSH   = 3'd5;
    localparam [2:0] FLUSHED = 3'd6;

    // Four cycles beyond the L+1 boundary steps, so that the write side sees
    // reader_alive only after the new read pointer has passed its four-stage
    // synchronizer and the binary conversion
    localparam integer INIT_CYCLES = LOOKAHEAD + 5;
    localparam [2:0]   CLOSED_CYCLES = 3'd6;

    // ------------------------------------------------------------------------
    // Flags from the acquisition side
    // ------------------------------------------------------------------------

    wire write_open_sync;
    wire acq_alive_sync;

    dcr_sync #(.WIDTH(1), .STAGES(2)) u_open_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_open),
        .q     (write_open_sync)
    );

    dcr_sync #(.WIDTH(1), .STAGES(2)) u_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acq_alive),
        .q     (acq_alive_sync)
    );

    // ------------------------------------------------------------------------
    // State machine
    // ------------------------------------------------------------------------

    reg [2:0] state;
    reg [2:0] state_next;
    reg       compare_live;
    reg       force_after_close;
    reg       force_without;
    reg       run_in;
    reg       run_seen;
    reg       flush_go_in;
    reg [2:0] flush_target_in;
    reg [3:0] init_count;
    reg [2:0] closed_cycles;

    // The fetch and the reader-alive flag both cover RUN and STOP, so one
    // register serves both. Two registers with one input would be merged in
    // synthesis under either name, and the crossing's constraint needs
    // reader_alive_reg.
    wire fetch_state  = reader_alive;
    wire streaming    = (state == INIT) | (state == RUN) | (state == STOP);
    wire stream_lost  = streaming & ~acq_alive_sync;
    wire target_met   = tiles_finished == flush_target_in;
    // The write pointer changes up to one acquisition cycle after the open
    // flag falls, may cross up to 8 ns later than the flag, and takes two
    // stages more than it, so the stop waits six closed cycles (DR-29)
    wire stop_settled = (closed_cycles == CLOSED_CYCLES) & list_empty & window_empty & ~close_pending;
    wire flush_done   = target_met & ~write_busy & (tile_full == 2'b00) & drain_idle;

    // The configuration ports are registered before use, so a start is taken
    // one cycle after the rising edge of cfg_run. The enables begin the
    // consume and close decisions, so their state decode is registered too.
    // The compare enable is one register, lost stream included, since it
    // opens the close loop in strip A. It falls one cycle after the discard,
    // and a column closed in that cycle is written as in any other. It stays
    // up in FLUSHED, where the list and window are empty and no force is
    // given, so that the flush's end does not reach it in its own cycle.
    assign start          = run_in & ~run_seen & ((state == IDLE) | (state == FLUSHED));
    assign discard        = stream_lost;
    assign acq_alive_seen = acq_alive_sync;
    assign init_step      = (state == INIT) & (init_count > 4'd4);
    assign fetch_enable   = fetch_state & ~stream_lost;
    assign compare_enable = compare_live;
    assign force_close    = (state == FLUSH) & (close_done ? force_after_close : force_without);

    always @(*) begin
        state_next = state;
        case (state)
            IDLE:    if (start) state_next = INIT;
            INIT:    if (stream_lost) state_next = DRAINED;
                     else if (init_count == 4'd1) state_next = RUN;
            RUN:     if (stream_lost) state_next = DRAINED;
                     else if (!run_in) state_next = STOP;
            STOP:    if (stream_lost || stop_settled) state_next = DRAINED;
            DRAINED: if (flush_go_in) state_next = FLUSH;
            FLUSH:   if (flush_done) state_next = FLUSHED;
            FLUSHED: if (start) state_next = INIT;
                     else if (!flush_go_in) state_next = IDLE;
                     else if (!target_met) state_next = FLUSH;
            default: state_next = IDLE;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            compare_live    <= 1'b0;
            force_after_close <= 1'b0;
            force_without   <= 1'b0;
            run_in          <= 1'b0;
            run_seen        <= 1'b0;
            flush_go_in     <= 1'b0;
            flush_target_in <= 3'd0;
            init_count      <= 4'd0;
            closed_cycles   <= 3'd0;
            reader_alive    <= 1'b0;
            status_drained  <= 1'b0;
            status_flushed  <= 1'b0;
            status_lost     <= 1'b0;
        end else begin
            state           <= state_next;
            compare_live    <= ((state_next == RUN) | (state_next == STOP) | (state_next == DRAINED) |
                                (state_next == FLUSH) | (state_next == FLUSHED)) & ~stream_lost;

            // A flush closes columns up to the target. Whether the target is
            // met next cycle depends on this cycle's close, so both outcomes
            // are registered and close_done picks one, as for the room.
            force_after_close <= (tiles_finished + {2'd0, next_last}) != cfg_flush_target;
            force_without     <= tiles_finished != cfg_flush_target;
            run_in          <= cfg_run;
            run_seen        <= run_in;
            flush_go_in     <= cfg_flush_go;
            flush_target_in <= cfg_flush_target;

            if (start)
                init_count <= INIT_CYCLES[3:0];
            else if (init_count != 4'd0)
                init_count <= init_count - 4'd1;

            if (write_open_sync)
                closed_cycles <= 3'd0;
            else if (closed_cycles != CLOSED_CYCLES)
                closed_cycles <= closed_cycles + 3'd1;

            // The write side stays open in STOP until cfg_arm falls, so
            // that every word offered while armed is taken or counted
            reader_alive   <= (state_next == RUN) | (state_next == STOP);
            status_drained <= (state_next == DRAINED) | (state_next == FLUSH) | (state_next == FLUSHED);
            status_flushed <= state_next == FLUSHED;

            if (start)
                status_lost <= 1'b0;
            else if (stream_lost)
                status_lost <= 1'b1;
        end
    end

endmodule
