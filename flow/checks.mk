# ============================================================================
# checks.mk: flat timing, outline and scan shift checks
# ============================================================================

OPENROAD ?= openroad -no_init -exit
STA      ?= sta -no_init -exit

CHECKS_BUILD := build/checks

.PHONY: flat-timing flat-timing-defect check-outline check-outline-defect \
        scan-shift scan-shift-quad scan-shift-top scan-shift-defect

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Final netlists and extracted parasitics as sign-off writes them for each
# level; a folder holds one CORNER.spef a corner
FLAT_TOP_DIR         ?= build/signoff/dcr_top
FLAT_QUAD_DIR        ?= build/signoff/dcr_quad
FLAT_TOP_NETLIST     ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_QUAD_NETLIST    ?= $(FLAT_QUAD_DIR)/layout/final.v
FLAT_TOP_PARASITICS  ?= $(FLAT_TOP_DIR)/parasitics
FLAT_QUAD_PARASITICS ?= $(FLAT_QUAD_DIR)/parasitics

FLAT_OUT      := $(CHECKS_BUILD)/flat_timing
# Sign-off names each corner's SPEF after its Liberty conditions
SPEF_slow     := slow_1p08V_125C
SPEF_fast     := fast_1p32V_m40C
FLAT_SESSIONS := func.slow func.fast shift.slow shift.fast
FLAT_BAD_SPEF := tests/cases/flat_timing_no_parasitics.spef
FLAT_SHIFTED_INTERFACE := tests/cases/clock_interface_shifted.tcl

# One session: mode, corner, top SPEF, quad SPEF, log
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_QUAD_NETLIST=$(FLAT_QUAD_NETLIST) \
    FLAT_TOP_SPEF=$(3) FLAT_QUAD_SPEF=$(4) $(STA) scripts/flat_timing.tcl > $(5) 2>&1
endef

# The four sessions run side by side, one thread each
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.log
	@pids=""; \
	for session in $(FLAT_SESSIONS); do \
	    mode=$${session%.*}; corner=$${session#*.}; \
	    spef=$$([ $$corner = slow ] && echo $(SPEF_slow) || echo $(SPEF_fast)); \
	    $(call flat_session,$$mode,$$corner,$(FLAT_TOP_PARASITICS)/$$spef.spef,$(FLAT_QUAD_PARASITICS)/$$spef.spef,$(FLAT_OUT)/$$session.log) & \
	    pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for session in $(FLAT_SESSIONS); do \
	    grep -hE '^(PASS|FAIL) |^Raster|^flat_timing' $(FLAT_OUT)/$$session.log || echo "FAIL  $$session: no verdict"; \
	done; \
	exit $$status

# The check must fail on quads without parasitics and on a missing SPEF
flat-timing-defect:
	@mkdir -p $(FLAT_OUT)/defect
	@if $(call flat_session,func,slow,$(FLAT_TOP_PARASITICS)/$(SPEF_slow).spef,$(FLAT_BAD_SPEF),$(FLAT_OUT)/defect/no_parasitics.log); then \
	    echo "flat_timing passed quads without parasitics"; exit 1; fi
	@grep '^FAIL  annotation' $(FLAT_OUT)/defect/no_parasitics.log \
	    || { echo "flat_timing did not report the missing parasitics"; tail -5 $(FLAT_OUT)/defect/no_parasitics.log; exit 1; }
	@if $(call flat_session,func,slow,$(FLAT_OUT)/defect/absent.spef,$(FLAT_QUAD_PARASITICS)/$(SPEF_slow).spef,$(FLAT_OUT)/defect/absent.log); then \
	    echo "flat_timing passed without the top's SPEF"; exit 1; fi
	@grep '^FAIL  flat_timing: missing or empty input .*absent.spef' $(FLAT_OUT)/defect/absent.log \
	    || { echo "flat_timing did not report the missing SPEF"; tail -5 $(FLAT_OUT)/defect/absent.log; exit 1; }
	@if FLAT_INTERFACE=$(FLAT_SHIFTED_INTERFACE) $(call flat_session,func,slow,$(FLAT_TOP_PARASITICS)/$(SPEF_slow).spef,$(FLAT_QUAD_PARASITICS)/$(SPEF_slow).spef,$(FLAT_OUT)/defect/shifted.log); then \
	    echo "flat_timing passed a clock interface outside its window"; exit 1; fi
	@grep -q '^FAIL  interface   func slow: insertion' $(FLAT_OUT)/defect/shifted.log \
	    || { echo "flat_timing did not report the shifted clock interface"; tail -5 $(FLAT_OUT)/defect/shifted.log; exit 1; }
	@echo "flat_timing rejected quads without parasitics, a missing SPEF and a shifted clock interface"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

OUTLINE_QUAD_DB ?= build/quad/final.odb
OUTLINE_TOP_DB  ?= build/top/final.odb
OUTLINE_OUT     := $(CHECKS_BUILD)/outline
OUTLINE_TARGETS := utilization channels outline

check-outline:
	@mkdir -p $(OUTLINE_OUT)
	@OUTLINE_QUAD_DB=$(OUTLINE_QUAD_DB) OUTLINE_TOP_DB=$(OUTLINE_TOP_DB) $(OPENROAD) scripts/check_outline.tcl \
	    > $(OUTLINE_OUT)/check_outline.txt 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|^check_outline|Error' $(OUTLINE_OUT)/check_outline.txt; exit $$status

# The check must reject databases that miss each target, each by name
check-outline-defect: tests/cases/outline_defects.tcl
	@mkdir -p $(OUTLINE_OUT)/defect
	@GOOD_QUAD_DB=$(OUTLINE_QUAD_DB) GOOD_TOP_DB=$(OUTLINE_TOP_DB) \
	    BAD_QUAD_DB=$(OUTLINE_OUT)/defect/quad.odb BAD_TOP_DB=$(OUTLINE_OUT)/defect/top.odb \
	    $(OPENROAD) tests/cases/outline_defects.tcl > $(OUTLINE_OUT)/defect/defects.log 2>&1 \
	    || { tail -20 $(OUTLINE_OUT)/defect/defects.log; exit 1; }
	@if OUTLINE_QUAD_DB=$(OUTLINE_OUT)/defect/quad.odb OUTLINE_TOP_DB=$(OUTLINE_OUT)/defect/top.odb \
	    $(OPENROAD) scripts/check_outline.tcl > $(OUTLINE_OUT)/defect/check.log 2>&1; then \
	    echo "check_outline passed databases with defects"; exit 1; fi
	@for name in $(OUTLINE_TARGETS); do \
	    grep -q "^FAIL  $$name " $(OUTLINE_OUT)/defect/check.log || { echo "defect not found: $$name"; exit 1; }; \
	done
	@grep '^FAIL' $(OUTLINE_OUT)/defect/check.log
	@echo "check_outline rejected every defect: $(OUTLINE_TARGETS)"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The top's netlist comes first, then the quad's, whose chains it joins
SCAN_QUAD_NETLIST ?= build/quad/final.v
SCAN_TOP_NETLIST  ?= build/top/final.v
SCAN_OUT          := $(CHECKS_BUILD)/scan

scan-shift: scan-shift-quad scan-shift-top

scan-shift-quad:
	scripts/scan_shift.sh $(SCAN_OUT)/quad $(SCAN_QUAD_NETLIST)

scan-shift-top:
	scripts/scan_shift.sh $(SCAN_OUT)/top $(SCAN_TOP_NETLIST) $(SCAN_QUAD_NETLIST)

# The check must fail on a flip-flop that does not shift, on a cut chain and
# on a flip-flop off the chains that is not a tied-off spare, and must pass
# tied-off spares
SCAN_DEFECT := $(SCAN_OUT)/defect

scan-shift-defect: tests/cases/scan_defects.tcl scripts/scan_chains.tcl
	@mkdir -p $(SCAN_DEFECT)
	tclsh tests/cases/scan_defects.tcl $(SCAN_QUAD_NETLIST) $(SCAN_DEFECT)
	@if scripts/scan_shift.sh $(SCAN_DEFECT)/enable $(SCAN_DEFECT)/enable.v > $(SCAN_DEFECT)/enable.log 2>&1; then \
	    echo "scan_shift passed a flip-flop with its scan enable tied low"; exit 1; fi
	@grep -E '^chain .* bits wrong' $(SCAN_DEFECT)/enable.log \
	    || { echo "scan_shift did not report the wrong bits"; tail -5 $(SCAN_DEFECT)/enable.log; exit 1; }
	@if scripts/scan_shift.sh $(SCAN_DEFECT)/broken $(SCAN_DEFECT)/broken.v > $(SCAN_DEFECT)/broken.log 2>&1; then \
	    echo "scan_shift passed a cut chain"; exit 1; fi
	@grep -E '^FAIL  chain .* 0 successors' $(SCAN_DEFECT)/broken.log \
	    || { echo "scan_shift did not report the cut chain"; tail -5 $(SCAN_DEFECT)/broken.log; exit 1; }
	@scripts/scan_shift.sh $(SCAN_DEFECT)/spares $(SCAN_DEFECT)/spares.v > $(SCAN_DEFECT)/spares.log 2>&1 \
	    || { echo "scan_shift failed a netlist with tied-off spares"; tail -5 $(SCAN_DEFECT)/spares.log; exit 1; }
	@grep -xF -f $(SCAN_DEFECT)/spares.expected $(SCAN_DEFECT)/spares.log \
	    || { echo "scan_shift did not count the tied-off spares"; tail -5 $(SCAN_DEFECT)/spares.log; exit 1; }
	@if scripts/scan_shift.sh $(SCAN_DEFECT)/spare_output $(SCAN_DEFECT)/spare_output.v > $(SCAN_DEFECT)/spare_output.log 2>&1; then \
	    echo "scan_shift passed a spare flip-flop whose output is connected"; exit 1; fi
	@grep -E '^FAIL  spare_t0_flop1: .*Q drives' $(SCAN_DEFECT)/spare_output.log \
	    || { echo "scan_shift did not name the connected spare"; tail -5 $(SCAN_DEFECT)/spare_output.log; exit 1; }
	@if scripts/scan_shift.sh $(SCAN_DEFECT)/spare_clock $(SCAN_DEFECT)/spare_clock.v > $(SCAN_DEFECT)/spare_clock.log 2>&1; then \
	    echo "scan_shift passed a spare flip-flop on a clock net"; exit 1; fi
	@grep -E '^FAIL  spare_t0_flop0: .*CLK on' $(SCAN_DEFECT)/spare_clock.log \
	    || { echo "scan_shift did not name the clocked spare"; tail -5 $(SCAN_DEFECT)/spare_clock.log; exit 1; }
	@if scripts/scan_shift.sh $(SCAN_DEFECT)/unnamed $(SCAN_DEFECT)/unnamed.v > $(SCAN_DEFECT)/unnamed.log 2>&1; then \
	    echo "scan_shift passed a tied-off flip-flop not named as a spare"; exit 1; fi
	@grep -E '^FAIL  tied_t0_flop0: .* on no chain' $(SCAN_DEFECT)/unnamed.log \
	    || { echo "scan_shift did not name the flip-flop off the chains"; tail -5 $(SCAN_DEFECT)/unnamed.log; exit 1; }
	@echo "scan_shift rejected a flip-flop that does not shift, a cut chain, a connected spare,"
	@echo "a clocked spare and an unnamed tied-off flip-flop, and passed tied-off spares"
