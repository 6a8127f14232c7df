# ============================================================================
# dcr_quad_interface.toml: the channel-quad partition's interface against release 1.3
# ============================================================================
include = "signoff/dcr_quad.limits.toml"
design  = "designs/dcr_quad.json"

[files]
synth = "build/quad/1_synth.v"
odb   = "build/quad/final.odb"
gds   = "build/quad/final.gds"

# Macros, as in the level's own configuration
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" }

# Release 1.3's floorplan, built by its own sources from the repository's
# history (flow/release.mk). Run with --only frozen beside the level's own
# configuration, whose frozen table holds the database before the spare
# cells.
[frozen]
start  = "build/base/build/quad/2_floorplan.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 keeps release 1.3's ports, pins, pin order and outline"
