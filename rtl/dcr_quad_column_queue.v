// ============================================================================
// dcr_quad_column_queue.v: closed column register and tile ping-pong
// ============================================================================

module dcr_quad_column_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        start,
    input  wire        compare_enable,
    input  wire        close,
    input  wire        column_reached,
    input  wire [63:0] closed_word,

    input  wire        read_issue,
    input  wire        read_tile,
    input  wire [8:0]  read_addr,

    output wire        can_close,
    output reg         close_done,
    output reg  [1:0]  tile_full,
    output wire [1:0]  tile_ready,
    output reg  [2:0]  tiles_reported,
    output wire [2:0]  tiles_finished,
    output wire        next_last,
    output wire        write_busy,

    output wire        tile_a_write,
    output reg         tile_a_read,
    output wire [8:0]  tile_a_addr,
    output wire        tile_b_write,
    output reg         tile_b_read,
    output wire [8:0]  tile_b_addr,
    output reg  [63:0] column_word,

    input  wire [4:0]  unheld_count,
    input  wire [4:0]  close_tag,
    input  wire        close_tracked
);

    // The close decision reaches only close_done, the column word and the
    // room register here, so the decision's logic stays beside the window
    // and the merge, and the tiles in strip B see registers alone. The write
    // pointer and the tile state follow close_done, a cycle after the
    // decision.
    reg       write_tile;
    reg [8:0] write_addr;
    reg [2:0] tiles_begun;
    reg [2:0] tiles_closed;

    wire last_column = write_addr == 9'd511;
    wire last_read   = read_addr == 9'd511;
    wire tile_change = close_done & last_column;
    wire release_now = read_issue & last_read;

    assign write_busy     = close_done;

    // The drain may take a tile from the cycle in which its last column is
    // written: its first read is registered at the edge that writes that
    // column, so the two never share a port cycle, and the tile is freed
    // in time for the close that follows a full tile of the other
    assign tile_ready = tile_full | {tile_change & write_tile, tile_change & ~write_tile};
    assign tiles_finished = tiles_closed + {2'd0, tile_change};

    // Tile state after this cycle, whatever this cycle's close decides
    wire [8:0] next_addr = write_addr + {8'd0, close_done};
    wire       next_tile = write_tile ^ tile_change;
    reg  [1:0] next_full;

    always @(*) begin
        next_full = tile_full;
        if (tile_change)
            next_full[write_tile] = 1'b1;
        if (release_now)
            next_full[read_tile] = 1'b0;
    end

    // Room for the next cycle's close, from registers only: a close in this
    // cycle that takes the tile's last address moves the next close to the
    // other tile, so a tile change costs no column when that tile is free.
    // Both outcomes are registered, and close_done picks one in the next
    // cycle, so this cycle's close reaches no logic here.
    reg room_after_close;
    reg room_without;

    assign can_close  = close_done ? room_after_close : room_without;
    assign next_last  = next_addr == 9'd511;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room_after_close <= 1'b1;
            room_without     <= 1'b1;
        end else if (start) begin
            room_after_close <= 1'b1;
            room_without     <= 1'b1;
        end else begin
            room_after_close <= next_last ? ~next_full[~next_tile] : ~next_full[next_tile];
            room_without     <= ~next_full[next_tile];
        end
    end

    // ------------------------------------------------------------------------
    // Closed column register
    // ------------------------------------------------------------------------

    // Loaded in every cycle of a capture, so the close decision stays off
    // its clock gate; the word of a close is held for the write that follows
    wire column_clk;

    dcr_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (compare_enable),
        .test_enable (test_enable),
        .gated_clk   (column_clk)
    );

    always @(posedge column_clk or negedge rst_n) begin
        if (!rst_n)
            column_word <= 64'd0;
        else
            column_word <= closed_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            close_done <= 1'b0;
        else
            close_done <= close;
    end

    // ------------------------------------------------------------------------
    // Tile ports
    // ------------------------------------------------------------------------

    // A tile is written only while it is not full and read only while it is,
    // so the write and the drain never meet on one tile's port
    reg  [8:0] tile_a_read_addr;
    reg  [8:0] tile_b_read_addr;

    wire read_a = read_issue & ~read_tile;
    wire read_b = read_issue & read_tile;

    assign tile_a_write = close_done & ~write_tile;
    assign tile_b_write = close_done & write_tile;
    assign tile_a_addr  = tile_a_write ? write_addr : tile_a_read_addr;
    assign tile_b_addr  = tile_b_write ? write_addr : tile_b_read_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_a_read      <= 1'b0;
            tile_a_read_addr <= 9'd0;
            tile_b_read      <= 1'b0;
            tile_b_read_addr <= 9'd0;
        end else begin
            tile_a_read <= read_a;
            tile_b_read <= read_b;
            if (read_a)
                tile_a_read_addr <= read_addr;
            if (read_b)
                tile_b_read_addr <= read_addr;
        end
    end

    // ------------------------------------------------------------------------
    // Ping-pong state
    // ------------------------------------------------------------------------

    // The oldest open column begins a tile before it closes when it holds
    // the time base at address 0. The count includes the close being written.
    wire [2:0] begun_count = tiles_begun + {2'd0, close_done & (write_addr == 9'd0)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tiles_reported <= 3'd0;
        else
            tiles_reported <= begun_count + {2'd0, (next_addr == 9'd0) & column_reached};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_tile   <= 1'b0;
            write_addr   <= 9'd0;
            tile_full    <= 2'b00;
            tiles_begun  <= 3'd0;
            tiles_closed <= 3'd0;
        end else if (start) begin
            write_tile   <= 1'b0;
            write_addr   <= 9'd0;
            tile_full    <= 2'b00;
            tiles_begun  <= 3'd0;
            tiles_closed <= 3'd0;
        end else begin
            write_addr   <= next_addr;
            write_tile   <= next_tile;
            tile_full    <= next_full;
            tiles_begun  <= begun_count;
            tiles_closed <= tiles_finished;
        end
    end

    // ------------------------------------------------------------------------
    // Close latency check
    // ------------------------------------------------------------------------

    // The tag counts raster cycles in which the quad was not held back, taken
    // when the closing record was read; at the tile write at most 8 may have
    // passed.
    reg       column_tracked;
    reg [4:0] column_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_tracked <= 1'b0;
            column_tag     <= 5'd0;
        end else begin
            column_tracked <= close & close_tracked;
            column_tag     <= close_tag;
        end
    end

    wire [4:0] close_latency = unheld_count - column_tag;

    always @(posedge clk) begin
        if (column_tracked)
            assert (close_latency <= 5'd8);
    end

endmodule
