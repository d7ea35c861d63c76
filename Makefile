DESIGN = frangipani_pmu
BUILD_DIR ?= build
SYNTH_DIR = $(BUILD_DIR)/synth
LAYOUT_DIR = $(BUILD_DIR)/layout
RESULTS_DIR = $(LAYOUT_DIR)
REPORTS_DIR = $(LAYOUT_DIR)/reports
EQ_DIR = $(shell readlink -f $(BUILD_DIR))/equivalence
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include flow/config.mk
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export RESULTS_DIR REPORTS_DIR
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
export FLOORPLAN_PLAN = $(LAYOUT_DIR)/floorplan_plan.tcl
include tools/tools.mk
include model/cases.mk

PLATFORM_LEFS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

.PHONY: synth floorplan place equivalence early check-floorplan ci-flow function ci

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/frangipani_pmu.sdc
	mkdir -p $(SYNTH_DIR)
	$(run_synthesis)
	python3 flow/cell_report.py $@ > $(SYNTH_DIR)/cell_report.txt || (cat $(SYNTH_DIR)/cell_report.txt; false)
	cat $(SYNTH_DIR)/cell_report.txt

# Floorplan
floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(FLOORPLAN_PLAN): $(SYNTH_NETLIST) flow/floorplan.py flow/config.mk
	mkdir -p $(LAYOUT_DIR)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --settings flow/config.mk \
	    --lef $(PLATFORM_LEFS) --output $@

$(RESULTS_DIR)/2_floorplan.odb: $(FLOORPLAN_PLAN) flow/floorplan.tcl flow/libraries.tcl flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p $(REPORTS_DIR)
	$(call run_layout,flow/floorplan.tcl,2_floorplan)

# Placement
place: $(RESULTS_DIR)/3_place.odb

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl
	$(call run_layout,flow/place.tcl,3_place)
	python3 flow/cell_report.py $(RESULTS_DIR)/3_place.v > $(REPORTS_DIR)/3_place_cells.txt \
	    || (cat $(REPORTS_DIR)/3_place_cells.txt; false)
	head -3 $(REPORTS_DIR)/3_place_timing.rpt

# Checks
# The second run must fail: one bank SRAM is turned from MY to R0 in a copy of the DEF.
check-floorplan: $(RESULTS_DIR)/3_place.odb
	python3 flow/check_floorplan.py --def $(RESULTS_DIR)/3_place.def --settings flow/config.mk \
	    --lef $(PLATFORM_LEFS)
	sed '0,/\(fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/' $(RESULTS_DIR)/3_place.def \
	    > $(LAYOUT_DIR)/3_place_turned_macro.def
	! python3 flow/check_floorplan.py --def $(LAYOUT_DIR)/3_place_turned_macro.def --settings flow/config.mk \
	    --lef $(PLATFORM_LEFS)

early: $(RESULTS_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def

equivalence: EQ_NETLIST = $(RESULTS_DIR)/3_place.v
equivalence: $(RESULTS_DIR)/3_place.odb
	$(run_eqcheck)

ci-flow: synth floorplan place check-floorplan early equivalence

# Function checks of the sign-off command: the bench on the RTL, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	    --out $(BUILD_DIR)/signoff/function

# Checks of every landing
ci:
	bash tests/ci.sh
