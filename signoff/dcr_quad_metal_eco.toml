# ============================================================================
# dcr_quad_metal_eco.toml: sign-off of the quad's metal-only ECO rehearsal
# ============================================================================
include = "signoff/dcr_quad.limits.toml"
design  = "build/metal_eco/quad/dcr_quad.json"

# The kit's main rules only, as for the release
[decks]
extra_rules = false

# The netlist of the patched RTL, and the stage's database and GDS
[files]
synth = "build/metal_eco/quad/1_synth.v"
odb   = "build/metal_eco/quad/final.odb"
gds   = "build/metal_eco/quad/final.gds"

[frozen]
start  = "build/quad/final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO: the change is made by rewiring spare cells of the released database, so every cell, fill cell and pin stays where it is"

# The ECO must leave the quad's setup slack no lower than release 1.2's
# +0.024 ns, and keeps the release's power goal
[[goal]]
figure = "setup_slack_ns"
min    = 0.024

[[goal]]
figure = "power_mw"
max    = 21.5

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
# Port budgets of the partition, as for the release
# ----------------------------------------------------------------------------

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
# Clock-domain crossings, as for the release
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
