// ============================================================================
// dcr_top_capture.v: capture start, stop and flush control
// ============================================================================

module dcr_top_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // Requests and handshakes
    input  wire         run,
    input  wire         armed_seen,
    input  wire         blocked_seen,
    output reg          arm_request,

    // Configuration held on the register side
    input  wire [15:0]  held_col_width,
    input  wire [30:0]  held_start_time,
    input  wire [3:1]   held_groups,

    // Quad status ports
    input  wire [11:0]  status_tiles,
    input  wire [3:0]   status_drained,
    input  wire [3:0]   status_flushed,
    input  wire [3:0]   status_overflow,
    input  wire [3:0]   status_lost,

    // Quad configuration ports
    output reg          cfg_run,
    output reg  [15:0]  cfg_col_width,
    output reg  [30:0]  cfg_start_time,
    output reg          cfg_flush_go,
    output reg  [2:0]   cfg_flush_target,

    // Drain
    input  wire [11:0]  column_count,
    input  wire         drain_empty,
    output reg  [3:1]   groups,
    output wire         capture_start,

    // Status and counter
    output reg          running,
    output reg          stopping,
    output reg  [3:0]   overflow,
    output reg  [3:0]   lost,
    output reg  [31:0]  cycle_count
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_START   = 3'd1;
    localparam [2:0] STATE_ARMING  = 3'd2;
    localparam [2:0] STATE_CAPTURE = 3'd3;
    localparam [2:0] STATE_DRAIN   = 3'd4;
    localparam [2:0] STATE_FLUSH   = 3'd5;

    // ------------------------------------------------------------------------
    // Quad status registers
    // ------------------------------------------------------------------------

    reg  [11:0] tiles;
    reg  [3:0]  drained;
    reg  [3:0]  flushed;

    reg  [1:0]  stale_count;

    // A quad clears its flags one cycle after it registers cfg_run, and its
    // tile count one cycle later. The copies load 0 from the start edge
    // through the third edge after it, so the fourth is the first to take
    // the quads' own cleared status.
    localparam [1:0] STALE_EDGES = 2'd3;

    wire status_stale = capture_start || (stale_count != 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stale_count <= 2'd0;
        else if (capture_start)
            stale_count <= STALE_EDGES;
        else if (stale_count != 2'd0)
            stale_count <= stale_count - 2'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tiles    <= 12'd0;
            drained  <= 4'd0;
            flushed  <= 4'd0;
            overflow <= 4'd0;
            lost     <= 4'd0;
        end else if (status_stale) begin
            tiles    <= 12'd0;
            drained  <= 4'd0;
            flushed  <= 4'd0;
            overflow <= 4'd0;
            lost     <= 4'd0;
        end else begin
            tiles    <= status_tiles;
            drained  <= status_drained;
            flushed  <= status_flushed;
            overflow <= status_overflow;
            lost     <= status_lost;
        end
    end

    // ------------------------------------------------------------------------
    // Start request
    // ------------------------------------------------------------------------

    reg  [2:0] state;
    reg        capture_running;
    reg        run_previous;
    reg        start_pending;

    // A start needs a rising edge of RUN, kept while a stop completes
    wire run_rise = run && !run_previous;

    assign capture_start = (state == STATE_IDLE) && run && (run_rise || start_pending) &&
                           !blocked_seen && !armed_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_previous  <= 1'b1;
            start_pending <= 1'b0;
        end else begin
            run_previous <= run;
            if (!run || capture_start)
                start_pending <= 1'b0;
            else if (run_rise)
                start_pending <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Flush target
    // ------------------------------------------------------------------------

    // The quads are at most three tiles apart (two, and one more behind a
    // quad that lost its stream), so a quad is the most advanced when no
    // other one is ahead of it modulo 8.
    reg  [2:0] most_tiles;
    reg        ahead;

    integer q;
    integer other;

    always @(*) begin
        most_tiles = tiles[2:0];
        for (q = 3; q >= 0; q = q - 1) begin
            ahead = 1'b1;
            for (other = 0; other < 4; other = other + 1) begin
                if (((tiles[3*q +: 3] - tiles[3*other +: 3]) & 3'd4) != 3'd0)
                    ahead = 1'b0;
            end
            if (ahead)
                most_tiles = tiles[3*q +: 3];
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // The quads open their write sides up to LOOKAHEAD + 5 raster cycles
    // after cfg_run rises, plus the acquisition-side synchronizer. The arm
    // request waits 24 cycles so that every quad accepts from rec_armed on.
    localparam [4:0] ARM_WAIT   = 5'd24;
    localparam [4:0] DRAIN_WAIT = 5'd3;

    reg  [4:0] wait_count;

    wire stop_request = !run || blocked_seen;
    wire active       = (state == STATE_START) || (state == STATE_ARMING) || (state == STATE_CAPTURE);
    // A stop waits for the arm handshake to finish: lowered half way, the
    // request could still open the write sides for a cycle after the quads
    // had already taken them as closed, and the words taken would be lost.
    wire enter_stop   = ((state == STATE_CAPTURE) && stop_request) || (active && blocked_seen);

    wire all_drained  = (drained == 4'hF) && (wait_count >= DRAIN_WAIT) && !armed_seen;

    // Every column of the target's tiles has left the output buffer
    wire all_sent     = (flushed == 4'hF) && (column_count[11:9] == cfg_flush_target) &&
                        (column_count[8:0] == 9'd0) && drain_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= STATE_IDLE;
            wait_count       <= 5'd0;
            cfg_run          <= 1'b0;
            arm_request      <= 1'b0;
            cfg_flush_go     <= 1'b0;
            cfg_flush_target <= 3'd0;
            capture_running  <= 1'b0;
        end else begin
            if (wait_count != 5'd31)
                wait_count <= wait_count + 5'd1;

            if (capture_start) begin
                state           <= STATE_START;
                wait_count      <= 5'd0;
                cfg_run         <= 1'b1;
                capture_running <= 1'b1;
            end else if (enter_stop) begin
                state            <= STATE_DRAIN;
                wait_count       <= 5'd0;
                cfg_run          <= 1'b0;
                arm_request      <= 1'b0;
                cfg_flush_go     <= 1'b1;
                cfg_flush_target <= most_tiles;
            end else begin
                // A quad that has drained its list follows the most advanced
                // quad tile by tile while the others still drain. Waiting for
                // all to drain first can deadlock: a quad held back by full
                // tiles drains only when a quad behind it finishes a tile.
                if ((state == STATE_DRAIN) || (state == STATE_FLUSH))
                    cfg_flush_target <= most_tiles;

                case (state)
                    STATE_START: begin
                        if (wait_count == ARM_WAIT) begin
                            state       <= STATE_ARMING;
                            arm_request <= 1'b1;
                        end
                    end
                    STATE_ARMING: begin
                        if (armed_seen)
                            state <= STATE_CAPTURE;
                    end
                    STATE_DRAIN: begin
                        if (all_drained)
                            state <= STATE_FLUSH;
                    end
                    STATE_FLUSH: begin
                        if (all_sent) begin
                            state           <= STATE_IDLE;
                            cfg_flush_go    <= 1'b0;
                            capture_running <= 1'b0;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // RUNNING for the register side rises two edges after the copies of LOST
    // and OVERFLOW are cleared (stale_count reads 2 in the cycle before), so
    // that their independent synchronizers, each bounded to 8.0 ns, never
    // show it beside the last capture's flags. It falls with capture_running.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            running <= 1'b0;
        else if ((state == STATE_FLUSH) && all_sent)
            running <= 1'b0;
        else if (capture_running && (stale_count == 2'd2))
            running <= 1'b1;
    end

    // STOPPING falls a cycle after RUNNING to keep the synchronized pair ordered
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stopping <= 1'b0;
        else if (enter_stop)
            stopping <= 1'b1;
        else if (!capture_running)
            stopping <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Configuration taken at the start
    // ------------------------------------------------------------------------

    wire gated_clk_config;

    dcr_clock_gate u_gate_config (
        .clk         (clk),
        .enable      (capture_start),
        .test_enable (test_enable),
        .gated_clk   (gated_clk_config)
    );

    always @(posedge gated_clk_config or negedge rst_n) begin
        if (!rst_n) begin
            cfg_start_time <= 31'd0;
            groups         <= 3'd0;
        end else begin
            cfg_start_time <= held_start_time;
            groups         <= held_groups;
        end
    end

    // Resets to 1, so on the free-running clock like the register it copies
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_col_width <= 16'd1;
        else if (capture_start)
            cfg_col_width <= held_col_width;
    end

    // ------------------------------------------------------------------------
    // Cycle counter
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cycle_count <= 32'd0;
        else if (capture_start)
            cycle_count <= 32'd0;
        else if (capture_running)
            cycle_count <= cycle_count + 32'd1;
    end

endmodule
