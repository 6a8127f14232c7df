# ============================================================================
# release.mk: the floorplans that the interface is held to
# ============================================================================

# The ports, pins, pin order and outline of both levels must equal release
# 1.3's. Release 1.3's floorplans are built by its own sources and
# Makefile, taken from this repository's history at its commit. The top's
# floorplan reads the current quad's views, since only the quad's outline
# and pins enter it.
BASE_COMMIT  := ed7b8c6e6c41af82554b5ab169b254f2cbe712c0
BASE_SRC     := build/base
BASE_QUAD    := $(BASE_SRC)/build/quad
BASE_TOP     := $(BASE_SRC)/build/top

# Release 1.1, whose RTL the gap limit test must reject
RELEASE_1_1_COMMIT := e3d88fccf6a1185a9c5786c4b484def94ec2da4a

$(BASE_SRC)/Makefile:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "release 1.3's commit $(BASE_COMMIT) is not in this checkout's history"; exit 1; }
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)

$(BASE_QUAD)/2_floorplan.odb: $(BASE_SRC)/Makefile
	$(MAKE) -C $(BASE_SRC) quad-floorplan

$(BASE_TOP)/2_floorplan.odb: $(BASE_SRC)/Makefile $(QUAD_LEF) $(QUAD_LIBS)
	$(MAKE) -C $(BASE_SRC) QUAD_VIEWS=$(abspath $(QUAD_VIEWS)) QUAD_VIEW_DB=$(abspath $(QUAD_VIEW_DB)) \
	    QUAD_VIEW_SPEF=$(abspath $(QUAD_VIEW_SPEF)) top-floorplan

.PHONY: base-floorplans

base-floorplans: $(BASE_QUAD)/2_floorplan.odb $(BASE_TOP)/2_floorplan.odb
