# ============================================================================
# top.mk: dcr_top flow targets and the quad's views
# ============================================================================

TOP_BUILD ?= build/top
TOP_RTL   := $(sort $(wildcard rtl/dcr_top*.v)) rtl/dcr_reset_sync.v rtl/dcr_sync.v \
             rtl/dcr_clock_gate.v
TOP_SETUP := flow/dcr_top/setup.tcl
TOP_SDC   := flow/constraints/dcr_top.sdc

# The quad's views come from its routed database and the parasitics that
# sign-off extracts from it, one CORNER.spef a corner. With QUAD_VIEW_SPEF
# empty, a placed database gives views with estimated wires.
QUAD_VIEW_DB   ?= build/quad/final.odb
QUAD_VIEW_SPEF ?= build/signoff/dcr_quad.extract/parasitics
QUAD_VIEWS   ?= build/quad/views
VIEWS_BUILD  := build/quad_views
QUAD_LEF     := $(QUAD_VIEWS)/dcr_quad.lef
QUAD_LIBS    := $(foreach corner,slow fast typ,$(QUAD_VIEWS)/dcr_quad_$(corner).lib)

# The top is built against the quad as it stands before its spare cells,
# the routed and repaired 9_eco.odb finished with fill as base_final.odb,
# so that the spare cells leave the top's placement, trees and routes as
# release 1.3 built them: the views of base_final equal release 1.3's
# (run r41). The top's sign-off, the flat timing and the hand-off read
# the views of the quad with its spare cells.
QUAD_BASE_DB    ?= build/quad/base_final.odb
QUAD_BASE_SPEF  ?= build/quad/base_parasitics/parasitics
QUAD_BASE_VIEWS ?= build/quad/base_views
QUAD_BASE_LEF   := $(QUAD_BASE_VIEWS)/dcr_quad.lef
QUAD_BASE_LIBS  := $(foreach corner,slow fast typ,$(QUAD_BASE_VIEWS)/dcr_quad_$(corner).lib)

TOP_ENV := LEVEL_SETUP=$(TOP_SETUP) BUILD_DIR=$(TOP_BUILD) QUAD_VIEWS=$(QUAD_BASE_VIEWS)

# ----------------------------------------------------------------------------
# Quad views
# ----------------------------------------------------------------------------

VIEW_ENV    := LEVEL_SETUP=flow/dcr_top/views_setup.tcl BUILD_DIR=$(VIEWS_BUILD) \
               VIEW_DB=$(QUAD_VIEW_DB) VIEW_DIR=$(QUAD_VIEWS) VIEW_SPEF_DIR=$(QUAD_VIEW_SPEF)
VIEW_INPUTS := $(QUAD_VIEW_DB) $(if $(QUAD_VIEW_SPEF),$(QUAD_VIEW_SPEF)/slow_1p08V_125C.spef) \
               flow/constraints/dcr_quad.sdc flow/dcr_quad/setup.tcl \
               flow/dcr_top/views_setup.tcl flow/stages/views_quad.tcl flow/lib/load.tcl

# Each view runs in a session of its own with one corner loaded
define view_session
	@mkdir -p $(VIEWS_BUILD)/logs
	$(VIEW_ENV) VIEW_KIND=$(1) VIEW_CORNER=$(2) $(OPENROAD) flow/stages/views_quad.tcl \
	    > $(VIEWS_BUILD)/logs/$(3).log 2>&1 || { tail -20 $(VIEWS_BUILD)/logs/$(3).log; rm -f $@; exit 1; }
	@if grep -E '$(UNMATCHED)' $(VIEWS_BUILD)/logs/$(3).log; then rm -f $@; exit 1; fi
endef

$(QUAD_LEF): $(VIEW_INPUTS)
	$(call view_session,lef,typ,dcr_quad_lef)

$(QUAD_VIEWS)/dcr_quad_%.lib: $(VIEW_INPUTS)
	$(call view_session,lib,$*,dcr_quad_$*)

$(QUAD_BUILD)/base_final.odb: export FINISH_FROM = 9_eco
$(QUAD_BUILD)/base_final.odb: export FINISH_TO = base_final
$(QUAD_BUILD)/base_final.odb: build/quad/9_eco.odb $(QUAD_SETUP) $(FLOW_LIB) flow/lib/backend.tcl flow/stages/finish.tcl
	$(call quad_stage,finish,base_final)

BASE_VIEW_ENV    := LEVEL_SETUP=flow/dcr_top/views_setup.tcl BUILD_DIR=$(VIEWS_BUILD)_base \
                    VIEW_DB=$(QUAD_BASE_DB) VIEW_DIR=$(QUAD_BASE_VIEWS) VIEW_SPEF_DIR=$(QUAD_BASE_SPEF)
BASE_VIEW_INPUTS := $(QUAD_BASE_DB) $(QUAD_BASE_SPEF)/slow_1p08V_125C.spef \
                    flow/constraints/dcr_quad.sdc flow/dcr_quad/setup.tcl \
                    flow/dcr_top/views_setup.tcl flow/stages/views_quad.tcl flow/lib/load.tcl

define base_view_session
	@mkdir -p $(VIEWS_BUILD)_base/logs
	$(BASE_VIEW_ENV) VIEW_KIND=$(1) VIEW_CORNER=$(2) $(OPENROAD) flow/stages/views_quad.tcl \
	    > $(VIEWS_BUILD)_base/logs/$(3).log 2>&1 || { tail -20 $(VIEWS_BUILD)_base/logs/$(3).log; rm -f $@; exit 1; }
	@if grep -E '$(UNMATCHED)' $(VIEWS_BUILD)_base/logs/$(3).log; then rm -f $@; exit 1; fi
endef

$(QUAD_BASE_LEF): $(BASE_VIEW_INPUTS)
	$(call base_view_session,lef,typ,dcr_quad_lef)

$(QUAD_BASE_VIEWS)/dcr_quad_%.lib: $(BASE_VIEW_INPUTS)
	$(call base_view_session,lib,$*,dcr_quad_$*)

.PHONY: quad-views quad-base-views
quad-views: $(QUAD_LEF) $(QUAD_LIBS)
quad-base-views: $(QUAD_BASE_LEF) $(QUAD_BASE_LIBS)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# Runs one OpenROAD stage with its log, and fails on an error or on a
# constraint that matches nothing
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(OPENROAD) flow/stages/$(1).tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/$(2).log; rm -f $@; exit 1; }
	@if grep -E '$(UNMATCHED)' $(TOP_BUILD)/logs/$(2).log; then rm -f $@; exit 1; fi
	@grep -E '^[0-9]_[a-z_]+:|^Cells:|^Unconstrained|^Supplies|^Outline|^Grid' $(TOP_BUILD)/logs/$(2).log || true
endef

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) rtl/dcr_quad.v $(TOP_SETUP) flow/stages/top_synth.tcl flow/lib/kit.tcl
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	LEVEL_SETUP=$(TOP_SETUP) NETLIST=$@ REPORT_DIR=$(TOP_BUILD)/reports RTL_FILES="$(TOP_RTL)" \
	    $(YOSYS) -q -l $(TOP_BUILD)/logs/1_synth.log -c flow/stages/top_synth.tcl
	@grep -E 'cells$$|sg13g2_buf_|dcr_quad|Chip area' $(TOP_BUILD)/reports/synth_stat.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(QUAD_BASE_LEF) $(QUAD_BASE_LIBS) $(TOP_SDC) $(TOP_SETUP) \
                              $(FLOW_LIB) flow/stages/top_floorplan.tcl flow/dcr_top/floorplan.tcl \
                              flow/dcr_top/stripes.tcl flow/dcr_top/constrained.tcl \
                              flow/dcr_top/pin_order.txt flow/dcr_top/pin_order.tcl
	$(call top_stage,top_floorplan,2_floorplan)
	@sed -n '/^Floorplan derivation/,/^Pins/p' $(TOP_BUILD)/logs/2_floorplan.log

$(TOP_BUILD)/3_power.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_SETUP) $(FLOW_LIB) \
                          flow/stages/power.tcl flow/dcr_top/power.tcl flow/dcr_top/stripes.tcl
	$(call top_stage,power,3_power)

$(TOP_BUILD)/4_global_place.odb: $(TOP_BUILD)/3_power.odb $(TOP_SDC) $(TOP_SETUP) $(FLOW_LIB) \
                                 flow/stages/top_global_place.tcl flow/dcr_top/constrained.tcl
	$(call top_stage,top_global_place,4_global_place)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_global_place.odb $(TOP_SDC) $(TOP_SETUP) $(FLOW_LIB) \
                          flow/stages/top_place.tcl flow/dcr_top/constrained.tcl
	$(call top_stage,top_place,5_place)

.PHONY: top-synth top-floorplan top-power top-global-place top-place

top-synth:        $(TOP_BUILD)/1_synth.v
top-floorplan:    $(TOP_BUILD)/2_floorplan.odb
top-power:        $(TOP_BUILD)/3_power.odb
top-global-place: $(TOP_BUILD)/4_global_place.odb
top-place:        $(TOP_BUILD)/5_place.odb

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

PIN_ORDER_RUN := LEVEL_SETUP=$(TOP_SETUP) $(OPENROAD) scripts/check_pin_order.tcl
PIN_ORDER_BAD  = $(TOP_BUILD)/defects

.PHONY: top-check-pin-order top-check-pin-order-defect

TOP_PIN_ORDER_DB ?= $(TOP_BUILD)/2_floorplan.odb

top-check-pin-order: $(TOP_PIN_ORDER_DB)
	@mkdir -p $(TOP_BUILD)/reports
	CHECK_DB=$< $(PIN_ORDER_RUN) > $(TOP_BUILD)/reports/check_pin_order.txt 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|^check_pin_order|Error' $(TOP_BUILD)/reports/check_pin_order.txt; exit $$status

# The check must reject pins exchanged on the north and west edges
top-check-pin-order-defect: $(TOP_PIN_ORDER_DB) tests/cases/pin_order_defects.tcl
	@mkdir -p $(PIN_ORDER_BAD)
	GOOD_DB=$< BAD_DB=$(PIN_ORDER_BAD)/pin_order.odb $(OPENROAD) tests/cases/pin_order_defects.tcl \
	    > $(PIN_ORDER_BAD)/pin_order_defects.log 2>&1 || { tail -20 $(PIN_ORDER_BAD)/pin_order_defects.log; exit 1; }
	@if CHECK_DB=$(PIN_ORDER_BAD)/pin_order.odb $(PIN_ORDER_RUN) > $(PIN_ORDER_BAD)/pin_order.log 2>&1; then \
	    echo "check_pin_order passed exchanged pins"; exit 1; fi
	@for name in north west; do \
	    grep -q "^FAIL  $$name " $(PIN_ORDER_BAD)/pin_order.log || { echo "defect not found: $$name"; exit 1; }; \
	done
	@grep '^FAIL' $(PIN_ORDER_BAD)/pin_order.log
	@echo "check_pin_order rejected pins out of order on the north and west edges"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: top-pictures

top-pictures: $(TOP_BUILD)/5_place.odb flow/lib/picture.py flow/lib/placement_shapes.tcl
	@mkdir -p $(TOP_BUILD)/images
	PICTURE_DB=$< PICTURE_SHAPES=$(TOP_BUILD)/images/5_place.shapes \
	    $(OPENROAD) flow/lib/placement_shapes.tcl > $(TOP_BUILD)/logs/pictures.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py placement $(TOP_BUILD)/images/5_place.shapes $(TOP_BUILD)/images/5_place.png
