// ============================================================================
// dcr_top_registers.v: register port and register file
// ============================================================================

module dcr_top_registers (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_enable,

    // Register port
    input  wire          reg_req,
    input  wire          reg_we,
    input  wire [7:0]    reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]   reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg           reg_ack,
    output reg  [31:0]   reg_rdata,

    // Towards the raster side
    output reg           run,
    output reg           snapshot_request,
    input  wire          snapshot_acknowledge,
    output reg  [15:0]   held_col_width,
    output reg  [30:0]   held_start_time,
    output reg  [3:1]    held_groups,

    // Raster side status, synchronized
    input  wire          status_running,
    input  wire          status_stopping,
    input  wire [3:0]    status_overflow,
    input  wire [3:0]    status_lost,
    input  wire          status_armed,

    // Counter copies, stable while no snapshot is pending
    input  wire [31:0]   copy_cycles,
    input  wire [127:0]  copy_consumed,
    input  wire [127:0]  copy_closed,
    input  wire [127:0]  copy_dropped
);

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    localparam [7:0] ADDR_CONTROL    = 8'h00;
    localparam [7:0] ADDR_COL_WIDTH  = 8'h01;
    localparam [7:0] ADDR_START_TIME = 8'h02;
    localparam [7:0] ADDR_GROUPS     = 8'h03;
    localparam [7:0] ADDR_STATUS     = 8'h04;
    localparam [7:0] ADDR_CYCLES     = 8'h05;

    // Per-quad counters at 0x08 + 4q, words 0 to 2
    wire       quad_space   = (reg_addr[7:5] == 3'd0) && (reg_addr[4] != reg_addr[3]) && (reg_addr[1:0] != 2'd3);
    wire [1:0] quad_index   = {reg_addr[4], reg_addr[2]};
    wire       counter_addr = quad_space || (reg_addr == ADDR_CYCLES);

    // ------------------------------------------------------------------------
    // Request and acknowledge
    // ------------------------------------------------------------------------

    reg  busy;
    reg  snapshot_pending;

    wire accept = reg_req && !reg_ack && !busy;

    // A counter read waits until the pending snapshot has been copied
    wire serve = busy && !(counter_addr && !reg_we && snapshot_pending);

    wire write = serve && reg_we;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy    <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            if (accept)
                busy <= 1'b1;
            else if (serve)
                busy <= 1'b0;
            reg_ack <= serve;
        end
    end

    // ------------------------------------------------------------------------
    // Control and configuration
    // ------------------------------------------------------------------------

    wire write_control    = write && (reg_addr == ADDR_CONTROL);
    wire write_col_width  = write && (reg_addr == ADDR_COL_WIDTH);
    wire write_start_time = write && (reg_addr == ADDR_START_TIME);
    wire write_groups     = write && (reg_addr == ADDR_GROUPS);

    reg  [15:0] col_width;
    reg  [30:0] start_time;
    reg  [3:1]  groups;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            run <= 1'b0;
        else if (write_control)
            run <= reg_wdata[0] && !reg_wdata[1];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            groups <= 3'd0;
        else if (write_groups)
            groups <= reg_wdata[3:1];
    end

    wire gated_clk_start_time;

    dcr_clock_gate u_gate_start_time (
        .clk         (clk),
        .enable      (write_start_time),
        .test_enable (test_enable),
        .gated_clk   (gated_clk_start_time)
    );

    // A width of 0 is stored as 1. The width resets to 1, so it stays on the
    // free-running clock: a gated register sees no edge while held in reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            col_width <= 16'd1;
        else if (write_col_width)
            col_width <= (reg_wdata[15:0] == 16'd0) ? 16'd1 : reg_wdata[15:0];
    end

    always @(posedge gated_clk_start_time or negedge rst_n) begin
        if (!rst_n)
            start_time <= 31'd0;
        else
            start_time <= reg_wdata[30:0];
    end

    // ------------------------------------------------------------------------
    // Held configuration
    // ------------------------------------------------------------------------

    // Loaded only by the write that raises RUN, and never reset. The raster
    // side takes the copies at a start that may already be inside its
    // synchronizer, where a register reset can no longer withdraw it.
    wire run_rise_write = write_control && reg_wdata[0] && !reg_wdata[1] && !run;

    wire gated_clk_held;

    dcr_clock_gate u_gate_held (
        .clk         (clk),
        .enable      (run_rise_write),
        .test_enable (test_enable),
        .gated_clk   (gated_clk_held)
    );

    always @(posedge gated_clk_held) begin
        held_col_width  <= col_width;
        held_start_time <= start_time;
        held_groups     <= groups;
    end

    // ------------------------------------------------------------------------
    // Snapshot handshake
    // ------------------------------------------------------------------------

    // Four-phase request. The request rises two cycles after the write, so the
    // raster side has seen a RUN change of the same write before it.
    wire snapshot_write = write_control && reg_wdata[2];
    wire snapshot_done  = snapshot_request && snapshot_acknowledge;

    reg  snapshot_settled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_pending <= 1'b0;
            snapshot_settled <= 1'b0;
            snapshot_request <= 1'b0;
        end else begin
            if (snapshot_write)
                snapshot_pending <= 1'b1;
            else if (snapshot_done)
                snapshot_pending <= 1'b0;

            snapshot_settled <= snapshot_pending && !snapshot_done && !snapshot_write;

            if (snapshot_done)
                snapshot_request <= 1'b0;
            else if (snapshot_settled && !snapshot_acknowledge)
                snapshot_request <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (reg_addr)
            ADDR_CONTROL:    read_value = {29'd0, snapshot_pending, 1'b0, run};
            ADDR_COL_WIDTH:  read_value = {16'd0, col_width};
            ADDR_START_TIME: read_value = {1'b0, start_time};
            ADDR_GROUPS:     read_value = {28'd0, groups, 1'b1};
            ADDR_STATUS:     read_value = {19'd0, status_armed, status_lost, status_overflow,
                                           2'd0, status_stopping && status_running, status_running};
            ADDR_CYCLES:     read_value = copy_cycles;
            default: begin
                if (quad_space) begin
                    case (reg_addr[1:0])
                        2'd0:    read_value = copy_consumed[32*quad_index +: 32];
                        2'd1:    read_value = copy_closed[32*quad_index +: 32];
                        default: read_value = copy_dropped[32*quad_index +: 32];
                    endcase
                end
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reg_rdata <= 32'd0;
        else if (serve && !reg_we)
            reg_rdata <= read_value;
        else
            reg_rdata <= 32'd0;
    end

endmodule
