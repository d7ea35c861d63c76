# Trial of the whole critical-first ECO RTL on the 1 GHz speed grade, through global route

# The sub-makes read this file again after the Makefile, which may already include it.
ifndef eco_whole_included
eco_whole_included := 1

# The default goal stays the Makefile's, wherever this file is included
eco_whole_default_goal := $(.DEFAULT_GOAL)

ECO_WHOLE_MK := $(lastword $(MAKEFILE_LIST))
ECO_WHOLE_BUILD = $(BUILD_DIR)/speed_grade_eco_whole
ECO_WHOLE_REPORTS = $(ECO_WHOLE_BUILD)/layout/reports
ECO_WHOLE_REPORT = $(ECO_WHOLE_REPORTS)/eco_whole_paths.txt
ECO_WHOLE_RTL_FILES = $(patsubst rtl/%,$(ECO_WHOLE_BUILD)/eco/rtl/%, \
    $(shell python3 -c 'import json; print(" ".join(json.load(open("speed_grade/design.json"))["files"]))'))
ECO_WHOLE_MAKE = $(MAKE) -f Makefile -f $(ECO_WHOLE_MK) LEVEL=speed_grade BUILD_DIR=$(ECO_WHOLE_BUILD)

# Spares, the cone's setup target and the FIFO gathering off
# Empty values on the command line turn them off. Placement reads SPARE_CELLS as a number
# wherever it is set, so empty values are kept out of the layout scripts' environment.
ifeq ($(strip $(SPARE_CELLS)),)
unexport SPARE_CELLS
endif
ifeq ($(strip $(CONE_REGISTERS)),)
unexport CONE_REGISTERS CONE_SETUP_UNCERTAINTY
endif

.PHONY: speed-grade-eco-whole speed-grade-eco-whole-layout speed-grade-eco-whole-paths

speed-grade-eco-whole: speed-grade-eco-whole-paths

# Patched RTL, synthesis and layout to global route
# The patches are applied once, up front. The Makefile's rule for patch.log would otherwise
# take the patched sources as its own inputs once they stand in RTL_FILES, so -o holds it.
speed-grade-eco-whole-layout:
	$(ECO_WHOLE_MAKE) eco-rtl
	$(ECO_WHOLE_MAKE) -o $(ECO_WHOLE_BUILD)/eco/patch.log RTL_FILES="$(strip $(ECO_WHOLE_RTL_FILES))" \
	    SPARE_CELLS= CONE_REGISTERS= CONE_SETUP_UNCERTAINTY= CONE_GATHER= synth floorplan place cts grt

# Setup at SS on the global routes, timed by the router since the stage exists only as its database
speed-grade-eco-whole-paths: speed-grade-eco-whole-layout
	mkdir -p $(ECO_WHOLE_REPORTS)
	TIMING_LAYOUT=$(ECO_WHOLE_BUILD)/layout/5_1_grt.odb TIMING_PARASITICS=global_routing TIMING_TREE=1 \
	    TIMING_CORNER=SS TIMING_SDC=constraints/func_1ghz.sdc SIGNOFF_OUT=$(ECO_WHOLE_BUILD)/signoff/$(DESIGN)_1ghz \
	    PATHS_FILE=$(ECO_WHOLE_REPORT) $(call run_layout,flow/eco_whole_paths.tcl,eco_whole_paths,$(ECO_WHOLE_REPORTS))
	cat $(ECO_WHOLE_REPORT)

.DEFAULT_GOAL := $(eco_whole_default_goal)

endif
