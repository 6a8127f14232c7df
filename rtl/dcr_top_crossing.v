// ============================================================================
// dcr_top_crossing.v: synchronizers between register and raster domains
// ============================================================================

module dcr_top_crossing (
    input  wire       clk_raster,
    input  wire       rst_raster_n,
    input  wire       clk_reg,
    input  wire       rst_reg_n,

    // Register to raster
    input  wire       run,
    input  wire       snapshot_request,
    output wire       raster_run,
    output wire       raster_snapshot_request,

    // Raster to register
    input  wire       snapshot_acknowledge,
    input  wire       running,
    input  wire       stopping,
    input  wire [3:0] overflow,
    input  wire [3:0] lost,
    input  wire       armed,
    output wire       reg_snapshot_acknowledge,
    output wire       reg_running,
    output wire       reg_stopping,
    output wire [3:0] reg_overflow,
    output wire [3:0] reg_lost,
    output wire       reg_armed
);

    // ------------------------------------------------------------------------
    // Register to raster
    // ------------------------------------------------------------------------

    // Resets to 1: after a raster reset RUN must fall and rise again before a
    // start, and a reset value of 0 would show a rising edge when RUN is 1.
    dcr_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (1)
    ) u_sync_run (
        .clk   (clk_raster),
        .rst_n (rst_raster_n),
        .d     (run),
        .q     (raster_run)
    );

    dcr_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_sync_snapshot_request (
        .clk   (clk_raster),
        .rst_n (rst_raster_n),
        .d     (snapshot_request),
        .q     (raster_snapshot_request)
    );

    // ------------------------------------------------------------------------
    // Raster to register
    // ------------------------------------------------------------------------

    dcr_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_sync_snapshot_acknowledge (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (snapshot_acknowledge),
        .q     (reg_snapshot_acknowledge)
    );

    // Independent flags. RUNNING rises two raster cycles after LOST and
    // OVERFLOW are cleared and falls a cycle before STOPPING, which the
    // register side shows only together with RUNNING.
    dcr_sync #(
        .WIDTH       (11),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_sync_status (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     ({armed, lost, overflow, stopping, running}),
        .q     ({reg_armed, reg_lost, reg_overflow, reg_stopping, reg_running})
    );

endmodule
