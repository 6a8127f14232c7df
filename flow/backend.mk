# ============================================================================
# backend.mk: dcr_quad scan, clock tree, routing, ECO, GDS and rule checks
# ============================================================================

BACKEND_LIB := $(FLOW_LIB) flow/lib/backend.tcl flow/lib/trunk_route.tcl

# Stage lines worth seeing in the make output
BACKEND_LINES := ^final:|^Scan chain|^SRAM clock|^Side region|^Input diodes|^Trunk|^ECO:|^Antenna:|^Total  |Number of violations|^\[INFO ANT-0002\]

define backend_stage
	$(call quad_stage,$(1),$(2),$(3))
	@grep -E '$(BACKEND_LINES)' $(QUAD_BUILD)/logs/$(2).log || true
endef

# ----------------------------------------------------------------------------
# dcr_quad stages after placement
# ----------------------------------------------------------------------------

$(QUAD_BUILD)/6_scan.odb: $(QUAD_BUILD)/5_place.odb $(QUAD_SETUP) $(BACKEND_LIB) \
                          flow/stages/scan.tcl flow/dcr_quad/scan.tcl
	$(call backend_stage,scan,6_scan)

$(QUAD_BUILD)/7_cts.odb: $(QUAD_BUILD)/6_scan.odb $(QUAD_SDC) $(QUAD_SETUP) $(BACKEND_LIB) \
                         flow/stages/cts.tcl flow/dcr_quad/clock.tcl scripts/check_spares.tcl
	$(call backend_stage,cts,7_cts)
	$(call check_spares_stage,$(QUAD_BUILD),7_cts,trees,$(QUAD_SETUP))

$(QUAD_BUILD)/8_global_route.odb: $(QUAD_BUILD)/7_cts.odb $(QUAD_SDC) $(QUAD_SETUP) $(BACKEND_LIB) \
                                  flow/stages/global_route.tcl flow/dcr_quad/routing.tcl
	$(call backend_stage,global_route,8_global_route)

# Detailed routing starts only from a global route without overflow, read
# from the last total line of the router's table. Placement summaries also
# begin with "Total", so the line must carry the table's usage figures.
$(QUAD_BUILD)/8_route_unrepaired.odb: $(QUAD_BUILD)/8_global_route.odb $(QUAD_SDC) $(QUAD_SETUP) $(BACKEND_LIB) \
                                      flow/stages/route.tcl
	@overflow=$$(awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/{value = $$NF} END {print value}' $(QUAD_BUILD)/logs/8_global_route.log); \
	    if [ -z "$$overflow" ]; then echo "no overflow figure in the global route log"; exit 1; fi; \
	    if [ "$$overflow" != 0 ]; then echo "global route overflow $$overflow: no detailed routing"; exit 1; fi
	$(call backend_stage,route,8_route_unrepaired)

# Antenna check and repair rounds on the detailed routes. A round held the
# router for 95 minutes in run r11, so the stage fails after an hour.
QUAD_ANTENNA_LIMIT ?= 60m

$(QUAD_BUILD)/8_route.odb: $(QUAD_BUILD)/8_route_unrepaired.odb $(QUAD_SDC) $(QUAD_SETUP) $(BACKEND_LIB) \
                           flow/stages/antenna.tcl
	$(call backend_stage,antenna,8_antenna,timeout $(QUAD_ANTENNA_LIMIT))

# Sign-off's parasitics of the routed quad for the ECO, from a copy of the
# quad's configuration that names the routed database
QUAD_ECO_SPEF := $(QUAD_BUILD)/eco_parasitics

$(QUAD_ECO_SPEF)/parasitics/slow_1p08V_125C.spef: $(QUAD_BUILD)/8_route.odb signoff/dcr_quad.toml
	@mkdir -p $(QUAD_BUILD)/logs
	sed -e 's|^odb *=.*|odb   = "$(QUAD_BUILD)/8_route.odb"|' signoff/dcr_quad.toml > $(QUAD_BUILD)/eco_signoff.toml
	@grep -q '^odb   = "$(QUAD_BUILD)/8_route.odb"' $(QUAD_BUILD)/eco_signoff.toml || { echo "no odb entry in the quad's configuration"; exit 1; }
	signoff run $(QUAD_BUILD)/eco_signoff.toml --only parasitics --out $(QUAD_ECO_SPEF) \
	    > $(QUAD_BUILD)/logs/eco_parasitics.log 2>&1 || { tail -5 $(QUAD_BUILD)/logs/eco_parasitics.log; exit 1; }
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    test -s $(QUAD_ECO_SPEF)/parasitics/$$corner.spef || { echo "no $$corner parasitics"; exit 1; }; \
	done

# Each round's inputs are set in its recipe: a target's exported variables
# also reach the stages that it brings up to date, so the first round
# would otherwise read the second round's ECO_FROM and ECO_TO.
$(QUAD_BUILD)/9_eco.odb: $(QUAD_BUILD)/8_route.odb $(QUAD_ECO_SPEF)/parasitics/slow_1p08V_125C.spef \
                         $(QUAD_SDC) $(QUAD_SETUP) $(BACKEND_LIB) flow/stages/eco.tcl flow/dcr_quad/eco.tcl \
                         flow/dcr_quad/parasitics.tcl
	$(call backend_stage,eco,9_eco,ECO_SPEF_DIR=$(QUAD_ECO_SPEF)/parasitics ECO_FROM=8_route ECO_TO=9_eco)

# A second round on sign-off's extraction of the first round's database.
# The first round estimates the nets that it routes again from their
# placement: in run r46 a pin swap on the close decision's a221oi_1 took
# its net from 70 to 78 fF, and sign-off read -0.057 ns where the round
# had read +0.147 ns.
QUAD_ECO_SECOND_SPEF := $(QUAD_BUILD)/eco_second_parasitics

$(QUAD_ECO_SECOND_SPEF)/parasitics/slow_1p08V_125C.spef: $(QUAD_BUILD)/9_eco.odb signoff/dcr_quad.toml
	@mkdir -p $(QUAD_BUILD)/logs
	sed -e 's|^odb *=.*|odb   = "$(QUAD_BUILD)/9_eco.odb"|' signoff/dcr_quad.toml > $(QUAD_BUILD)/eco_second_signoff.toml
	@grep -q '^odb   = "$(QUAD_BUILD)/9_eco.odb"' $(QUAD_BUILD)/eco_second_signoff.toml || { echo "no odb entry in the quad's configuration"; exit 1; }
	signoff run $(QUAD_BUILD)/eco_second_signoff.toml --only parasitics --out $(QUAD_ECO_SECOND_SPEF) \
	    > $(QUAD_BUILD)/logs/eco_second_parasitics.log 2>&1 || { tail -5 $(QUAD_BUILD)/logs/eco_second_parasitics.log; exit 1; }
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    test -s $(QUAD_ECO_SECOND_SPEF)/parasitics/$$corner.spef || { echo "no $$corner parasitics"; exit 1; }; \
	done

$(QUAD_BUILD)/9_eco_second.odb: $(QUAD_BUILD)/9_eco.odb $(QUAD_ECO_SECOND_SPEF)/parasitics/slow_1p08V_125C.spef \
                                $(QUAD_SDC) $(QUAD_SETUP) $(BACKEND_LIB) flow/stages/eco.tcl flow/dcr_quad/eco.tcl \
                                flow/dcr_quad/parasitics.tcl
	$(call backend_stage,eco,9_eco_second,ECO_SPEF_DIR=$(QUAD_ECO_SECOND_SPEF)/parasitics ECO_FROM=9_eco ECO_TO=9_eco_second)

$(QUAD_BUILD)/final.odb: $(QUAD_BUILD)/9_eco_second.odb $(QUAD_SDC) $(QUAD_SETUP) $(BACKEND_LIB) \
                         flow/stages/finish.tcl
	$(call backend_stage,finish,final,FINISH_FROM=9_eco_second)

$(QUAD_BUILD)/final.gds: $(QUAD_BUILD)/final.odb flow/stages/stream.py
	$(PYTHON_EXE) flow/stages/stream.py $(QUAD_BUILD)/final.def $@ dcr_quad $(QUAD_LEFS) \
	    > $(QUAD_BUILD)/logs/final_gds.log 2>&1 || { tail -20 $(QUAD_BUILD)/logs/final_gds.log; rm -f $@; exit 1; }
	@grep '^GDS:' $(QUAD_BUILD)/logs/final_gds.log

.PHONY: quad-scan quad-cts quad-global-route quad-detail-route quad-route quad-eco quad-final quad-gds

quad-scan:  $(QUAD_BUILD)/6_scan.odb
quad-cts:   $(QUAD_BUILD)/7_cts.odb
quad-global-route: $(QUAD_BUILD)/8_global_route.odb
quad-detail-route: $(QUAD_BUILD)/8_route_unrepaired.odb
quad-route: $(QUAD_BUILD)/8_route.odb
quad-eco:   $(QUAD_BUILD)/9_eco_second.odb
quad-final: $(QUAD_BUILD)/final.odb
quad-gds:   $(QUAD_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Manufacturability rules
# ----------------------------------------------------------------------------

RULES_RUN := LEVEL_SETUP=$(QUAD_SETUP) $(OPENROAD) scripts/check_rules.tcl
RULES     := clock_trunk padding reserved_tracks
RULES_BAD  = $(QUAD_BUILD)/rule_defects

.PHONY: check-rules check-rules-defects

check-rules: $(QUAD_BUILD)/final.odb
	@mkdir -p $(QUAD_BUILD)/reports
	CHECK_DB=$< $(RULES_RUN) > $(QUAD_BUILD)/reports/check_rules.txt 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|^check_rules|Error' $(QUAD_BUILD)/reports/check_rules.txt; exit $$status

# The rule check must reject a routed database with one violation of each
# rule, each by name
check-rules-defects: $(QUAD_BUILD)/final.odb tests/cases/rule_defects.tcl
	@mkdir -p $(RULES_BAD)
	GOOD_DB=$< BAD_DB=$(RULES_BAD)/defects.odb LEVEL_SETUP=$(QUAD_SETUP) \
	    $(OPENROAD) tests/cases/rule_defects.tcl > $(RULES_BAD)/defects.log 2>&1 \
	    || { tail -20 $(RULES_BAD)/defects.log; exit 1; }
	@if CHECK_DB=$(RULES_BAD)/defects.odb $(RULES_RUN) > $(RULES_BAD)/check.log 2>&1; then \
	    echo "check_rules passed a database with violations"; exit 1; fi
	@for name in $(RULES); do \
	    grep -q "^FAIL  $$name " $(RULES_BAD)/check.log || { echo "violation not found: $$name"; exit 1; }; \
	done
	@grep '^FAIL' $(RULES_BAD)/check.log
	@echo "check_rules rejected every planted violation: $(RULES)"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: quad-final-pictures

quad-final-pictures: $(QUAD_BUILD)/final.odb flow/lib/picture.py flow/lib/placement_shapes.tcl
	@mkdir -p $(QUAD_BUILD)/images
	PICTURE_DB=$< PICTURE_SHAPES=$(QUAD_BUILD)/images/final.shapes \
	    $(OPENROAD) flow/lib/placement_shapes.tcl > $(QUAD_BUILD)/logs/final_pictures.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py placement $(QUAD_BUILD)/images/final.shapes $(QUAD_BUILD)/images/final_place.png
	$(PYTHON_EXE) flow/lib/picture.py layers $(QUAD_BUILD)/final.def $(QUAD_BUILD)/images/final_layers.png $(QUAD_LEFS)

# The quad's clock cells by size: x4 cyan, x8 yellow, x16 red, gates
# magenta, delay cells white
.PHONY: quad-clock-picture

quad-clock-picture: $(QUAD_BUILD)/final.odb flow/lib/picture.py flow/lib/placement_shapes.tcl
	@mkdir -p $(QUAD_BUILD)/images
	PICTURE_DB=$< PICTURE_SHAPES=$(QUAD_BUILD)/images/clock.shapes PICTURE_CLOCK=1 \
	    $(OPENROAD) flow/lib/placement_shapes.tcl > $(QUAD_BUILD)/logs/clock_picture.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py placement $(QUAD_BUILD)/images/clock.shapes $(QUAD_BUILD)/images/clock_place.png
