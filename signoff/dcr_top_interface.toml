# ============================================================================
# dcr_top_interface.toml: the top level's interface against release 1.3
# ============================================================================
include = "signoff/dcr_top.limits.toml"
design  = "designs/dcr_top.json"

[files]
synth = "build/top/1_synth.v"
odb   = "build/top/final.odb"
gds   = "build/top/final.gds"

# Macros, as in the level's own configuration
[[macro]]
name   = "dcr_quad"
lef    = "build/quad/views/dcr_quad.lef"
gds    = "build/quad/final.gds"
lib    = { slow = "build/quad/views/dcr_quad_slow.lib", fast = "build/quad/views/dcr_quad_fast.lib", typical = "build/quad/views/dcr_quad_typ.lib" }
report = "build/signoff/dcr_quad/report.json"

# Release 1.3's floorplan, built by its own sources from the repository's
# history (flow/release.mk). Run with --only frozen beside the level's own
# configuration, whose frozen table holds the database before the spare
# cells.
[frozen]
start  = "build/base/build/top/2_floorplan.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 keeps release 1.3's ports, pins, pin order and outline"
