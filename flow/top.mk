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

TOP_ENV := LEVEL_SETUP=$(TOP_SETUP) BUILD_DIR=$(TOP_BUILD) QUAD_VIEWS=$(QUAD_VIEWS)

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

.PHONY: quad-views
quad-views: $(QUAD_LEF) $(QUAD_LIBS)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# Runs one OpenROAD stage with its log, and fails on an error or on a
# constraint that matches nothing
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(3) $(OPENROAD) flow/stages/$(1).tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/$(2).log; rm -f $@; exit 1; }
	@if grep -E '$(UNMATCHED)' $(TOP_BUILD)/logs/$(2).log; then rm -f $@; exit 1; fi
	@grep -E '^[0-9]_[a-z_]+:|^Cells:|^Unconstrained|^Supplies|^Outline|^Grid' $(TOP_BUILD)/logs/$(2).log || true
endef

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) rtl/dcr_quad.v $(TOP_SETUP) flow/stages/top_synth.tcl flow/lib/kit.tcl
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	LEVEL_SETUP=$(TOP_SETUP) NETLIST=$@ REPORT_DIR=$(TOP_BUILD)/reports RTL_FILES="$(TOP_RTL)" \
	    $(YOSYS) -q -l $(TOP_BUILD)/logs/1_synth.log -c flow/stages/top_synth.tcl
	@grep -E 'cells$$|sg13g2_buf_|dcr_quad|Chip area' $(TOP_BUILD)/reports/synth_stat.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(QUAD_LEF) $(QUAD_LIBS) $(TOP_SDC) $(TOP_SETUP) \
                              $(FLOW_LIB) flow/stages/top_floorplan.tcl flow/dcr_top/floorplan.tcl \
                              flow/dcr_top/stripes.tcl flow/dcr_top/constrained.tcl \
                              flow/dcr_top/pin_order.txt flow/dcr_top/pin_order.tcl
	$(call top_stage,top_floorplan,2_floorplan)
	@sed -n '/^Floorplan derivation/,/^Pins/p' $(TOP_BUILD)/logs/2_floorplan.log

$(TOP_BUILD)/3_power.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_SETUP) $(FLOW_LIB) \
                          flow/stages/power.tcl flow/dcr_top/power.tcl flow/dcr_top/stripes.tcl
	$(call top_stage,power,3_power)

# Spare cells placed with the design, as at the quad (flow/flow.mk)
TOP_SPARES_PLACE := flow/lib/spares.tcl flow/stages/place_spares.tcl flow/dcr_top/spares.tcl

$(TOP_BUILD)/3_spares.odb: $(TOP_BUILD)/3_power.odb $(TOP_SDC) $(TOP_SETUP) $(FLOW_LIB) $(TOP_SPARES_PLACE)
	$(call top_stage,place_spares,3_spares,SPARES_PHASE=islands SPARES_FROM=3_power SPARES_TO=3_spares)
	@grep -E '^Spares: (.*full islands|.*beyond)' $(TOP_BUILD)/logs/3_spares.log

$(TOP_BUILD)/4_global_place_first.odb: $(TOP_BUILD)/3_spares.odb $(TOP_SDC) $(TOP_SETUP) $(FLOW_LIB) \
                                       flow/stages/top_global_place.tcl flow/dcr_top/constrained.tcl
	$(call top_stage,top_global_place,4_global_place_first,GLOBAL_PLACE_FIRST=1 GLOBAL_PLACE_FROM=3_spares GLOBAL_PLACE_TO=4_global_place_first)

$(TOP_BUILD)/4_spares.odb: $(TOP_BUILD)/4_global_place_first.odb $(TOP_SDC) $(TOP_SETUP) $(FLOW_LIB) $(TOP_SPARES_PLACE)
	$(call top_stage,place_spares,4_spares,SPARES_PHASE=satellites SPARES_FROM=4_global_place_first SPARES_TO=4_spares)
	@grep -E '^Spares: (.*in all|.*beyond)' $(TOP_BUILD)/logs/4_spares.log

$(TOP_BUILD)/4_global_place.odb: $(TOP_BUILD)/4_spares.odb $(TOP_SDC) $(TOP_SETUP) $(FLOW_LIB) \
                                 flow/stages/top_global_place.tcl flow/dcr_top/constrained.tcl
	$(call top_stage,top_global_place,4_global_place,GLOBAL_PLACE_FROM=4_spares GLOBAL_PLACE_TO=4_global_place)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_global_place.odb $(TOP_SDC) $(TOP_SETUP) $(FLOW_LIB) \
                          flow/stages/top_place.tcl flow/dcr_top/constrained.tcl flow/lib/spares.tcl flow/dcr_top/spares.tcl \
                          scripts/check_spares.tcl
	$(call top_stage,top_place,5_place)
	$(call check_spares_stage,$(TOP_BUILD),5_place,placement,$(TOP_SETUP),QUAD_VIEWS=$(QUAD_VIEWS))

.PHONY: top-synth top-floorplan top-power top-spares top-global-place top-place

top-synth:        $(TOP_BUILD)/1_synth.v
top-floorplan:    $(TOP_BUILD)/2_floorplan.odb
top-power:        $(TOP_BUILD)/3_power.odb
top-spares:       $(TOP_BUILD)/3_spares.odb $(TOP_BUILD)/4_spares.odb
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
