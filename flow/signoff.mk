# ============================================================================
# signoff.mk: both levels to GDS, their sign-off runs and own checks
# ============================================================================

SIGNOFF_LOGS      := build/signoff/logs
QUAD_SIGNOFF_DIR  := build/signoff/dcr_quad
TOP_SIGNOFF_DIR   := build/signoff/dcr_top
QUAD_EXTRACT_DIR  := build/signoff/dcr_quad.extract

# A level's sign-off run. Its verdict is kept in a status file, and a miss
# does not stop the make, so that both levels reach a verdict.
# A whole run records its figures in runs/signoff.csv (SIGNOFF_RECORD=
# leaves the file alone); SIGNOFF_JOBS_<level> pins its threads.
SIGNOFF_RECORD   ?= --record
SIGNOFF_JOBS_dcr_quad ?= 6
SIGNOFF_JOBS_dcr_top  ?= 12

define signoff_level
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/$(1).toml --out $(2) -j $(SIGNOFF_JOBS_$(1)) $(SIGNOFF_RECORD) \
	    > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$(1).status
	@grep -E '^(FAIL|ERROR) |^SIGNOFF' $(SIGNOFF_LOGS)/$(1).log || tail -5 $(SIGNOFF_LOGS)/$(1).log
	@test -s $(2)/report.json || { echo "no report from the $(1) run"; exit 1; }
endef

# A verdict also rests on the RTL, the bench, the configuration and the
# pending list
SIGNOFF_COMMON := $(wildcard rtl/*.v) $(wildcard tb/*) $(wildcard verif/*) $(wildcard model/*) signoff/pending

# ----------------------------------------------------------------------------
# Quad
# ----------------------------------------------------------------------------

$(QUAD_SIGNOFF_DIR)/report.json: build/quad/final.gds build/quad/final.odb build/quad/1_synth.v build/quad/2_floorplan.odb \
                                 signoff/dcr_quad.toml signoff/dcr_quad.limits.toml designs/dcr_quad.json \
                                 flow/constraints/dcr_quad.sdc $(SIGNOFF_COMMON)
	$(call signoff_level,dcr_quad,$(QUAD_SIGNOFF_DIR))

# The quad's parasitics for its timing views, extracted as sign-off does,
# ahead of its whole run
$(QUAD_EXTRACT_DIR)/parasitics/slow_1p08V_125C.spef: build/quad/final.odb signoff/dcr_quad.toml
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/dcr_quad.toml --only parasitics --out $(QUAD_EXTRACT_DIR) \
	    > $(SIGNOFF_LOGS)/dcr_quad_extract.log 2>&1 || { tail -5 $(SIGNOFF_LOGS)/dcr_quad_extract.log; exit 1; }
	@for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do \
	    test -s $(QUAD_EXTRACT_DIR)/parasitics/$$corner.spef || { echo "no $$corner parasitics"; exit 1; }; \
	done

.PHONY: quad-signoff quad-extract

quad-signoff: $(QUAD_SIGNOFF_DIR)/report.json
quad-extract: $(QUAD_EXTRACT_DIR)/parasitics/slow_1p08V_125C.spef

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's run reads the quad's report, views and GDS
$(TOP_SIGNOFF_DIR)/report.json: build/top/final.gds build/top/final.odb build/top/1_synth.v build/top/2_floorplan.odb \
                                $(QUAD_SIGNOFF_DIR)/report.json $(QUAD_LEF) $(QUAD_LIBS) \
                                signoff/dcr_top.toml signoff/dcr_top.limits.toml designs/dcr_top.json \
                                flow/constraints/dcr_top.sdc $(SIGNOFF_COMMON)
	$(call signoff_level,dcr_top,$(TOP_SIGNOFF_DIR))

.PHONY: top-signoff

top-signoff: $(TOP_SIGNOFF_DIR)/report.json

# ----------------------------------------------------------------------------
# Interface against release 1.3
# ----------------------------------------------------------------------------

# Each level's final database against release 1.3's floorplan, by
# sign-off's frozen check alone (ports, pins, pin order, outline)
INTERFACE_DIR := build/signoff/interface

.PHONY: interface-release-1-3

interface-release-1-3: build/quad/final.odb build/top/final.odb $(BASE_QUAD)/2_floorplan.odb $(BASE_TOP)/2_floorplan.odb
	@mkdir -p $(INTERFACE_DIR)
	@failed=0; \
	for level in dcr_quad dcr_top; do \
	    signoff run signoff/$${level}_interface.toml --only frozen --out $(INTERFACE_DIR)/$$level \
	        > $(INTERFACE_DIR)/$$level.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF' $(INTERFACE_DIR)/$$level.log || tail -5 $(INTERFACE_DIR)/$$level.log; \
	    grep -q '^SIGNOFF PARTIAL' $(INTERFACE_DIR)/$$level.log && grep -q '^PASS .*frozen' $(INTERFACE_DIR)/$$level.log \
	        || { echo "$$level: frozen against release 1.3's floorplan did not pass"; failed=1; }; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

OWN_CHECKS := check-rules check-rules-defects top-check-rules check-outline check-outline-defect \
              top-check-pin-order top-check-pin-order-defect \
              flat-timing flat-timing-defect scan-shift scan-shift-defect close-latency \
              gap-limit gap-limit-release-1-1 interface-release-1-3 check-spares check-spares-defect check-spares-timing-defect \
              model-table-defects

# Both levels to a verdict, then every own check side by side, with a
# summary at the end. A check without a status file counts as failed.
# The make fails unless both levels pass and every own check passes.
.PHONY: signoff

# The quad's sign-off runs beside the top's flow, which needs only the
# quad's GDS and the parasitics extracted from it.
signoff:
	$(MAKE) quad-gds
	$(MAKE) quad-extract
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) quad-signoff > $(SIGNOFF_LOGS)/quad-signoff.make.log 2>&1 & quad=$$!; \
	    $(MAKE) top-gds; top=$$?; \
	    wait $$quad; quad_status=$$?; cat $(SIGNOFF_LOGS)/quad-signoff.make.log; \
	    [ $$top -eq 0 ] && [ $$quad_status -eq 0 ]
	$(MAKE) top-signoff
	@mkdir -p $(SIGNOFF_LOGS)
	@for check in $(OWN_CHECKS); do \
	    rm -f $(SIGNOFF_LOGS)/$$check.status; \
	    ( $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; \
	      echo $$? > $(SIGNOFF_LOGS)/$$check.status ) & \
	done; \
	wait; \
	failed=0; levels=0; \
	for check in $(OWN_CHECKS); do \
	    if [ "$$(cat $(SIGNOFF_LOGS)/$$check.status 2>/dev/null)" = 0 ]; then \
	        echo "PASS  $$check"; \
	    else \
	        echo "FAIL  $$check"; tail -5 $(SIGNOFF_LOGS)/$$check.log | sed 's/^/      /'; failed=$$((failed + 1)); \
	    fi; \
	done; \
	for level in dcr_quad dcr_top; do \
	    echo "$$level: $$(grep '^SIGNOFF' $(SIGNOFF_LOGS)/$$level.log)"; \
	    grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$$level.log || levels=$$((levels + 1)); \
	done; \
	echo "$$failed of $(words $(OWN_CHECKS)) own checks failed; $$levels of 2 levels not signed off"; \
	[ $$failed -eq 0 ] && [ $$levels -eq 0 ]

# ----------------------------------------------------------------------------
# Clock power by tree
# ----------------------------------------------------------------------------

# Each level's clock cells by tree and size with their power at the typical
# corner, on sign-off's own extraction of the routed database
.PHONY: clock-power

clock-power: $(QUAD_EXTRACT_DIR)/parasitics/slow_1p08V_125C.spef $(TOP_SIGNOFF_DIR)/report.json
	@mkdir -p build/checks/clock_power
	LEVEL_SETUP=flow/dcr_quad/setup.tcl BUILD_DIR=build/checks/clock_power POWER_DB=build/quad/final.odb \
	    POWER_SPEF_DIR=$(QUAD_EXTRACT_DIR)/parasitics $(OPENROAD) scripts/clock_power.tcl \
	    > build/checks/clock_power/dcr_quad.log 2>&1 || { tail -5 build/checks/clock_power/dcr_quad.log; exit 1; }
	LEVEL_SETUP=flow/dcr_top/setup.tcl BUILD_DIR=build/checks/clock_power QUAD_VIEWS=$(QUAD_VIEWS) POWER_DB=build/top/final.odb \
	    POWER_SPEF_DIR=$(TOP_SIGNOFF_DIR)/parasitics $(OPENROAD) scripts/clock_power.tcl \
	    > build/checks/clock_power/dcr_top.log 2>&1 || { tail -5 build/checks/clock_power/dcr_top.log; exit 1; }
	@for level in dcr_quad dcr_top; do \
	    echo "$$level"; grep '^routed:' build/checks/clock_power/$$level.log || { echo "no clock power table for $$level"; exit 1; }; \
	done
