# ============================================================================
# flow.mk: physical flow targets, included from the root Makefile
# ============================================================================

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -exit

WRAPPER_RTL := rtl/dcr_list_bank.v rtl/dcr_tile_ram.v rtl/dcr_clock_gate.v \
               rtl/dcr_sync.v rtl/dcr_reset_sync.v

FLOW_LIB := flow/lib/kit.tcl flow/lib/load.tcl flow/lib/rules.tcl \
            flow/lib/tracks.tcl flow/lib/power.tcl flow/lib/report.tcl \
            flow/lib/fanout_tree.tcl

# A constraint that matches nothing is only a warning in the timer, so the
# stage fails on it here
UNMATCHED := \[WARNING STA-[0-9]+\] .* not found

# ----------------------------------------------------------------------------
# dcr_quad
# ----------------------------------------------------------------------------

QUAD_BUILD ?= build/quad
QUAD_RTL   := $(sort $(wildcard rtl/dcr_quad*.v)) $(WRAPPER_RTL)
QUAD_SETUP := flow/dcr_quad/setup.tcl
QUAD_SDC   := flow/constraints/dcr_quad.sdc
QUAD_ENV   := LEVEL_SETUP=$(QUAD_SETUP) BUILD_DIR=$(QUAD_BUILD)

# Runs one OpenROAD stage with its log, and fails on an error or on a
# constraint that matches nothing
define quad_stage
	@mkdir -p $(QUAD_BUILD)/logs
	$(QUAD_ENV) $(3) $(OPENROAD) flow/stages/$(1).tcl > $(QUAD_BUILD)/logs/$(2).log 2>&1 \
	    || { tail -20 $(QUAD_BUILD)/logs/$(2).log; rm -f $@; exit 1; }
	@if grep -E '$(UNMATCHED)' $(QUAD_BUILD)/logs/$(2).log; then rm -f $@; exit 1; fi
	@grep -E '^[0-9]_[a-z_]+:|^Cells:|^Unconstrained|^Supplies' $(QUAD_BUILD)/logs/$(2).log || true
endef

$(QUAD_BUILD)/1_synth.v: $(QUAD_RTL) $(QUAD_SDC) $(QUAD_SETUP) flow/stages/synth.tcl flow/lib/kit.tcl
	@mkdir -p $(QUAD_BUILD)/logs $(QUAD_BUILD)/reports
	$(QUAD_ENV) NETLIST=$@ REPORT_DIR=$(QUAD_BUILD)/reports RTL_FILES="$(QUAD_RTL)" \
	    $(YOSYS) -q -l $(QUAD_BUILD)/logs/1_synth.log -c flow/stages/synth.tcl
	@grep -E 'cells$$|Chip area' $(QUAD_BUILD)/reports/synth_stat.txt

$(QUAD_BUILD)/2_floorplan.odb: $(QUAD_BUILD)/1_synth.v $(QUAD_SDC) $(QUAD_SETUP) $(FLOW_LIB) \
                               flow/stages/floorplan.tcl flow/dcr_quad/floorplan.tcl
	$(call quad_stage,floorplan,2_floorplan)
	@sed -n '/^Floorplan derivation/,/utilization/p' $(QUAD_BUILD)/logs/2_floorplan.log

$(QUAD_BUILD)/3_power.odb: $(QUAD_BUILD)/2_floorplan.odb $(QUAD_SETUP) $(FLOW_LIB) \
                           flow/stages/power.tcl flow/dcr_quad/power.tcl
	$(call quad_stage,power,3_power)

# Spare cells placed with the design (specification, section 7.2): the
# full islands and the close registers' satellites before global
# placement, the other listed registers' satellites from a first global
# placement, then global placement again with every spare fixed
SPARES_PLACE := flow/lib/spares.tcl flow/stages/place_spares.tcl flow/dcr_quad/spares.tcl

$(QUAD_BUILD)/3_spares.odb: $(QUAD_BUILD)/3_power.odb $(QUAD_SDC) $(QUAD_SETUP) $(FLOW_LIB) $(SPARES_PLACE)
	$(call quad_stage,place_spares,3_spares,SPARES_PHASE=islands SPARES_FROM=3_power SPARES_TO=3_spares)
	@grep -E '^Spares: (.*full islands|routed|.*beyond)' $(QUAD_BUILD)/logs/3_spares.log

$(QUAD_BUILD)/4_global_place_first.odb: $(QUAD_BUILD)/3_spares.odb $(QUAD_SDC) $(QUAD_SETUP) $(FLOW_LIB) \
                                        flow/stages/global_place.tcl
	$(call quad_stage,global_place,4_global_place_first,GLOBAL_PLACE_FIRST=1 GLOBAL_PLACE_FROM=3_spares GLOBAL_PLACE_TO=4_global_place_first)

$(QUAD_BUILD)/4_spares.odb: $(QUAD_BUILD)/4_global_place_first.odb $(QUAD_SDC) $(QUAD_SETUP) $(FLOW_LIB) $(SPARES_PLACE)
	$(call quad_stage,place_spares,4_spares,SPARES_PHASE=satellites SPARES_FROM=4_global_place_first SPARES_TO=4_spares)
	@grep -E '^Spares: (.*in all|routed|.*beyond)' $(QUAD_BUILD)/logs/4_spares.log

$(QUAD_BUILD)/4_global_place.odb: $(QUAD_BUILD)/4_spares.odb $(QUAD_SDC) $(QUAD_SETUP) $(FLOW_LIB) \
                                  flow/stages/global_place.tcl
	$(call quad_stage,global_place,4_global_place,GLOBAL_PLACE_FROM=4_spares GLOBAL_PLACE_TO=4_global_place)

$(QUAD_BUILD)/5_place.odb: $(QUAD_BUILD)/4_global_place.odb $(QUAD_SDC) $(QUAD_SETUP) $(FLOW_LIB) \
                           flow/stages/place.tcl flow/lib/spares.tcl flow/dcr_quad/spares.tcl scripts/check_spares.tcl
	$(call quad_stage,place,5_place)
	$(call check_spares_stage,$(QUAD_BUILD),5_place,placement,$(QUAD_SETUP))

.PHONY: quad-synth quad-floorplan quad-power quad-spares quad-global-place quad-place

quad-synth:        $(QUAD_BUILD)/1_synth.v
quad-floorplan:    $(QUAD_BUILD)/2_floorplan.odb
quad-power:        $(QUAD_BUILD)/3_power.odb
quad-spares:       $(QUAD_BUILD)/3_spares.odb $(QUAD_BUILD)/4_spares.odb
quad-global-place: $(QUAD_BUILD)/4_global_place.odb
quad-place:        $(QUAD_BUILD)/5_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

QUAD_CI    := build/quad/ci
QUAD_BAD    = $(QUAD_BUILD)/defects
CHECK_RUN  := LEVEL_SETUP=$(QUAD_SETUP) $(OPENROAD) scripts/check_floorplan.tcl
DEFECTS    := macro_stack pin_sides reserved_tracks scan_flops macro_halos utilization

.PHONY: check-floorplan check-floorplan-defects ci-flow

FLOORPLAN_DB ?= $(QUAD_BUILD)/5_place.odb

check-floorplan: $(FLOORPLAN_DB)
	CHECK_DB=$< $(CHECK_RUN) > $(QUAD_BUILD)/reports/check_floorplan.txt 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|^check_floorplan|Error' $(QUAD_BUILD)/reports/check_floorplan.txt; exit $$status

# The checker must reject a database with known defects, each by name
check-floorplan-defects: $(FLOORPLAN_DB) tests/cases/floorplan_defects.tcl
	@mkdir -p $(QUAD_BAD)
	GOOD_DB=$< BAD_DB=$(QUAD_BAD)/defects.odb $(OPENROAD) tests/cases/floorplan_defects.tcl \
	    > $(QUAD_BAD)/defects.log 2>&1 || { tail -20 $(QUAD_BAD)/defects.log; exit 1; }
	@if CHECK_DB=$(QUAD_BAD)/defects.odb $(CHECK_RUN) > $(QUAD_BAD)/check.log 2>&1; then \
	    echo "check_floorplan passed a database with defects"; exit 1; fi
	@for name in $(DEFECTS); do \
	    grep -q "^FAIL  $$name " $(QUAD_BAD)/check.log || { echo "defect not found: $$name"; exit 1; }; \
	done
	@grep '^FAIL' $(QUAD_BAD)/check.log
	@echo "check_floorplan rejected every defect: $(DEFECTS)"

# Synthesis to placement of the quad in a clean folder, then the floorplan
# checks on the good database and on the defects
ci-flow:
	rm -rf $(QUAD_CI)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) QUAD_BUILD=$(QUAD_CI) check-floorplan check-floorplan-defects

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

QUAD_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: quad-pictures

quad-pictures: $(QUAD_BUILD)/5_place.odb flow/lib/picture.py flow/lib/placement_shapes.tcl
	@mkdir -p $(QUAD_BUILD)/images
	PICTURE_DB=$< PICTURE_SHAPES=$(QUAD_BUILD)/images/5_place.shapes \
	    $(OPENROAD) flow/lib/placement_shapes.tcl > $(QUAD_BUILD)/logs/pictures.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py placement $(QUAD_BUILD)/images/5_place.shapes $(QUAD_BUILD)/images/5_place.png
	$(PYTHON_EXE) flow/lib/picture.py layers $(QUAD_BUILD)/5_place.def $(QUAD_BUILD)/images/5_place_layers.png $(QUAD_LEFS)
