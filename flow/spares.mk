# ============================================================================
# spares.mk: spare-cell checks and pictures of both levels
# ============================================================================

SPARES_RUN := $(OPENROAD) scripts/check_spares.tcl
SPARES_LIB := scripts/check_spares.tcl flow/lib/spares.tcl flow/lib/rules.tcl flow/lib/backend.tcl flow/lib/load.tcl
SPARES_BAD  = $(QUAD_BUILD)/spare_defects

# The reach of both bounds at a stage before the final database: run from
# the place and tree stages' recipes on their database, without the free
# connections, which need routed parasitics
define check_spares_stage
	@mkdir -p $(1)/reports
	CHECK_STAGE=$(3) CHECK_DB=$(1)/$(2).odb BUILD_DIR=$(1) LEVEL_SETUP=$(4) $(5) \
	    SPARES_REPORT=$(1)/reports/spares_$(2).txt $(OPENROAD) scripts/check_spares.tcl > $(1)/reports/check_spares_$(2).txt 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|SKIP)|^Island|^check_spares|Error' $(1)/reports/check_spares_$(2).txt; \
	    if [ $$status != 0 ]; then rm -f $@; exit 1; fi
endef

# Island contents and tie-off, both bounds, reserved areas and the free
# clock, branch and reset connections of each island. The free connections
# are timed on the final.spef that the finish stage writes beside the
# database, and the top on the quad's views.
define check_spares
	@mkdir -p $(1)/reports
	CHECK_DB=$(1)/final.odb CHECK_SPEF=$(1)/final.spef BUILD_DIR=$(1) LEVEL_SETUP=$(2) $(3) \
	    SPARES_REPORT=$(1)/reports/spares.txt $(SPARES_RUN) > $(1)/reports/check_spares.txt 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|^Free connection|^check_spares|Error' $(1)/reports/check_spares.txt; exit $$status
endef

.PHONY: check-spares quad-check-spares top-check-spares check-spares-defect check-spares-timing-defect

# Both levels reach a verdict, so that a miss at the quad does not hide
# the top's
check-spares:
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) quad-check-spares || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-check-spares || status=1; \
	exit $$status

quad-check-spares: $(QUAD_BUILD)/final.odb $(SPARES_LIB) flow/dcr_quad/spares.tcl
	$(call check_spares,$(QUAD_BUILD),$(QUAD_SETUP))

top-check-spares: $(TOP_BUILD)/final.odb $(SPARES_LIB) flow/dcr_top/spares.tcl $(QUAD_LIBS)
	$(call check_spares,$(TOP_BUILD),$(TOP_SETUP),QUAD_VIEWS=$(QUAD_VIEWS))

# The check must reject the quad with the islands near one point removed,
# and name the cell that the gap leaves farthest from an island
check-spares-defect: $(QUAD_BUILD)/final.odb $(SPARES_LIB) flow/dcr_quad/spares.tcl tests/cases/spare_gap.tcl
	@mkdir -p $(SPARES_BAD)
	GOOD_DB=$< BAD_DB=$(SPARES_BAD)/spare_gap.odb GAP_CELL=$(SPARES_BAD)/farthest.txt LEVEL_SETUP=$(QUAD_SETUP) \
	    $(OPENROAD) tests/cases/spare_gap.tcl > $(SPARES_BAD)/spare_gap.log 2>&1 \
	    || { tail -20 $(SPARES_BAD)/spare_gap.log; exit 1; }
	@grep '^Gap:' $(SPARES_BAD)/spare_gap.log
	@if CHECK_DB=$(SPARES_BAD)/spare_gap.odb CHECK_SPEF=$(QUAD_BUILD)/final.spef BUILD_DIR=$(SPARES_BAD) \
	    LEVEL_SETUP=$(QUAD_SETUP) SPARES_REPORT=$(SPARES_BAD)/spares.txt $(SPARES_RUN) > $(SPARES_BAD)/check.log 2>&1; then \
	    echo "check_spares passed a database with a gap in its islands"; exit 1; fi
	@grep '^FAIL  cell_reach ' $(SPARES_BAD)/check.log | grep -qF -- "$$(cat $(SPARES_BAD)/farthest.txt) at" \
	    || { echo "check_spares did not name $$(cat $(SPARES_BAD)/farthest.txt) beyond reach"; grep '^FAIL' $(SPARES_BAD)/check.log; exit 1; }
	@grep '^FAIL' $(SPARES_BAD)/check.log
	@echo "check_spares rejected the gap and named $$(cat $(SPARES_BAD)/farthest.txt)"

# The free connections must fail on the quad without its parasitics and
# on a SPEF that leaves its nets unannotated, and give the reason
define spef_defect
	@if CHECK_DB=$(QUAD_BUILD)/final.odb CHECK_SPEF=$(2) BUILD_DIR=$(SPARES_BAD) LEVEL_SETUP=$(QUAD_SETUP) \
	    SPARES_REPORT=$(SPARES_BAD)/spares_$(1).txt $(SPARES_RUN) > $(SPARES_BAD)/timing_$(1).log 2>&1; then \
	    echo "check_spares passed the quad with the $(1) SPEF $(2)"; exit 1; fi
	@grep '^FAIL  free_connections ' $(SPARES_BAD)/timing_$(1).log | grep -qF '$(3)' \
	    || { echo "check_spares did not fail the free connections with $(3)"; grep -E '^FAIL|^Error' $(SPARES_BAD)/timing_$(1).log; exit 1; }
	@echo "check_spares rejected the $(1) SPEF: $(3)"
endef

check-spares-timing-defect: $(QUAD_BUILD)/final.odb $(SPARES_LIB) flow/dcr_quad/spares.tcl $(FLAT_BAD_SPEF)
	@mkdir -p $(SPARES_BAD)
	@rm -f $(SPARES_BAD)/absent.spef
	$(call spef_defect,absent,$(SPARES_BAD)/absent.spef,no parasitics in $(SPARES_BAD)/absent.spef)
	$(call spef_defect,unannotated,$(FLAT_BAD_SPEF),loaded drivers without parasitics in $(FLAT_BAD_SPEF))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Spare cells bright green over the other cells in grey
define spare_picture
	@mkdir -p $(1)/images $(1)/logs
	PICTURE_DB=$(1)/final.odb PICTURE_SHAPES=$(1)/images/spares.shapes PICTURE_SPARES=1 \
	    $(OPENROAD) flow/lib/placement_shapes.tcl > $(1)/logs/spare_picture.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py placement $(1)/images/spares.shapes $(1)/images/spares_place.png
endef

.PHONY: quad-spare-picture top-spare-picture

quad-spare-picture: $(QUAD_BUILD)/final.odb flow/lib/picture.py flow/lib/placement_shapes.tcl
	$(call spare_picture,$(QUAD_BUILD))

top-spare-picture: $(TOP_BUILD)/final.odb flow/lib/picture.py flow/lib/placement_shapes.tcl
	$(call spare_picture,$(TOP_BUILD))
