# ============================================================================
# handoff.mk: the block's views for chip integration
# ============================================================================

HANDOFF         := build/handoff
HANDOFF_CHECKS  := build/handoff_checks
HANDOFF_SIGNOFF := build/signoff/dcr_top
HANDOFF_SPEF    := $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_ENV     := LEVEL_SETUP=flow/dcr_top/handoff_setup.tcl BUILD_DIR=build/handoff_views \
                   VIEW_DB=build/top/final.odb VIEW_DIR=$(HANDOFF) VIEW_SPEF_DIR=$(HANDOFF_SPEF) \
                   QUAD_VIEWS=$(QUAD_VIEWS) SIGNOFF_MODE=func
HANDOFF_INPUT   := build/top/final.odb $(HANDOFF_SPEF)/slow_1p08V_125C.spef $(QUAD_LEF) $(QUAD_LIBS) \
                   flow/constraints/dcr_top.sdc flow/dcr_top/handoff_setup.tcl flow/stages/views_quad.tcl \
                   flow/lib/rules.tcl

# The run record that the views belong to, named in the manifest
HANDOFF_RUN     ?= unrecorded

HANDOFF_CORNERS := slow fast typ
SPEF_typ        := typ_1p20V_25C

# Each view runs in a session of its own with one corner loaded, in the
# functional mode
define handoff_session
	@mkdir -p $(HANDOFF) build/handoff_views/logs
	$(HANDOFF_ENV) VIEW_KIND=$(1) VIEW_CORNER=$(2) $(OPENROAD) flow/stages/views_quad.tcl \
	    > build/handoff_views/logs/$(3).log 2>&1 || { tail -20 build/handoff_views/logs/$(3).log; rm -f $@; exit 1; }
	@if grep -E '$(UNMATCHED)' build/handoff_views/logs/$(3).log; then rm -f $@; exit 1; fi
endef

$(HANDOFF)/dcr_top.lef: $(HANDOFF_INPUT)
	$(call handoff_session,lef,typ,dcr_top_lef)
	@grep '^Abstract' build/handoff_views/logs/dcr_top_lef.log

$(HANDOFF)/dcr_top_%.lib: $(HANDOFF_INPUT)
	$(call handoff_session,lib,$*,dcr_top_$*)

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

# One check a view, each against the routed top: the GDS by KLayout against
# a reference that the database gives, the abstract and each timing model
# in OpenROAD. Each prints its verdicts and fails on any.
define handoff_check
	@mkdir -p $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF)/MANIFEST
	$(1) > $(HANDOFF_CHECKS)/$(2).log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|^check_|Error' $(HANDOFF_CHECKS)/$(2).log || tail -5 $(HANDOFF_CHECKS)/$(2).log; \
	    exit $$status
endef

GDS_REFERENCE = CHECK_DB=$(1) LEVEL_SETUP=$(TOP_SETUP) REFERENCE=$(2) $(OPENROAD) scripts/gds_reference.tcl
GDS_CHECK     = $(PYTHON_EXE) scripts/check_gds.py $(1) $(2)
LEF_CHECK     = CHECK_DB=build/top/final.odb CHECK_LEF=$(1) LEVEL_SETUP=$(TOP_SETUP) $(OPENROAD) scripts/check_lef.tcl
LIB_CHECK     = CHECK_DB=build/top/final.odb CHECK_LIB=$(1) CHECK_CORNER=$(2) \
                CHECK_SPEF=$(HANDOFF_SPEF)/$(SPEF_$(2)).spef CHECK_DIR=$(3) LEVEL_SETUP=$(TOP_SETUP) \
                QUAD_VIEWS=$(QUAD_VIEWS) SIGNOFF_MODE=func $(OPENROAD) scripts/check_liberty.tcl
PINS_CHECK    = CHECK_DB=$(1) LEVEL_SETUP=$(TOP_SETUP) $(OPENROAD) scripts/check_pin_order.tcl
PIN_FILE_CHECK = CHECK_DB=build/top/final.odb PIN_ORDER_FILE=$(1) LEVEL_SETUP=$(TOP_SETUP) \
                 $(OPENROAD) scripts/check_pin_order.tcl
RULES_CHECK   = tclsh scripts/check_rule_report.tcl $(1) $(2)

.PHONY: handoff-check-gds handoff-check-lef handoff-check-lib handoff-check-pins handoff-check-pin-file \
        handoff-check-rules handoff-defects

handoff-check-gds: $(HANDOFF)/dcr_top.gds build/top/final.odb
	@mkdir -p $(HANDOFF_CHECKS)
	$(call GDS_REFERENCE,build/top/final.odb,$(HANDOFF_CHECKS)/gds_reference.txt) \
	    > $(HANDOFF_CHECKS)/gds_reference.log 2>&1 || { tail -5 $(HANDOFF_CHECKS)/gds_reference.log; exit 1; }
	$(call handoff_check,$(call GDS_CHECK,$<,$(HANDOFF_CHECKS)/gds_reference.txt),check_gds)

handoff-check-lef: $(HANDOFF)/dcr_top.lef build/top/final.odb
	$(call handoff_check,$(call LEF_CHECK,$<),check_lef)

HANDOFF_LIB_CHECKS := $(addprefix handoff-check-lib-,$(HANDOFF_CORNERS))

.PHONY: $(HANDOFF_LIB_CHECKS)

$(HANDOFF_LIB_CHECKS): handoff-check-lib-%: $(HANDOFF)/dcr_top_%.lib build/top/final.odb
	$(call handoff_check,$(call LIB_CHECK,$<,$*,$(HANDOFF_CHECKS)/liberty),check_liberty_$*)

handoff-check-lib: $(HANDOFF_LIB_CHECKS)

handoff-check-pins: build/top/final.odb flow/dcr_top/pin_order.txt
	$(call handoff_check,$(call PINS_CHECK,$<),check_pin_order)

# The handed-off pin order file itself, read against the routed top's pins
handoff-check-pin-file: $(HANDOFF)/dcr_top_pin_order.txt build/top/final.odb
	$(call handoff_check,$(call PIN_FILE_CHECK,$<),check_pin_order_file)

# The handed-off rule reports, read back: each names its block and passes
# every rule with a count of 0
handoff-check-rules: $(HANDOFF)/dcr_quad_rules.txt $(HANDOFF)/dcr_top_rules.txt
	$(call handoff_check,$(call RULES_CHECK,$(HANDOFF)/dcr_quad_rules.txt,dcr_quad),check_rules_dcr_quad)
	$(call handoff_check,$(call RULES_CHECK,$(HANDOFF)/dcr_top_rules.txt,dcr_top),check_rules_dcr_top)

# ----------------------------------------------------------------------------
# Views, checks and manifest
# ----------------------------------------------------------------------------

$(HANDOFF)/dcr_top.gds: build/top/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dcr_top.v: build/top/final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dcr_top.sdc: flow/constraints/dcr_top.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dcr_top_pin_order.txt: flow/dcr_top/pin_order.txt
	@mkdir -p $(HANDOFF)
	cp $< $@

# The rule reports of both routed databases, as the rule checks wrote them
$(HANDOFF)/dcr_quad_rules.txt: $(QUAD_BUILD)/reports/check_rules.txt
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dcr_top_rules.txt: $(TOP_BUILD)/reports/check_rules.txt
	@mkdir -p $(HANDOFF)
	cp $< $@

# Every spare cell of both levels, the quad's in its own coordinates
$(HANDOFF)/dcr_spares.txt: $(QUAD_BUILD)/final.odb $(TOP_BUILD)/final.odb scripts/spare_list.tcl
	@mkdir -p $(HANDOFF) build/handoff_views/logs
	@{ echo "# Generated by scripts/spare_list.tcl from $(QUAD_BUILD)/final.odb and $(TOP_BUILD)/final.odb; do not edit."; \
	   echo "# level     instance                     master                    x (um)     y (um)  orientation"; } > $@.tmp
	SPARE_DB=$(QUAD_BUILD)/final.odb SPARE_LEVEL=dcr_quad $(OPENROAD) scripts/spare_list.tcl > build/handoff_views/logs/spares_quad.log 2>&1 \
	    || { tail -5 build/handoff_views/logs/spares_quad.log; rm -f $@.tmp; exit 1; }
	SPARE_DB=$(TOP_BUILD)/final.odb SPARE_LEVEL=dcr_top $(OPENROAD) scripts/spare_list.tcl > build/handoff_views/logs/spares_top.log 2>&1 \
	    || { tail -5 build/handoff_views/logs/spares_top.log; rm -f $@.tmp; exit 1; }
	grep -h '^dcr_' build/handoff_views/logs/spares_quad.log build/handoff_views/logs/spares_top.log >> $@.tmp
	mv $@.tmp $@
	@grep -c '^dcr_quad' $@ | sed 's/$$/ spare cells in the quad/'
	@grep -c '^dcr_top' $@ | sed 's/$$/ spare cells in the top/'

$(HANDOFF)/%.spef: $(HANDOFF_SPEF)/%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

HANDOFF_SPEF_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(SPEF_$(corner)).spef)

# Each view with the files it was made from
HANDOFF_SOURCES := dcr_top.gds=build/top/final.gds \
                   dcr_top.lef=build/top/final.odb \
                   $(foreach corner,$(HANDOFF_CORNERS),dcr_top_$(corner).lib=build/top/final.odb+$(HANDOFF_SPEF)/$(SPEF_$(corner)).spef+$(QUAD_VIEWS)/dcr_quad_$(corner).lib) \
                   dcr_top.v=build/top/final.v \
                   $(foreach spef,$(HANDOFF_SPEF_FILES),$(spef)=$(HANDOFF_SPEF)/$(spef)) \
                   dcr_top.sdc=flow/constraints/dcr_top.sdc \
                   dcr_top_pin_order.txt=flow/dcr_top/pin_order.txt \
                   dcr_quad_rules.txt=$(QUAD_BUILD)/reports/check_rules.txt+$(QUAD_BUILD)/final.odb \
                   dcr_top_rules.txt=$(TOP_BUILD)/reports/check_rules.txt+$(TOP_BUILD)/final.odb \
                   dcr_spares.txt=$(QUAD_BUILD)/final.odb+$(TOP_BUILD)/final.odb

.PHONY: handoff

# The manifest is written only once every check has passed. The Liberty
# checks take about four minutes each, and make -j 2 runs two at a time.
handoff: $(HANDOFF)/dcr_top.gds $(HANDOFF)/dcr_top.lef \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dcr_top_$(corner).lib) \
         $(HANDOFF)/dcr_top.v $(HANDOFF)/dcr_top.sdc $(addprefix $(HANDOFF)/,$(HANDOFF_SPEF_FILES)) \
         $(HANDOFF)/dcr_top_pin_order.txt $(HANDOFF)/dcr_quad_rules.txt $(HANDOFF)/dcr_top_rules.txt \
         $(HANDOFF)/dcr_spares.txt handoff-check-gds handoff-check-lef $(HANDOFF_LIB_CHECKS) handoff-check-pins \
         handoff-check-pin-file handoff-check-rules
	scripts/handoff_manifest.sh $(HANDOFF) $(HANDOFF_RUN) $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SOURCES) \
	    > $(HANDOFF)/MANIFEST.tmp
	mv $(HANDOFF)/MANIFEST.tmp $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST

# ----------------------------------------------------------------------------
# Each check on its bad input
# ----------------------------------------------------------------------------

# The bad views are made from the good ones; every check must fail, on each
# of the verdicts named
HANDOFF_BAD := $(HANDOFF_CHECKS)/defects

define handoff_defect
	@if $(1) > $(HANDOFF_BAD)/$(2).log 2>&1; then echo "$(2) passed a bad view"; exit 1; fi
	@for name in $(3); do \
	    grep -q "^FAIL  $$name " $(HANDOFF_BAD)/$(2).log || { echo "$(2) did not report $$name"; tail -5 $(HANDOFF_BAD)/$(2).log; exit 1; }; \
	done
	@grep '^FAIL' $(HANDOFF_BAD)/$(2).log
	@echo "$(2) rejected the bad view on: $(3)"
endef

handoff-defects: $(HANDOFF)/dcr_top.gds $(HANDOFF)/dcr_top.lef $(HANDOFF)/dcr_top_fast.lib \
                 $(HANDOFF)/dcr_top_pin_order.txt $(HANDOFF)/dcr_quad_rules.txt \
                 tests/cases/handoff_gds_defects.py tests/cases/handoff_lef_defects.tcl \
                 tests/cases/handoff_lib_defects.tcl tests/cases/pin_order_defects.tcl \
                 tests/cases/pin_order_file_defects.tcl tests/cases/rule_report_defects.tcl
	@mkdir -p $(HANDOFF_BAD)
	$(call GDS_REFERENCE,build/top/final.odb,$(HANDOFF_BAD)/gds_reference.txt) > $(HANDOFF_BAD)/gds_reference.log 2>&1
	$(PYTHON_EXE) tests/cases/handoff_gds_defects.py $(HANDOFF)/dcr_top.gds $(HANDOFF_BAD)/dcr_top.gds
	tclsh tests/cases/handoff_lef_defects.tcl $(HANDOFF)/dcr_top.lef $(HANDOFF_BAD)/dcr_top.lef
	tclsh tests/cases/handoff_lib_defects.tcl $(HANDOFF)/dcr_top_fast.lib $(HANDOFF_BAD)/dcr_top_slow.lib
	GOOD_DB=build/top/final.odb BAD_DB=$(HANDOFF_BAD)/pin_order.odb $(OPENROAD) tests/cases/pin_order_defects.tcl \
	    > $(HANDOFF_BAD)/pin_order_defects.log 2>&1 || { tail -5 $(HANDOFF_BAD)/pin_order_defects.log; exit 1; }
	$(call handoff_defect,$(call GDS_CHECK,$(HANDOFF_BAD)/dcr_top.gds,$(HANDOFF_BAD)/gds_reference.txt),check_gds,quads fill)
	$(call handoff_defect,$(call LEF_CHECK,$(HANDOFF_BAD)/dcr_top.lef),check_lef,pins supplies reserved_tracks)
	$(call handoff_defect,$(call LIB_CHECK,$(HANDOFF_BAD)/dcr_top_slow.lib,slow,$(HANDOFF_BAD)),check_liberty,arcs setup hold output)
	$(call handoff_defect,$(call PINS_CHECK,$(HANDOFF_BAD)/pin_order.odb),check_pin_order,north west)
	tclsh tests/cases/pin_order_file_defects.tcl $(HANDOFF)/dcr_top_pin_order.txt $(HANDOFF_BAD)/dcr_top_pin_order.txt
	$(call handoff_defect,$(call PIN_FILE_CHECK,$(HANDOFF_BAD)/dcr_top_pin_order.txt),check_pin_order_file,north)
	tclsh tests/cases/rule_report_defects.tcl $(HANDOFF)/dcr_quad_rules.txt $(HANDOFF_BAD)/rules
	$(call handoff_defect,$(call RULES_CHECK,$(HANDOFF_BAD)/rules/padding.txt,dcr_quad),check_rule_report,padding)
	$(call handoff_defect,$(call RULES_CHECK,$(HANDOFF_BAD)/rules/missing.txt,dcr_quad),check_rule_report,reserved_tracks)
	$(call handoff_defect,$(call RULES_CHECK,$(HANDOFF_BAD)/rules/design.txt,dcr_quad),check_rule_report,design)

# ----------------------------------------------------------------------------
# Timing model table of the integration notes
# ----------------------------------------------------------------------------

MODEL_TABLE     := doc/generated/model_table.rst
MODEL_TABLE_BAD := build/model_table_defects
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dcr_top_$(corner).lib)

.PHONY: model-table model-table-defects

# The table names the run that the models belong to, so HANDOFF_RUN must
# be given
model-table: $(HANDOFF_LIBS) scripts/model_table.py
	@test "$(HANDOFF_RUN)" != unrecorded || { echo "model-table needs HANDOFF_RUN, the run of the models"; exit 1; }
	@mkdir -p $(dir $(MODEL_TABLE))
	@rm -f $(MODEL_TABLE)
	$(PYTHON_EXE) scripts/model_table.py $(MODEL_TABLE) $(HANDOFF_RUN) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/dcr_top_$(corner).lib)

# The script must read the small model and reject each bad one derived
# from it, on the fault named, without writing a table
MODEL_TABLE_DEFECTS := missing_group:no\ arcs\ for\ port\ group broken:is\ never\ closed \
                       wrong_corner:conditions\ 1.32\ V

model-table-defects: scripts/model_table.py tests/cases/model_table_small.lib tests/cases/model_table_defects.py
	@rm -rf $(MODEL_TABLE_BAD)
	@mkdir -p $(MODEL_TABLE_BAD)
	$(PYTHON_EXE) scripts/model_table.py $(MODEL_TABLE_BAD)/small.rst small slow=tests/cases/model_table_small.lib
	@grep -q '^``rec_armed`` *clk_acq *4.349 to 4.449$$' $(MODEL_TABLE_BAD)/small.rst \
	    || { echo "model_table.py misread the small model's rec_armed delays"; exit 1; }
	$(PYTHON_EXE) tests/cases/model_table_defects.py tests/cases/model_table_small.lib $(MODEL_TABLE_BAD)
	@for defect in $(MODEL_TABLE_DEFECTS); do \
	    name=$${defect%%:*}; message=$${defect#*:}; \
	    if $(PYTHON_EXE) scripts/model_table.py $(MODEL_TABLE_BAD)/$$name.rst bad slow=$(MODEL_TABLE_BAD)/$$name.lib \
	        > $(MODEL_TABLE_BAD)/$$name.log 2>&1; then echo "model_table.py passed $$name.lib"; exit 1; fi; \
	    grep -q "$$message" $(MODEL_TABLE_BAD)/$$name.log \
	        || { echo "model_table.py failed $$name.lib, but not on: $$message"; cat $(MODEL_TABLE_BAD)/$$name.log; exit 1; }; \
	    test ! -e $(MODEL_TABLE_BAD)/$$name.rst || { echo "model_table.py wrote a table from $$name.lib"; exit 1; }; \
	    cat $(MODEL_TABLE_BAD)/$$name.log; \
	done
	@echo "model_table.py rejected a missing port group, a broken file and another corner's conditions"
