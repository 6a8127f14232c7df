# ============================================================================
# dcr_quad_interface.toml: the channel-quad partition's interface against release 1.3
# ============================================================================
include = "signoff/dcr_quad.limits.toml"
design  = "designs/dcr_quad.json"

[files]
synth = "build/quad/1_synth.v"
odb   = "build/quad/final.odb"
gds   = "build/quad/final.gds"

# Release 1.3's floorplan, built by its own sources from the repository's
# history (flow/release.mk). Run with --only frozen beside the level's own
# configuration, whose frozen table holds the database before the spare
# cells.
[frozen]
start  = "build/base/build/quad/2_floorplan.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 keeps release 1.3's ports, pins, pin order and outline"
