# ============================================================================
# Makefile: luzern-dcr build, checks and sign-off
# ============================================================================

SHELL := /bin/bash

.PHONY: all ci ci-quad ci-top bench close-latency tile-change tile-change-defect xcheck signoff-function

all: ci

include flow/flow.mk
include flow/top.mk
include flow/checks.mk
include flow/backend.mk
include flow/top_backend.mk
include flow/signoff.mk
include flow/handoff.mk

TOP_CI := build/top/ci

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

bench:
	scripts/bench.sh

close-latency:
	scripts/close_latency.sh

tile-change:
	scripts/tile_change.sh

# The harness must fail on a quad whose drain waits for the registered full
# flag, which loses a column at every second tile change
tile-change-defect:
	rm -rf build/tile_change_defect
	mkdir -p build/tile_change_defect
	cp -r rtl build/tile_change_defect/rtl
	sed -i 's/\.tile_full   (tile_ready),/.tile_full   (tile_full),/' build/tile_change_defect/rtl/dcr_quad.v
	! grep -q 'tile_full   (tile_ready)' build/tile_change_defect/rtl/dcr_quad.v
	! RTL_DIR=build/tile_change_defect/rtl BUILD_DIR=build/tile_change_defect/run scripts/tile_change.sh

xcheck:
	scripts/xcheck.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-function:
	signoff run signoff/dcr_quad.toml --only lock,design,bench,mutants
	signoff run signoff/dcr_top.toml --only lock,design,bench,mutants

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Quad to global placement in a clean folder, floorplan checks, early sign-off
ci-quad: ci-flow
	signoff run signoff/dcr_quad.toml --out build/ci/signoff/dcr_quad.early --early $(QUAD_CI)/4_global_place.odb

# Top synthesis and its early sign-off on the netlist
ci-top:
	rm -rf $(TOP_CI)
	$(MAKE) TOP_BUILD=$(TOP_CI) top-synth
	signoff run signoff/dcr_top.toml --out build/ci/signoff/dcr_top.early --early $(TOP_CI)/1_synth.v

ci:
	scripts/ci.sh
