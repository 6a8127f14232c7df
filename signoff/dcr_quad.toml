# ============================================================================
# dcr_quad.toml: sign-off configuration of the channel-quad partition
# ============================================================================
include = "signoff/dcr_quad.limits.toml"
design  = "designs/dcr_quad.json"

# The kit's main rules only, as a release run takes them for a block of
# over 10,000 cells: with the extra rules the top's drc had not finished
# after 85 minutes (run r10)
[decks]
extra_rules = false

[files]
synth = "build/quad/1_synth.v"
odb   = "build/quad/final.odb"
gds   = "build/quad/final.gds"

# Release 1.5 rebuilds placement, clock trees and routes from the
# unchanged RTL with the spare cells placed with the design, so the final
# database keeps against the floorplan stage only its ports, pins, pin
# order and outline. The floorplan stage's sources are release 1.3's, and
# make interface-release-1-3 holds the final database to release 1.3's own
# floorplan, built from its commit.
[frozen]
start  = "build/quad/2_floorplan.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 keeps release 1.3's floorplan and interface; placement, trees and routes are rebuilt with the spare cells placed with the design"

# Power of the clock trees of release 1.3, 16% below release 1.2's
# 25.61 mW on the same workload and corner
[[goal]]
figure = "power_mw"
max    = 21.5

# The gap limit of DR-26 through the record ports, at the top level as the
# system testbench runs the quad
[[extra_bench]]
top      = "dcr_gap_limit_tb"
files    = ["rtl/dcr_top_arm.v", "rtl/dcr_top_capture.v", "rtl/dcr_top_crossing.v", "rtl/dcr_top_drain.v",
            "rtl/dcr_top_output.v", "rtl/dcr_top_receive.v", "rtl/dcr_top_registers.v", "rtl/dcr_top_snapshot.v",
            "rtl/dcr_top.v", "model/dcr_model_pkg.sv", "verif/dcr_gap_limit_tb.sv"]
plusargs = ["+test=gap_limit"]

[[mode]]
name = "func"
sdc  = ["flow/constraints/dcr_quad.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dcr_quad.sdc"]

# The platform's copy of the 512x64 Liberty states A_DOUT's max_capacitance
# in the wrong unit, so both SRAMs are read from the kit's own views.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" }

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# The partners of the quad's ports are registers of the top: rec_data and
# cfg_arm come from the north margin, everything else from the south strip
# about 1.3 mm away. Derivation in the specification, section 5.2.

[[timing.port]]
name     = "rec*"
modes    = ["func"]
input_ns = [0.0, 5.0]
driver   = "sg13g2_buf_4"
against  = "mean"

[[timing.port]]
name     = "cfg_arm"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"
against  = "mean"

[[timing.port]]
name       = "scan*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0
against    = "mean"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 20.0
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20.0
against   = "mean"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.reader_alive_reg", "u_list_read.read_word_gray[*]_reg", "u_list_write.dropped_gray[*]_reg",
          "u_list_write.overflow_reg", "u_list_write.write_open_reg", "u_list_write.write_word_gray[*]_reg",
          "u_list_write.acq_alive_reg"]
reason = "Gray-coded list pointers and dropped-word count, and single-bit status flags (the acquisition-alive flag falls at an acquisition reset or a gap of 2^33 ticks), each into a synchronizer of the other clock"

[[crossing]]
scheme = "other"
from   = ["rst_acq_n", "rst_raster_n"]
modes  = ["func"]
reason = "each reset comes from the top's reset synchronizer on the same clock and is released synchronously; the quad bounds its release with a maximum delay"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted by the layout flow"
