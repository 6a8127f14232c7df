// ============================================================================
// dcr_quad_status.v: quad counters, snapshot copies and status word
// ============================================================================

module dcr_quad_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        start,
    input  wire        accepted_word,
    input  wire        close_done,
    input  wire [31:0] dropped_gray,
    input  wire        overflow,
    input  wire        acq_alive_seen,

    input  wire        cfg_snapshot,
    input  wire [1:0]  status_sel,
    output reg  [31:0] status_data,
    output reg         status_overflow
);

    // ------------------------------------------------------------------------
    // Dropped-word count from the acquisition side
    // ------------------------------------------------------------------------

    wire [31:0] dropped_sync;
    wire        overflow_sync;

    dcr_sync #(.WIDTH(32), .STAGES(2)) u_dropped_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (dropped_gray),
        .q     (dropped_sync)
    );

    dcr_sync #(.WIDTH(1), .STAGES(2)) u_overflow_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (overflow),
        .q     (overflow_sync)
    );

    // Gray to binary in five XOR levels rather than a 31-stage chain
    reg [31:0] dropped_binary;
    reg [31:0] dropped_decoded;
    reg [31:0] dropped_base;
    reg [31:0] dropped_later;
    integer    span;

    always @(*) begin
        dropped_decoded = dropped_sync;
        for (span = 1; span < 32; span = span * 2)
            dropped_decoded = dropped_decoded ^ (dropped_decoded >> span);
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Both increments come from registers beside the window and the column
    // queue, and the copies take the counters' own registers, so no adder
    // lies between a counter and its copy and the snapshot branch's hold
    // repair stays off the carry chains. The copy of CONSUMED thereby counts
    // the records that entered the window up to the cycle before the
    // snapshot, as CLOSED counts a column from the cycle after its close.
    reg [31:0] consumed;
    reg [31:0] closed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            consumed        <= 32'd0;
            closed          <= 32'd0;
            dropped_binary  <= 32'd0;
            dropped_base    <= 32'd0;
            status_overflow <= 1'b0;
        end else begin
            dropped_binary <= dropped_decoded;
            if (start) begin
                consumed        <= 32'd0;
                closed          <= 32'd0;
                dropped_base    <= dropped_later;
                status_overflow <= 1'b0;
            end else begin
                consumed <= consumed + {29'd0, accepted_word, 2'b00};
                closed   <= closed + {31'd0, close_done};
                if (overflow_sync)
                    status_overflow <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Dropped words of the capture
    // ------------------------------------------------------------------------

    // An acquisition reset clears the count in one step, so the value is held
    // from the cycle in which the reset is seen until the next start. The
    // count is loaded three stages after its synchronizer, so that a cleared
    // count arrives after the reset flag even when the flag crosses up to a
    // raster period later and resolves a cycle late; the flag's crossing is
    // bounded to keep it within that period (DR-30).
    reg        dropped_hold;
    reg [31:0] dropped_words;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_hold  <= 1'b1;
            dropped_later <= 32'd0;
            dropped_words <= 32'd0;
        end else begin
            dropped_later <= dropped_binary;

            if (start)
                dropped_hold <= 1'b0;
            else if (!acq_alive_seen)
                dropped_hold <= 1'b1;

            if (start)
                dropped_words <= 32'd0;
            else if (!dropped_hold && acq_alive_seen)
                dropped_words <= dropped_later - dropped_base;
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot copies
    // ------------------------------------------------------------------------

    wire       snapshot_clk;
    reg [31:0] consumed_copy;
    reg [31:0] closed_copy;
    reg [31:0] dropped_copy;

    dcr_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (cfg_snapshot),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            consumed_copy <= 32'd0;
            closed_copy   <= 32'd0;
            dropped_copy  <= 32'd0;
        end else begin
            consumed_copy <= consumed;
            closed_copy   <= closed;
            dropped_copy  <= dropped_words;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status_data <= 32'd0;
        else begin
            case (status_sel)
                2'd0:    status_data <= consumed_copy;
                2'd1:    status_data <= closed_copy;
                2'd2:    status_data <= dropped_copy;
                default: status_data <= 32'd0;
            endcase
        end
    end

endmodule
