# ============================================================================
# release.mk: release 1.1 base layouts and the quad's functional ECO
# ============================================================================

# Release 1.2 is release 1.1's routed quad with the gap limit patch of
# DR-26, under release 1.1's routed top. Release 1.1 is built by its own
# sources and Makefile, taken from this repository's history at its commit.
# RELEASE_FROM=flow builds both levels from the current sources instead.
RELEASE_FROM ?= eco
BASE_COMMIT  := e3d88fccf6a1185a9c5786c4b484def94ec2da4a
BASE_SRC     := build/base
BASE_QUAD    := $(BASE_SRC)/build/quad
BASE_TOP     := $(BASE_SRC)/build/top

# sha256 of release 1.1's views as run r32 built them
BASE_SHA256 := quad/final.def:6e90effd338d5d4165b503cd7d65199e2648c8239e4006a66f36898272b07038 \
               quad/final.v:b8c4c471224e7a008dbf5058c26e0c2eaf91b9ed009235c365870091e57dd3d9 \
               top/final.def:305eb772aa82a08a4081c3bc199a29ebaeae305632085b99abb7719e5e060274 \
               top/final.v:c123509fa79ac85343b123fa2da6ddb46a6b6829a408859083641137e002e3a8

$(BASE_SRC)/Makefile:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "release 1.1's commit $(BASE_COMMIT) is not in this checkout's history"; exit 1; }
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)

$(BASE_QUAD)/final.gds: $(BASE_SRC)/Makefile
	$(MAKE) -C $(BASE_SRC) quad-gds

$(BASE_TOP)/final.gds: $(BASE_QUAD)/final.gds
	$(MAKE) -C $(BASE_SRC) quad-extract top-gds

.PHONY: base check-base

base: $(BASE_TOP)/final.gds

# The base must be release 1.1 bit for bit
check-base: $(BASE_TOP)/final.gds
	@failed=0; \
	for entry in $(BASE_SHA256); do \
	    file=$(BASE_SRC)/build/$${entry%%:*}; \
	    sum=$$(sha256sum $$file 2>/dev/null | cut -d' ' -f1); \
	    if [ "$$sum" = "$${entry#*:}" ]; then echo "PASS  $$file"; \
	    else echo "FAIL  $$file: sha256 $${sum:-missing}, release 1.1 has $${entry#*:}"; failed=1; fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# ECO slack report
# ----------------------------------------------------------------------------

# Slack by register family on sign-off's extraction of release 1.1's
# routed quad and of release 1.2's
ECO_REPORT       := build/checks/eco_slack
BASE_QUAD_SPEF   := $(BASE_SRC)/build/signoff/dcr_quad.extract/parasitics
RELEASE_QUAD_SPEF = build/signoff/dcr_quad.extract/parasitics

define eco_slack
	@mkdir -p $(ECO_REPORT)/$(1)
	SLACK_DB=$(2) SLACK_SPEF_DIR=$(3) LEVEL_SETUP=flow/dcr_quad/setup.tcl BUILD_DIR=$(ECO_REPORT)/$(1) \
	    $(OPENROAD) scripts/eco_slack.tcl > $(ECO_REPORT)/$(1).log 2>&1 \
	    || { tail -20 $(ECO_REPORT)/$(1).log; exit 1; }
	@sed -n '/^Slack by family/,$$p' $(ECO_REPORT)/$(1).log | tee $(ECO_REPORT)/$(1).txt
	@test -s $(ECO_REPORT)/$(1).txt || { echo "no slack table in $(ECO_REPORT)/$(1).log"; exit 1; }
endef

.PHONY: eco-report

eco-report: $(BASE_TOP)/final.gds build/quad/final.odb
	$(call eco_slack,before,$(BASE_QUAD)/final.odb,$(BASE_QUAD_SPEF))
	$(call eco_slack,after,build/quad/final.odb,$(RELEASE_QUAD_SPEF))
