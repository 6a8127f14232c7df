# ============================================================================
# top_backend.mk: dcr_top scan, clock trunks, routing, fill and GDS
# ============================================================================

# The quad's layout goes into the top's GDS. Until the quad is routed the
# top streams with an empty dcr_quad cell.
QUAD_GDS ?= build/quad/final.gds

TOP_BACKEND_LIB := $(FLOW_LIB) flow/lib/backend.tcl flow/lib/trunk_route.tcl flow/dcr_top/constrained.tcl

TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
           $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
           $(QUAD_LEF)

# Stage lines worth seeing in the make output
TOP_BACKEND_LINES := ^Scan |^Tie cell|^Trunk|^Branch|^Hold across|^Quad diodes|^Gate diodes|^Spares:|^Total  |Number of violations|^\[INFO ANT-0002\]

define top_backend_stage
	$(call top_stage,$(1),$(2),$(3))
	@grep -E '$(TOP_BACKEND_LINES)' $(TOP_BUILD)/logs/$(2).log || true
endef

# ----------------------------------------------------------------------------
# dcr_top stages after placement
# ----------------------------------------------------------------------------

$(TOP_BUILD)/6_scan.odb: $(TOP_BUILD)/5_place.odb $(TOP_SETUP) $(TOP_BACKEND_LIB) \
                         flow/stages/top_scan.tcl flow/dcr_top/scan.tcl
	$(call top_backend_stage,top_scan,6_scan)

$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/6_scan.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_BACKEND_LIB) \
                        flow/stages/top_cts.tcl flow/dcr_top/clock.tcl flow/dcr_top/trunks.tcl scripts/check_spares.tcl
	$(call top_backend_stage,top_cts,7_cts)
	$(call check_spares_stage,$(TOP_BUILD),7_cts,trees,$(TOP_SETUP),QUAD_VIEWS=$(QUAD_VIEWS))

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/7_cts.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_BACKEND_LIB) \
                          flow/stages/top_route.tcl flow/dcr_top/routing.tcl flow/dcr_top/trunks.tcl \
                          flow/dcr_top/parasitics.tcl
	$(call top_backend_stage,top_route,8_route)

# Sign-off's parasitics of the routed top for its ECO, from a copy of the
# top's configuration that names the routed database
TOP_ECO_SPEF := $(TOP_BUILD)/eco_parasitics

$(TOP_ECO_SPEF)/parasitics/slow_1p08V_125C.spef: $(TOP_BUILD)/8_route.odb signoff/dcr_top.toml $(QUAD_LEF) $(QUAD_LIBS)
	@mkdir -p $(TOP_BUILD)/logs
	sed -e 's|^odb *=.*|odb   = "$(TOP_BUILD)/8_route.odb"|' signoff/dcr_top.toml > $(TOP_BUILD)/eco_signoff.toml
	@grep -q '^odb   = "$(TOP_BUILD)/8_route.odb"' $(TOP_BUILD)/eco_signoff.toml || { echo "no odb entry in the top's configuration"; exit 1; }
	signoff run $(TOP_BUILD)/eco_signoff.toml --only parasitics --out $(TOP_ECO_SPEF) \
	    > $(TOP_BUILD)/logs/eco_parasitics.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/eco_parasitics.log; exit 1; }
	@for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do \
	    test -s $(TOP_ECO_SPEF)/parasitics/$$corner.spef || { echo "no $$corner parasitics"; exit 1; }; \
	done

$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/8_route.odb $(TOP_ECO_SPEF)/parasitics/slow_1p08V_125C.spef \
                        $(TOP_SDC) $(TOP_SETUP) $(TOP_BACKEND_LIB) flow/stages/eco.tcl flow/dcr_top/eco.tcl \
                        flow/dcr_top/parasitics.tcl
	$(call top_backend_stage,eco,9_eco,ECO_SPEF_DIR=$(TOP_ECO_SPEF)/parasitics)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/9_eco.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_BACKEND_LIB) \
                        flow/stages/top_finish.tcl flow/dcr_top/trunks.tcl
	$(call top_backend_stage,top_finish,final,FINISH_FROM=9_eco)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(wildcard $(QUAD_GDS)) flow/stages/top_stream.py
	$(PYTHON_EXE) flow/stages/top_stream.py $(TOP_BUILD)/final.def $@ dcr_top $(QUAD_GDS) $(TOP_LEFS) \
	    > $(TOP_BUILD)/logs/final_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/final_gds.log; rm -f $@; exit 1; }
	@grep -E '^GDS:|^Quad' $(TOP_BUILD)/logs/final_gds.log

.PHONY: top-scan top-cts top-route top-eco top-final top-gds

top-scan:  $(TOP_BUILD)/6_scan.odb
top-cts:   $(TOP_BUILD)/7_cts.odb
top-route: $(TOP_BUILD)/8_route.odb
top-eco:   $(TOP_BUILD)/9_eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds:   $(TOP_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Scan shift and rule check
# ----------------------------------------------------------------------------

# The quad's netlist with its own chains stitched, for the shift through
# the whole chip
QUAD_SCAN_NETLIST ?= build/quad/6_scan.v

.PHONY: top-scan-shift top-check-rules

top-scan-shift: $(TOP_BUILD)/final.odb
	scripts/scan_shift.sh $(TOP_BUILD)/scan_shift $(TOP_BUILD)/final.v $(QUAD_SCAN_NETLIST)

top-check-rules: $(TOP_BUILD)/final.odb
	@mkdir -p $(TOP_BUILD)/reports
	CHECK_DB=$< LEVEL_SETUP=$(TOP_SETUP) $(OPENROAD) scripts/check_rules.tcl > $(TOP_BUILD)/reports/check_rules.txt 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|^check_rules|Error' $(TOP_BUILD)/reports/check_rules.txt; exit $$status

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: top-final-pictures

top-final-pictures: $(TOP_BUILD)/final.odb flow/lib/picture.py flow/lib/placement_shapes.tcl
	@mkdir -p $(TOP_BUILD)/images
	PICTURE_DB=$< PICTURE_SHAPES=$(TOP_BUILD)/images/final.shapes \
	    $(OPENROAD) flow/lib/placement_shapes.tcl > $(TOP_BUILD)/logs/final_pictures.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py placement $(TOP_BUILD)/images/final.shapes $(TOP_BUILD)/images/final_place.png
	$(PYTHON_EXE) flow/lib/picture.py layers $(TOP_BUILD)/final.def $(TOP_BUILD)/images/final_layers.png $(TOP_LEFS)

# The top's clock cells by size: x4 cyan, x8 yellow, x16 red, gates
# magenta, delay cells white
.PHONY: top-clock-picture

top-clock-picture: $(TOP_BUILD)/final.odb flow/lib/picture.py flow/lib/placement_shapes.tcl
	@mkdir -p $(TOP_BUILD)/images
	PICTURE_DB=$< PICTURE_SHAPES=$(TOP_BUILD)/images/clock.shapes PICTURE_CLOCK=1 \
	    $(OPENROAD) flow/lib/placement_shapes.tcl > $(TOP_BUILD)/logs/clock_picture.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py placement $(TOP_BUILD)/images/clock.shapes $(TOP_BUILD)/images/clock_place.png
