# ============================================================================
# Makefile: luzern-dcr build, checks and sign-off
# ============================================================================

SHELL := /bin/bash

.PHONY: all ci ci-quad ci-top bench close-latency tile-change tile-change-defect gap-limit gap-limit-release-1-1 \
        xcheck signoff-function

all: ci

include flow/flow.mk
include flow/top.mk
include flow/release.mk
include flow/checks.mk
include flow/backend.mk
include flow/top_backend.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/spares.mk
include flow/metal_eco.mk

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

# A gap of 2^33 ticks through the record ports (DR-26)
gap-limit:
	scripts/gap_limit.sh

# The test must fail on release 1.1's RTL, which counts the gap modulo 2^33
# and never sets LOST for it
gap-limit-release-1-1:
	rm -rf build/gap_limit_r11
	mkdir -p build/gap_limit_r11
	git archive $(RELEASE_1_1_COMMIT) rtl | tar -x -C build/gap_limit_r11
	@if RTL_DIR=build/gap_limit_r11/rtl BUILD_DIR=build/gap_limit_r11/run scripts/gap_limit.sh \
	    > build/gap_limit_r11/run.log 2>&1; then \
	    echo "gap_limit.sh passed release 1.1's RTL"; exit 1; fi
	@grep -m 1 'lost at 2^33.*LOST 0000, expected' build/gap_limit_r11/run.log \
	    || { echo "gap_limit.sh failed release 1.1's RTL, but not on LOST"; tail -5 build/gap_limit_r11/run.log; exit 1; }
	@echo "gap_limit.sh rejected release 1.1's RTL on LOST"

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
