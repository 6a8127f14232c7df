# ============================================================================
# dcr_top.toml: sign-off configuration of the top level
# ============================================================================
include = "signoff/dcr_top.limits.toml"
design  = "designs/dcr_top.json"
patience = 4

# The kit's main rules only, as a release run takes them for a block of
# over 10,000 cells: with the extra rules the top's drc had not finished
# after 85 minutes (run r10)
[decks]
extra_rules = false

[files]
synth = "build/top/1_synth.v"
odb   = "build/top/final.odb"
gds   = "build/top/final.gds"

# Release 1.5 rebuilds placement, clock trees and routes from the
# unchanged RTL with the spare cells placed with the design, so the final
# database keeps against the floorplan stage only its ports, pins, pin
# order and outline. The floorplan stage's sources are release 1.3's, and
# make interface-release-1-3 holds the final database to release 1.3's own
# floorplan, built from its commit.
[frozen]
start  = "build/top/2_floorplan.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 keeps release 1.3's floorplan and interface; placement, trees and routes are rebuilt with the spare cells placed with the design"

# The top's own power, 20% below release 1.2's 11.93 mW on the same
# workload and corner. The block's power_mw counts each quad's own figure,
# so it is recorded but not bounded here.
[[goal]]
figure = "top_power_mw"
value  = "power_mw - macro_power_mw"
max    = 9.5

# Mean arrival of each clock at the top's registers, where the chip's port
# budgets count from: within 0.05 ns of release 1.2's 3.174, 2.539 and
# 0.989 ns (run r33). Release 1.4 also held them within 0.01 ns of release
# 1.3's, which only a release that moves no cell can do; release 1.5
# places every cell again.
[[goal]]
figure = "clock_arrival_clk_raster_func_slow_1p08V_125C_ns"
min    = 3.124
max    = 3.224

[[goal]]
figure = "clock_arrival_clk_acq_func_slow_1p08V_125C_ns"
min    = 2.489
max    = 2.589

[[goal]]
figure = "clock_arrival_clk_reg_func_slow_1p08V_125C_ns"
min    = 0.939
max    = 1.039

# The gap limit of DR-26 through the record ports
[[extra_bench]]
top      = "dcr_gap_limit_tb"
files    = ["model/dcr_model_pkg.sv", "verif/dcr_gap_limit_tb.sv"]
plusargs = ["+test=gap_limit"]

[[mode]]
name = "func"
sdc  = ["flow/constraints/dcr_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dcr_top.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" }

[[macro]]
name   = "dcr_quad"
lef    = "build/quad/views/dcr_quad.lef"
gds    = "build/quad/final.gds"
lib    = { slow = "build/quad/views/dcr_quad_slow.lib", fast = "build/quad/views/dcr_quad_fast.lib", typical = "build/quad/views/dcr_quad_typ.lib" }
report = "build/signoff/dcr_quad/report.json"

# ----------------------------------------------------------------------------
# Structure and clock-domain crossings
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[31]"]
reason = "no register has a bit 31 to write: START_TIME holds bits 30 to 0 and the others fewer (interface, register table)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_arm.blocked_reg", "u_arm.rec_armed_reg", "u_arm.u_sync_acknowledge.stage[0]_reg", "u_capture.arm_request_reg",
          "u_capture.lost[*]_reg", "u_capture.overflow[*]_reg", "u_capture.running_reg", "u_capture.stopping_reg",
          "u_registers.run_reg", "u_registers.snapshot_request_reg", "u_snapshot.acknowledge_reg"]
reason = "arm and snapshot handshakes and single-bit status flags, each into a synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reset_reg.first_reg", "u_reset_reg.second_reg"]
reason = "register-clock reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_raster_n"]
to     = ["u_reset_raster.first_reg", "u_reset_raster.second_reg"]
reason = "raster reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_acq_n"]
to     = ["u_reset_acq.first_reg", "u_reset_acq.second_reg"]
reason = "acquisition reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot.copy_closed[*]_reg", "u_snapshot.copy_consumed[*]_reg", "u_snapshot.copy_cycles[*]_reg",
          "u_snapshot.copy_dropped[*]_reg"]
to     = ["u_registers.reg_rdata[*]_reg"]
reason = "snapshot counters held from the acknowledge until the next request; the register clock reads them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.held_groups[*]_reg", "u_registers.held_start_time[*]_reg", "u_registers.held_col_width[*]_reg"]
to     = ["u_capture.groups[*]_reg", "u_capture.cfg_start_time[*]_reg", "u_capture.cfg_col_width[*]_reg"]
reason = "settings loaded only by the register write that raises RUN and never reset; the raster clock takes them at the start, at least two raster edges after its synchronizer first samples that RUN, and each path is bounded to 8.0 ns"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted by the layout flow"
