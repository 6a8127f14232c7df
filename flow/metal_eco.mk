# ============================================================================
# metal_eco.mk: metal-only ECO rehearsal on the released databases
# ============================================================================

# Each level's rehearsal change is an RTL patch in eco/, applied to a
# scratch copy of rtl/ for synthesis and equivalence, and the same logic in
# spare cells, which flow/stages/metal_eco.tcl wires into the level's
# released database. The release's RTL, scripts and databases stay as they
# are. The system testbench is left out: the change is meant to alter what
# it sees.
METAL_ECO_BUILD := build/metal_eco
METAL_ECO_QUAD  := $(METAL_ECO_BUILD)/quad
METAL_ECO_TOP   := $(METAL_ECO_BUILD)/top

METAL_ECO_CHECKS := equiv,rtl,structure,crossings,frozen,placement,routing,antenna,drc,lvs,corners,parasitics,slack,electrical,clocks,ir
METAL_ECO_JOBS   ?= 4

# The quad's rehearsal may not take its setup slack below release 1.2's
METAL_ECO_QUAD_SETUP_FLOOR ?= 0.024

METAL_ECO_LINES := ^ECO:|^DRC:|^Antenna:|^metal_eco:

STDCELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: metal-eco-rehearsal metal-eco-quad metal-eco-top \
        metal-eco-quad-signoff metal-eco-top-signoff metal-eco-quad-checks metal-eco-top-checks \
        metal-eco-quad-xcheck metal-eco-top-xcheck metal-eco-xcheck-defect

metal-eco-rehearsal: metal-eco-quad metal-eco-top

metal-eco-quad: metal-eco-quad-signoff metal-eco-quad-checks
metal-eco-top:  metal-eco-top-signoff metal-eco-top-checks

# ----------------------------------------------------------------------------
# Patched RTL and its synthesis
# ----------------------------------------------------------------------------

# Scratch copy of rtl/ with a patch: level folder, patch
define metal_eco_rtl
	rm -rf $(1)/rtl
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(1) < $(2)
	touch $@
endef

$(METAL_ECO_QUAD)/rtl.patched: $(wildcard rtl/*.v) eco/dcr_quad_rehearsal.patch
	$(call metal_eco_rtl,$(METAL_ECO_QUAD),eco/dcr_quad_rehearsal.patch)

$(METAL_ECO_TOP)/rtl.patched: $(wildcard rtl/*.v) eco/dcr_top_rehearsal.patch
	$(call metal_eco_rtl,$(METAL_ECO_TOP),eco/dcr_top_rehearsal.patch)

$(METAL_ECO_QUAD)/1_synth.v: $(METAL_ECO_QUAD)/rtl.patched $(QUAD_SDC) $(QUAD_SETUP) flow/stages/synth.tcl flow/lib/kit.tcl
	@mkdir -p $(METAL_ECO_QUAD)/logs $(METAL_ECO_QUAD)/reports
	LEVEL_SETUP=$(QUAD_SETUP) NETLIST=$@ REPORT_DIR=$(METAL_ECO_QUAD)/reports \
	    RTL_FILES="$(patsubst rtl/%,$(METAL_ECO_QUAD)/rtl/%,$(QUAD_RTL))" \
	    $(YOSYS) -q -l $(METAL_ECO_QUAD)/logs/1_synth.log -c flow/stages/synth.tcl
	@grep -E 'cells$$|Chip area' $(METAL_ECO_QUAD)/reports/synth_stat.txt

$(METAL_ECO_TOP)/1_synth.v: $(METAL_ECO_TOP)/rtl.patched $(TOP_SETUP) flow/stages/top_synth.tcl flow/lib/kit.tcl
	@mkdir -p $(METAL_ECO_TOP)/logs $(METAL_ECO_TOP)/reports
	LEVEL_SETUP=$(TOP_SETUP) NETLIST=$@ REPORT_DIR=$(METAL_ECO_TOP)/reports \
	    RTL_FILES="$(patsubst rtl/%,$(METAL_ECO_TOP)/rtl/%,$(TOP_RTL))" \
	    $(YOSYS) -q -l $(METAL_ECO_TOP)/logs/1_synth.log -c flow/stages/top_synth.tcl
	@grep -E 'cells$$|sg13g2_buf_|dcr_quad|Chip area' $(METAL_ECO_TOP)/reports/synth_stat.txt

# The level's design file with its RTL in the scratch copy. designs/ holds
# the release's.
define metal_eco_design
	sed 's|"rtl/|"$(1)/rtl/|' $< > $@
	@if grep -q '"rtl/' $@ || ! grep -q '"$(1)/rtl/' $@; then echo "$@: RTL paths not moved"; rm -f $@; exit 1; fi
endef

$(METAL_ECO_QUAD)/dcr_quad.json: designs/dcr_quad.json $(METAL_ECO_QUAD)/rtl.patched
	$(call metal_eco_design,$(METAL_ECO_QUAD))

$(METAL_ECO_TOP)/dcr_top.json: designs/dcr_top.json $(METAL_ECO_TOP)/rtl.patched
	$(call metal_eco_design,$(METAL_ECO_TOP))

# ----------------------------------------------------------------------------
# Metal-only ECO on the released databases
# ----------------------------------------------------------------------------

# One stage: level folder, setup, released database, change, more settings
define metal_eco_stage
	@mkdir -p $(1)/logs
	LEVEL_SETUP=$(2) BUILD_DIR=$(1) ECO_BASE_DB=$(3) ECO_CHANGE=$(4) $(5) \
	    $(OPENROAD) flow/stages/metal_eco.tcl > $(1)/logs/metal_eco.log 2>&1 \
	    || { tail -20 $(1)/logs/metal_eco.log; rm -f $@; exit 1; }
	@if grep -E '$(UNMATCHED)' $(1)/logs/metal_eco.log; then rm -f $@; exit 1; fi
	@grep -E '$(METAL_ECO_LINES)' $(1)/logs/metal_eco.log
endef

$(METAL_ECO_QUAD)/final.odb: $(QUAD_BUILD)/final.odb eco/dcr_quad_rehearsal.tcl flow/stages/metal_eco.tcl \
                             $(QUAD_SDC) $(QUAD_SETUP) $(BACKEND_LIB) flow/dcr_quad/routing.tcl
	$(call metal_eco_stage,$(METAL_ECO_QUAD),$(QUAD_SETUP),$(QUAD_BUILD)/final.odb,eco/dcr_quad_rehearsal.tcl)

# The top is wired against the release's quad views
$(METAL_ECO_TOP)/final.odb: $(TOP_BUILD)/final.odb $(QUAD_LEF) $(QUAD_LIBS) eco/dcr_top_rehearsal.tcl \
                            flow/stages/metal_eco.tcl $(TOP_SDC) $(TOP_SETUP) $(TOP_BACKEND_LIB) flow/dcr_top/routing.tcl
	$(call metal_eco_stage,$(METAL_ECO_TOP),$(TOP_SETUP),$(TOP_BUILD)/final.odb,eco/dcr_top_rehearsal.tcl,QUAD_VIEWS=$(QUAD_VIEWS))

$(METAL_ECO_QUAD)/final.gds: $(METAL_ECO_QUAD)/final.odb flow/stages/stream.py
	$(PYTHON_EXE) flow/stages/stream.py $(METAL_ECO_QUAD)/final.def $@ dcr_quad $(QUAD_LEFS) \
	    > $(METAL_ECO_QUAD)/logs/final_gds.log 2>&1 || { tail -20 $(METAL_ECO_QUAD)/logs/final_gds.log; rm -f $@; exit 1; }
	@grep '^GDS:' $(METAL_ECO_QUAD)/logs/final_gds.log

# The release's quad layout goes into the top's GDS
$(METAL_ECO_TOP)/final.gds: $(METAL_ECO_TOP)/final.odb $(QUAD_GDS) flow/stages/top_stream.py
	$(PYTHON_EXE) flow/stages/top_stream.py $(METAL_ECO_TOP)/final.def $@ dcr_top $(QUAD_GDS) $(TOP_LEFS) \
	    > $(METAL_ECO_TOP)/logs/final_gds.log 2>&1 || { tail -20 $(METAL_ECO_TOP)/logs/final_gds.log; rm -f $@; exit 1; }
	@grep -E '^GDS:|^Quad' $(METAL_ECO_TOP)/logs/final_gds.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

metal-eco-quad-signoff: $(METAL_ECO_QUAD)/final.gds $(METAL_ECO_QUAD)/1_synth.v $(METAL_ECO_QUAD)/dcr_quad.json
	signoff run signoff/dcr_quad_metal_eco.toml -j $(METAL_ECO_JOBS) --only $(METAL_ECO_CHECKS) \
	    --out build/signoff/dcr_quad.metal_eco
	@jq -e --argjson floor $(METAL_ECO_QUAD_SETUP_FLOOR) '.figures.setup_slack_ns >= $$floor' \
	    build/signoff/dcr_quad.metal_eco/report.json > /dev/null \
	    || { echo "FAIL  setup slack $$(jq '.figures.setup_slack_ns' build/signoff/dcr_quad.metal_eco/report.json) ns under the floor of $(METAL_ECO_QUAD_SETUP_FLOOR) ns"; exit 1; }
	@echo "PASS  setup slack $$(jq '.figures.setup_slack_ns' build/signoff/dcr_quad.metal_eco/report.json) ns, floor $(METAL_ECO_QUAD_SETUP_FLOOR) ns"

metal-eco-top-signoff: $(METAL_ECO_TOP)/final.gds $(METAL_ECO_TOP)/1_synth.v $(METAL_ECO_TOP)/dcr_top.json
	signoff run signoff/dcr_top_metal_eco.toml -j $(METAL_ECO_JOBS) --only $(METAL_ECO_CHECKS) \
	    --out build/signoff/dcr_top.metal_eco

# ----------------------------------------------------------------------------
# Scan shift and four-state check on the changed netlists
# ----------------------------------------------------------------------------

# The chip's chains run through the changed quad under the released top,
# and through the changed top over the released quads
metal-eco-quad-checks: $(METAL_ECO_QUAD)/final.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_OUT=$(METAL_ECO_QUAD)/scan \
	    SCAN_QUAD_NETLIST=$(METAL_ECO_QUAD)/final.v SCAN_TOP_NETLIST=$(TOP_BUILD)/final.v
	$(call metal_eco_xcheck,$(METAL_ECO_QUAD)/xcheck,$(METAL_ECO_QUAD_XCHECK_FILES),$(METAL_ECO_QUAD)/scan/quad)
	$(METAL_ECO_QUAD)/xcheck/scripts/xcheck.sh

metal-eco-top-checks: $(METAL_ECO_TOP)/final.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_OUT=$(METAL_ECO_TOP)/scan \
	    SCAN_QUAD_NETLIST=$(QUAD_BUILD)/final.v SCAN_TOP_NETLIST=$(METAL_ECO_TOP)/final.v
	$(call metal_eco_xcheck,$(METAL_ECO_TOP)/xcheck,$(METAL_ECO_TOP_XCHECK_FILES),$(METAL_ECO_TOP)/scan/top)
	$(METAL_ECO_TOP)/xcheck/scripts/xcheck.sh

# scripts/xcheck.sh compiles rtl/*.v of the folder above its own. A folder
# with links to the script and the testbench and the netlists in its rtl/
# runs it on gates: the kit's cell models without their timing checks, as
# scan_shift.sh writes them, and the testbench's clock gate model in place
# of the kit's. The files are numbered, since both levels' netlists are
# final.v. Arguments: folder, files for rtl/, scan shift folder.
define metal_eco_xcheck
	rm -rf $(1)
	mkdir -p $(1)/rtl $(1)/scripts
	ln -s $(CURDIR)/scripts/xcheck.sh $(1)/scripts/xcheck.sh
	ln -s $(CURDIR)/tb $(1)/tb
	number=0; for file in $(2); do number=$$((number + 1)); cp $$file $(1)/rtl/$${number}_$$(basename $$file); done
	awk '/^module sg13g2_slgcp_1 /{skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
	    $(3)/sg13g2_stdcell_shift.v > $(1)/rtl/sg13g2_stdcell_cells.v
	cp $(STDCELL_VERILOG)/sg13g2_udp.v $(1)/rtl/
endef

METAL_ECO_QUAD_XCHECK_FILES = $(patsubst rtl/%,$(METAL_ECO_QUAD)/rtl/%,$(TOP_RTL)) $(METAL_ECO_QUAD)/final.v

metal-eco-quad-xcheck: $(METAL_ECO_QUAD)/final.odb $(METAL_ECO_QUAD)/rtl.patched
	$(call metal_eco_xcheck,$(METAL_ECO_QUAD)/xcheck,$(METAL_ECO_QUAD_XCHECK_FILES),$(METAL_ECO_QUAD)/scan/quad)
	$(METAL_ECO_QUAD)/xcheck/scripts/xcheck.sh

METAL_ECO_TOP_XCHECK_FILES = $(METAL_ECO_TOP)/final.v $(QUAD_BUILD)/final.v

metal-eco-top-xcheck: $(METAL_ECO_TOP)/final.odb
	$(call metal_eco_xcheck,$(METAL_ECO_TOP)/xcheck,$(METAL_ECO_TOP_XCHECK_FILES),$(METAL_ECO_TOP)/scan/top)
	$(METAL_ECO_TOP)/xcheck/scripts/xcheck.sh

# The gate-level run under the top's RTL must fail without the raster
# reset, on col_valid. On the top's netlist it passes without any one
# reset (the cells' models resolve the unknown state), so it is no test
# of a missing reset there.
metal-eco-xcheck-defect: $(METAL_ECO_QUAD)/final.odb $(METAL_ECO_QUAD)/rtl.patched
	$(call metal_eco_xcheck,$(METAL_ECO_QUAD)/xcheck_raster,$(METAL_ECO_QUAD_XCHECK_FILES),$(METAL_ECO_QUAD)/scan/quad)
	@if $(METAL_ECO_QUAD)/xcheck_raster/scripts/xcheck.sh raster > $(METAL_ECO_QUAD)/xcheck_defect.log 2>&1; then \
	    echo "xcheck passed the changed quad without the raster reset"; exit 1; fi
	@grep -m 1 'XCHECK .*col_valid is' $(METAL_ECO_QUAD)/xcheck_defect.log \
	    || { echo "xcheck failed without the raster reset, but not on col_valid"; tail -5 $(METAL_ECO_QUAD)/xcheck_defect.log; exit 1; }
	@echo "xcheck on the changed quad's netlist rejected a run without the raster reset"

# ----------------------------------------------------------------------------
# Stage check
# ----------------------------------------------------------------------------

# The stage must refuse a change that moves a filler cell
.PHONY: metal-eco-defect
metal-eco-defect: $(QUAD_BUILD)/final.odb tests/cases/metal_eco_moved_cell.tcl
	@mkdir -p $(METAL_ECO_BUILD)/defect
	@if LEVEL_SETUP=$(QUAD_SETUP) BUILD_DIR=$(METAL_ECO_BUILD)/defect ECO_BASE_DB=$(QUAD_BUILD)/final.odb \
	    ECO_CHANGE=tests/cases/metal_eco_moved_cell.tcl $(OPENROAD) flow/stages/metal_eco.tcl \
	    > $(METAL_ECO_BUILD)/defect/metal_eco.log 2>&1; then \
	    echo "metal_eco.tcl passed a change that moves a filler cell"; exit 1; fi
	@grep -m 1 'ECO: not a metal-only change' $(METAL_ECO_BUILD)/defect/metal_eco.log \
	    || { echo "metal_eco.tcl failed, but not on the moved cell"; tail -5 $(METAL_ECO_BUILD)/defect/metal_eco.log; exit 1; }
	@echo "metal_eco.tcl refused a change that moves a filler cell"
