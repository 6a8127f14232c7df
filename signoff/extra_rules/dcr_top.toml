# ============================================================================
# dcr_top.toml: the top's DRC with the kit's extra rules
# ============================================================================
# Run with --only drc and an --out of its own; -D build=FOLDER names another
# build folder
include = "signoff/dcr_top.limits.toml"
design  = "designs/dcr_top.json"
name    = "dcr_top_extra_rules"
patience = 4

[vars]
build = "build"

[decks]
extra_rules = true

[files]
synth = "$build/top/1_synth.v"
odb   = "$build/top/final.odb"
gds   = "$build/top/final.gds"

[[macro]]
name   = "dcr_quad"
lef    = "$build/quad/views/dcr_quad.lef"
gds    = "$build/quad/final.gds"
report = "$build/signoff/dcr_quad/report.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" }
