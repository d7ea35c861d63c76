DESIGN = frangipani_pmu
BUILD_DIR ?= build
SYNTH_DIR = $(BUILD_DIR)/synth
LAYOUT_DIR = $(BUILD_DIR)/layout
RESULTS_DIR = $(LAYOUT_DIR)
REPORTS_DIR = $(LAYOUT_DIR)/reports
EQ_DIR = $(shell readlink -f $(BUILD_DIR))/equivalence
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco.toml
DESIGN_JSON = design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export FUNC_SDC = constraints/func.sdc
FLOW_SETTINGS = flow/config.mk
# The floorplan generator and its further inputs; the compact derivative has its own.
FLOORPLAN_SCRIPT = flow/floorplan.py
FLOORPLAN_UNITS =
FLOORPLAN_ARGS =
# A check of the floorplan stage's DEF that stops the flow, and its inputs
FLOORPLAN_CHECK = true
FLOORPLAN_CHECK_INPUTS =

# A level other than the base revision, such as LEVEL=speed_grade, overrides these settings
# in flow/LEVEL.mk and builds in a folder of its own.
include flow/config.mk
include flow/grid.mk
ifneq ($(LEVEL),)
include flow/$(LEVEL).mk
endif
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export RESULTS_DIR REPORTS_DIR
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
export FLOORPLAN_PLAN = $(LAYOUT_DIR)/floorplan_plan.tcl
# The layout that is signed off and handed over: the routed layout with its M8 straps
export FINAL_STAGE = 7_grid
include tools/tools.mk
include model/cases.mk

PLATFORM_LEFS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# Stages by content
# Every stage's rule takes FORCE, which makes its recipe always start. The recipe redoes the
# stage only when the content of an input differs from the record of its last run or an
# output is missing, and never for dates alone. The record is written last, as
# TARGET.inputs, and names the target and any further outputs that later rules read.
STAGE_INPUTS = $(filter-out FORCE,$^)
LAYOUT_INPUTS = flow/libraries.tcl flow/layout_sdc.tcl flow/stage_report.tcl flow/timing_report.tcl $(FUNC_SDC) \
    constraints/frangipani_pmu.sdc $(FLOW_SETTINGS)
unchanged = python3 flow/stage_inputs.py unchanged --build $(BUILD_DIR) $(1).inputs $(2)
record = python3 flow/stage_inputs.py record --build $(BUILD_DIR) $(addprefix --output ,$(1) $(3)) $(1).inputs $(2)

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place cts grt route eco finish grid gds picture equivalence equivalence-routed early check-floorplan ci-flow \
    signoff own-checks check-power-sources eco function ci handoff check-handoff

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) constraints/frangipani_pmu.sdc FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    mkdir -p $(SYNTH_DIR); \
	    $(run_synthesis); \
	    python3 flow/cell_report.py $@ > $(SYNTH_DIR)/cell_report.txt || (cat $(SYNTH_DIR)/cell_report.txt; false); \
	    cat $(SYNTH_DIR)/cell_report.txt; \
	    $(call record,$@,$(STAGE_INPUTS)); }

# Synthesis's area report by module, for a floorplan that sizes its regions by unit
$(SYNTH_DIR)/units/cell_usage.rpt: $(RTL_FILES) tools/synth_units.tcl $(FUNC_SDC) constraints/frangipani_pmu.sdc FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    mkdir -p $(SYNTH_DIR)/units; \
	    $(call run_unit_synthesis,$(SYNTH_DIR)/units); \
	    $(call record,$@,$(STAGE_INPUTS)); }

# ECO revision RTL
# The patches go onto a fresh copy of rtl/ without fuzz. A hunk that fails or lands at an
# offset stops the build, because the ECO must start from the base that was routed.
ECO_DIR = $(BUILD_DIR)/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-rtl
eco-rtl:
	test -n "$(ECO_PATCHES)" || (echo "no patches in eco/"; false)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	for patch in $(ECO_PATCHES); do \
	    (cd $(ECO_DIR) && patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch \
	        < $(CURDIR)/$$patch) > $(ECO_DIR)/patch.log 2>&1; status=$$?; cat $(ECO_DIR)/patch.log; \
	    test $$status -eq 0 || exit 1; \
	    ! grep -q offset $(ECO_DIR)/patch.log || exit 1; \
	done

# Floorplan
floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(FLOORPLAN_PLAN): $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPT) $(FLOORPLAN_UNITS) $(FLOW_SETTINGS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    mkdir -p $(LAYOUT_DIR); \
	    python3 $(firstword $(FLOORPLAN_SCRIPT)) --netlist $(SYNTH_NETLIST) --settings $(FLOW_SETTINGS) \
	        --lef $(PLATFORM_LEFS) --output $@ $(FLOORPLAN_ARGS); \
	    $(call record,$@,$(STAGE_INPUTS)); }

$(RESULTS_DIR)/2_floorplan.odb: $(FLOORPLAN_PLAN) flow/floorplan.tcl flow/libraries.tcl flow/pdn.tcl flow/scan_swap.tcl \
    $(FLOORPLAN_CHECK_INPUTS) $(LAYOUT_INPUTS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    mkdir -p $(REPORTS_DIR); \
	    $(call run_layout,flow/floorplan.tcl,2_floorplan); \
	    $(FLOORPLAN_CHECK); \
	    $(call record,$@,$(STAGE_INPUTS)); }

# Placement
place: $(RESULTS_DIR)/3_place.odb

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb flow/place.tcl flow/cone_gather.tcl flow/spare_cells.tcl flow/scan_stitch.tcl $(LAYOUT_INPUTS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    $(call run_layout,flow/place.tcl,3_place); \
	    python3 flow/cell_report.py $(RESULTS_DIR)/3_place.v > $(REPORTS_DIR)/3_place_cells.txt \
	        || (cat $(REPORTS_DIR)/3_place_cells.txt; false); \
	    head -3 $(REPORTS_DIR)/3_place_timing.rpt; \
	    $(call record,$@,$(STAGE_INPUTS),$(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v); }

# Clock trees and timing repair
cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb flow/cts.tcl flow/port_buffers.tcl flow/sram_hold.tcl flow/sram_clocks.tcl flow/layout_sdc.tcl \
    flow/stage_report.tcl $(LAYOUT_INPUTS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    $(call run_layout,flow/cts.tcl,4_cts); \
	    head -3 $(REPORTS_DIR)/4_cts_timing.rpt; \
	    $(call record,$@,$(STAGE_INPUTS),$(RESULTS_DIR)/4_cts.def); }

# Global route with repair, then detailed route
grt: $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_2_route.odb

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/4_cts.odb flow/global_route.tcl $(LAYOUT_INPUTS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    $(call run_layout,flow/global_route.tcl,5_1_grt); \
	    head -3 $(REPORTS_DIR)/5_1_grt_timing.rpt; \
	    $(call record,$@,$(STAGE_INPUTS)); }

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_1_grt.odb flow/route.tcl $(LAYOUT_INPUTS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    $(call run_layout,flow/route.tcl,5_2_route); \
	    $(call record,$@,$(STAGE_INPUTS)); }

# Repair on the routed design
eco: $(RESULTS_DIR)/5_3_eco.odb

$(RESULTS_DIR)/5_3_eco.odb: $(RESULTS_DIR)/5_2_route.odb flow/eco.tcl flow/vt_recovery.tcl $(LAYOUT_INPUTS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    $(call run_layout,flow/eco.tcl,5_3_eco); \
	    head -3 $(REPORTS_DIR)/5_3_eco_timing.rpt; \
	    $(call record,$@,$(STAGE_INPUTS)); }

# Fill and final views
finish: $(RESULTS_DIR)/6_final.odb
grid: $(RESULTS_DIR)/$(FINAL_STAGE).odb
gds: $(RESULTS_DIR)/$(FINAL_STAGE).gds
picture: doc/layout.png doc/layout_clock.png doc/layout_grid.png

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_3_eco.odb flow/finish.tcl $(LAYOUT_INPUTS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    $(call run_layout,flow/finish.tcl,6_final); \
	    grep 'router violations' $(LAYOUT_DIR)/6_final.log; \
	    head -3 $(REPORTS_DIR)/6_final_timing.rpt; \
	    $(call record,$@,$(STAGE_INPUTS),$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v); }

# The SRAMs have no layout in the kit, so they stay empty cells, which sign-off reads as
# black boxes with their LEF pins.
GDS_VIEWS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_LEFS) \
    --cells $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) --allow-empty fakeram

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb flow/def2gds.py $(FLOW_SETTINGS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    python3 flow/def2gds.py --def $(RESULTS_DIR)/6_final.def $(GDS_VIEWS) --output $@; \
	    $(call record,$@,$(STAGE_INPUTS)); }

# M8 straps
# A metal-only change of a routed layout: flow/grid_repair.tcl adds M8 straps and their cuts
# to M9 and nothing else, and flow/m8_regions.py counts the M8 of each region from the DEF.
# It runs on the routed layouts of both 850 MHz revisions alike.
M8_REGIONS = python3 flow/m8_regions.py --lef $(PLATFORM_LEFS)

define grid_repair
GRID_REPAIR_INPUT=$(1)/6_final GRID_REPAIR_OUTPUT=$(1)/7_grid $(call run_layout,flow/grid_repair.tcl,7_grid,$(1)); \
grep -E '^(grid|cut to|SRAMs|rails|all) ' $(1)/7_grid.log; \
grep -v '^//' $(1)/6_final.v > $(1)/reports/6_final_netlist.v; \
grep -v '^//' $(1)/7_grid.v | cmp $(1)/reports/6_final_netlist.v -; \
$(M8_REGIONS) --def $(1)/7_grid.def > $(1)/reports/7_grid_m8.txt; \
cat $(1)/reports/7_grid_m8.txt
endef

$(RESULTS_DIR)/7_grid.odb: $(RESULTS_DIR)/6_final.odb flow/grid_repair.tcl flow/m8_regions.py flow/grid.mk $(FLOW_SETTINGS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    $(call grid_repair,$(RESULTS_DIR)); \
	    $(call record,$@,$(STAGE_INPUTS),$(RESULTS_DIR)/7_grid.def $(RESULTS_DIR)/7_grid.v); }

$(RESULTS_DIR)/7_grid.gds: $(RESULTS_DIR)/7_grid.odb flow/def2gds.py $(FLOW_SETTINGS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    python3 flow/def2gds.py --def $(RESULTS_DIR)/7_grid.def $(GDS_VIEWS) --output $@; \
	    $(call record,$@,$(STAGE_INPUTS)); }

# Placed cells and SRAMs by unit. Gates that synthesis named by number take the unit of most
# of their neighbours on small nets, and are drawn lighter.
doc/layout.png: $(RESULTS_DIR)/$(FINAL_STAGE).odb flow/unit_picture.py
	python3 flow/unit_picture.py --def $(RESULTS_DIR)/$(FINAL_STAGE).def --lef $(PLATFORM_LEFS) --follow-nets \
	    --title "frangipani_pmu base revision, placed cells by unit" --output $@ > $(LAYOUT_DIR)/unit_picture.log
	cat $(LAYOUT_DIR)/unit_picture.log
	test -s $@

# Clock wires
doc/layout_clock.png: $(RESULTS_DIR)/$(FINAL_STAGE).odb flow/picture.tcl
	PICTURE_DEF=$(RESULTS_DIR)/$(FINAL_STAGE).def PICTURE_FILE=$@ PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -5 $(LAYOUT_DIR)/picture.log; false)
	test -s $@

# M8 of the supply nets
doc/layout_grid.png: $(RESULTS_DIR)/$(FINAL_STAGE).odb flow/grid_picture.tcl
	PICTURE_DEF=$(RESULTS_DIR)/$(FINAL_STAGE).def PICTURE_FILE=$@ PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/grid_picture.tcl > $(LAYOUT_DIR)/grid_picture.log 2>&1 || (tail -5 $(LAYOUT_DIR)/grid_picture.log; false)
	test -s $@

# ECO revision layout
# The ECO RTL is synthesized whole, as the reference of the equivalence check and of
# sign-off, and the patch module alone. flow/eco_patch.py finds the patch's inputs in the
# routed base netlist and proves the patched netlist against the whole one by random
# simulation, and flow/functional_eco.tcl edits, places and routes the base database.
# Neither rebuilds the base. A base layout from before the stages kept records of their
# inputs would be redone from synthesis, so give make -o with its 6_final.odb there.
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_PATCH = pmu_event_critical_patch
ECO_PATCH_NETLIST = $(ECO_DIR)/patch/$(ECO_PATCH).v
ECO_LAYOUT_DIR = $(ECO_DIR)/layout

.PHONY: eco-synth eco-layout eco-gds eco-equivalence
eco-synth: $(ECO_SYNTH_NETLIST)
eco-layout: $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).odb
eco-gds: $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).gds

# The record goes on a line of its own, because make runs a line that calls make even under
# -n, and a dry run must not record the patches as applied.
$(ECO_DIR)/patch.log: $(RTL_FILES) $(ECO_PATCHES) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || $(MAKE) eco-rtl || (rm -f $@; false)
	$(call unchanged,$@,$(STAGE_INPUTS)) > /dev/null || $(call record,$@,$(STAGE_INPUTS),$(ECO_RTL_FILES))

# The patched sources are inputs of the ECO synthesis, because an RTL change that the
# patches take without complaint leaves patch.log as it was.
$(filter $(ECO_DIR)/%,$(ECO_RTL_FILES)): $(ECO_DIR)/patch.log ;

$(ECO_SYNTH_NETLIST): private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/patch.log $(ECO_RTL_FILES) tools/synth.tcl constraints/func.sdc \
    constraints/frangipani_pmu.sdc FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    mkdir -p $(SYNTH_DIR); \
	    $(run_synthesis); \
	    python3 flow/cell_report.py $@ > $(SYNTH_DIR)/cell_report.txt || (cat $(SYNTH_DIR)/cell_report.txt; false); \
	    $(call record,$@,$(STAGE_INPUTS)); }

$(ECO_PATCH_NETLIST): eco/$(ECO_PATCH).sv eco/$(ECO_PATCH).sdc $(FLOW_SETTINGS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    mkdir -p $(dir $@); \
	    $(call run_module_synthesis,$(ECO_PATCH),$@,eco/$(ECO_PATCH).sdc,eco/$(ECO_PATCH).sv); \
	    grep -h 'cells$$' $(basename $@).cells; \
	    $(call record,$@,$(STAGE_INPUTS)); }

$(ECO_LAYOUT_DIR)/eco_patch.tcl: $(RESULTS_DIR)/6_final.odb $(ECO_PATCH_NETLIST) $(ECO_SYNTH_NETLIST) flow/eco_patch.py \
    $(FLOW_SETTINGS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    mkdir -p $(ECO_LAYOUT_DIR)/reports; \
	    python3 flow/eco_patch.py --netlist $(RESULTS_DIR)/6_final.v --patch $(ECO_PATCH_NETLIST) \
	        --reference $(ECO_SYNTH_NETLIST) --liberty $(ASAP7_SLOW_LIBS) --tcl $@ --report $(ECO_LAYOUT_DIR)/eco_patch.rpt; \
	    $(call record,$@,$(STAGE_INPUTS)); }

# The flow's cone margin is for the base's repair only, so the ECO's repair and reports time
# the true constraints, and its buffers do not count against the ECO's cells for a margin.
$(ECO_LAYOUT_DIR)/6_final.odb: $(RESULTS_DIR)/6_final.odb $(ECO_LAYOUT_DIR)/eco_patch.tcl flow/functional_eco.tcl \
    flow/layout_sdc.tcl flow/stage_report.tcl $(LAYOUT_INPUTS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    CONE_REGISTERS= ECO_BASE_DB=$(RESULTS_DIR)/6_final.odb ECO_PATCH_TCL=$(ECO_LAYOUT_DIR)/eco_patch.tcl RESULTS_DIR=$(ECO_LAYOUT_DIR) \
	        REPORTS_DIR=$(ECO_LAYOUT_DIR)/reports $(call run_layout,flow/functional_eco.tcl,6_final,$(ECO_LAYOUT_DIR)); \
	    grep -E '^(eco cells|fill cells|router violations)' $(ECO_LAYOUT_DIR)/6_final.log; \
	    head -3 $(ECO_LAYOUT_DIR)/reports/6_final_timing.rpt; \
	    $(call record,$@,$(STAGE_INPUTS),$(ECO_LAYOUT_DIR)/6_final.def $(ECO_LAYOUT_DIR)/6_final.v); }

$(ECO_LAYOUT_DIR)/6_final.gds: $(ECO_LAYOUT_DIR)/6_final.odb flow/def2gds.py $(FLOW_SETTINGS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    python3 flow/def2gds.py --def $(ECO_LAYOUT_DIR)/6_final.def $(GDS_VIEWS) --output $@; \
	    $(call record,$@,$(STAGE_INPUTS)); }

# The same M8 straps on the ECO revision's own routed layout. The ECO is not redone on the
# repaired base, because its patch would then be sized and routed again.
$(ECO_LAYOUT_DIR)/7_grid.odb: $(ECO_LAYOUT_DIR)/6_final.odb flow/grid_repair.tcl flow/m8_regions.py flow/grid.mk $(FLOW_SETTINGS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    $(call grid_repair,$(ECO_LAYOUT_DIR)); \
	    $(call record,$@,$(STAGE_INPUTS),$(ECO_LAYOUT_DIR)/7_grid.def $(ECO_LAYOUT_DIR)/7_grid.v); }

$(ECO_LAYOUT_DIR)/7_grid.gds: $(ECO_LAYOUT_DIR)/7_grid.odb flow/def2gds.py $(FLOW_SETTINGS) FORCE
	$(call unchanged,$@,$(STAGE_INPUTS)) || { set -e; \
	    python3 flow/def2gds.py --def $(ECO_LAYOUT_DIR)/7_grid.def $(GDS_VIEWS) --output $@; \
	    $(call record,$@,$(STAGE_INPUTS)); }

# Picture of the ECO revision's layout by unit
.PHONY: eco-picture
eco-picture: doc/layout_eco.png

doc/layout_eco.png: $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).odb flow/unit_picture.py
	python3 flow/unit_picture.py --def $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).def --lef $(PLATFORM_LEFS) --follow-nets \
	    --title "frangipani_pmu ECO revision, placed cells by unit" --output $@ > $(ECO_LAYOUT_DIR)/unit_picture.log
	cat $(ECO_LAYOUT_DIR)/unit_picture.log
	test -s $@

# Sign-off of the ECO revision against its own configuration, with the routed ECO netlist
# proved equal to the ECO RTL first
.PHONY: eco-signoff
eco-signoff: $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).gds eco-equivalence unpack-cases
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# The ECO revision's grid repair against its own routed layout before it: the metal-only
# proof that the base level's sign-off gives in its [frozen] table
.PHONY: eco-metal-frozen
eco-metal-frozen: $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).gds
	signoff run signoff/$(DESIGN)_eco_metal.toml --only frozen -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$(DESIGN)_eco_metal

# The routed ECO netlist against the ECO RTL
eco-equivalence: private EQ_NETLIST = $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).v
eco-equivalence: private EQ_DIR = $(shell readlink -f $(BUILD_DIR))/eco/equivalence
eco-equivalence: private SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equivalence: private RTL_FILES := $(ECO_RTL_FILES)
eco-equivalence: $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).odb $(ECO_SYNTH_NETLIST)
	$(run_equivalence)

# Hand-off views for the top
# Each mode's SDC goes out with the clocks' reference pins resolved on the routed layout, so
# that it sources nothing. The timing views are written from the functional mode without
# set_driving_cell, because the top drives the inputs with its own cells and a driver in the
# model would be counted twice.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_MODES = func shift
HANDOFF_LIBERTY = $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_FILES = $(foreach suffix,.gds .v .lef .pins $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef), \
    $(HANDOFF_DIR)/$(DESIGN)$(suffix)) $(HANDOFF_SDC)

# Views of one routed layout: its results folder, the hand-off folder and the folder of
# the logs
define write_handoff
rm -rf $(2) $(3)/handoff_sdc
mkdir -p $(2) $(3)/handoff_sdc
cp $(1)/$(FINAL_STAGE).gds $(2)/$(DESIGN).gds
RESULTS_DIR=$(1) HANDOFF_DIR=$(2) $(call run_layout,flow/handoff_views.tcl,handoff_views,$(3))
for mode in $(HANDOFF_MODES); do \
    RESULTS_DIR=$(1) HANDOFF_DIR=$(2) HANDOFF_MODE=$$mode \
    $(call run_layout,flow/handoff_sdc.tcl,handoff_sdc_$$mode,$(3)) || exit 1; \
done
grep -h '^reference of' $(foreach mode,$(HANDOFF_MODES),$(3)/handoff_sdc_$(mode).log)
sed '/^ *set_driving_cell /d' $(2)/func.sdc > $(3)/handoff_sdc/func.sdc
for corner in $(CORNERS); do \
    RESULTS_DIR=$(1) HANDOFF_DIR=$(2) HANDOFF_SDC=$(3)/handoff_sdc/func.sdc HANDOFF_CORNER=$$corner \
    $(call run_layout,flow/handoff_timing.tcl,handoff_$$corner,$(3)) || exit 1; \
done
python3 flow/pin_file.py --def $(1)/$(FINAL_STAGE).def --output $(2)/$(DESIGN).pins
$(MAKE) check-handoff HANDOFF_DIR=$(2) RESULTS_DIR=$(1) HANDOFF_LOGS=$(3)
endef

handoff: $(RESULTS_DIR)/$(FINAL_STAGE).odb $(RESULTS_DIR)/$(FINAL_STAGE).gds
	$(call write_handoff,$(RESULTS_DIR),$(HANDOFF_DIR),$(LAYOUT_DIR))

# The ECO revision's views, from its own routed layout
.PHONY: eco-handoff
eco-handoff: $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).odb $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).gds
	$(call write_handoff,$(ECO_LAYOUT_DIR),$(ECO_DIR)/handoff,$(ECO_LAYOUT_DIR))

# The views against the RTL top and each other, and each hand-off SDC against the project's
# constraints of its mode. The spoiled copies must fail: a LEF without ev_ready, a slow
# Liberty without its clocks, an SDC that sources a file, and a func.sdc whose clk budgets
# count from the pin.
HANDOFF_LOGS ?= $(LAYOUT_DIR)
HANDOFF_SPOILED = $(HANDOFF_LOGS)/handoff_spoiled
HANDOFF_VIEWS_CHECK = python3 tests/checks/handoff_views.py --design $(DESIGN) --rtl rtl/$(DESIGN).sv \
    --package rtl/pmu_pkg.sv --def $(RESULTS_DIR)/$(FINAL_STAGE).def --netlist $(HANDOFF_DIR)/$(DESIGN).v \
    --pins $(HANDOFF_DIR)/$(DESIGN).pins

define check_handoff_sdc
RESULTS_DIR=$(RESULTS_DIR) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_MODE=$(1) CHECK_SDC=$(2) \
    $(call run_layout,tests/checks/handoff_sdc.tcl,$(3),$(HANDOFF_LOGS)); status=$$?; \
    grep -h '^CHECK' $(HANDOFF_LOGS)/$(3).log; exit $$status
endef

check-handoff:
	@status=0; for file in $(HANDOFF_FILES); do \
	    test -s $$file || { echo "$$file is missing or empty"; status=1; }; done; exit $$status
	$(HANDOFF_VIEWS_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN).lef --liberty $(HANDOFF_LIBERTY) --sdc $(HANDOFF_SDC)
	rm -rf $(HANDOFF_SPOILED)
	mkdir -p $(HANDOFF_SPOILED)
	sed '/^  PIN ev_ready$$/,/^  END ev_ready$$/d' $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_SPOILED)/no_pin.lef
	! $(HANDOFF_VIEWS_CHECK) --lef $(HANDOFF_SPOILED)/no_pin.lef --liberty $(HANDOFF_LIBERTY) --sdc $(HANDOFF_SDC)
	sed '/^ *clock : true;/d' $(HANDOFF_DIR)/$(DESIGN)_slow.lib > $(HANDOFF_SPOILED)/no_clock.lib
	! $(HANDOFF_VIEWS_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN).lef --liberty $(HANDOFF_SPOILED)/no_clock.lib \
	    --sdc $(HANDOFF_SDC)
	sed '1a source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/func.sdc > $(HANDOFF_SPOILED)/func_sourcing.sdc
	! $(HANDOFF_VIEWS_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN).lef --liberty $(HANDOFF_LIBERTY) \
	    --sdc $(HANDOFF_SPOILED)/func_sourcing.sdc
	for mode in $(HANDOFF_MODES); do \
	    ( $(call check_handoff_sdc,$$mode,$(HANDOFF_DIR)/$$mode.sdc,handoff_check_sdc_$$mode) ) || exit 1; \
	done
	sed '/^set clk_outside /s/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_DIR)/func.sdc \
	    > $(HANDOFF_SPOILED)/func_from_pin.sdc
	! ( $(call check_handoff_sdc,func,$(HANDOFF_SPOILED)/func_from_pin.sdc,handoff_check_sdc_spoiled) )
	grep -q '^CHECK handoff_sdc FAIL' $(HANDOFF_LOGS)/handoff_check_sdc_spoiled.log

# Interface timing in the integration notes, from the timing views of both revisions
.PHONY: interface-timing
interface-timing:
	python3 flow/interface_timing.py --design $(DESIGN) --base $(HANDOFF_DIR) --eco $(ECO_DIR)/handoff \
	    --document doc/integration.rst

# The speed grade's table, from its own hand-off views
.PHONY: speed-grade-interface-timing
speed-grade-interface-timing:
	python3 flow/interface_timing.py --design $(DESIGN) --speed-grade $(SPEED_GRADE_BUILD)/handoff \
	    --document doc/integration.rst

# Checks
# The second run must fail: one bank SRAM is turned from MY to R0 in a copy of the DEF. A level
# with a capped die is also held to its floorplan plan, and two more copies must fail: one with
# the die widened past the cap, one with the first histogram SRAM moved 0.54 um west.
CHECK_PLAN = $(if $(DIE_AREA_MAX)$(PLACED_BY_PLAN),--plan $(FLOORPLAN_PLAN))
TURNED_MACRO ?= fakeram_256x64

check-floorplan: $(RESULTS_DIR)/3_place.odb
	python3 flow/check_floorplan.py --def $(RESULTS_DIR)/3_place.def --settings $(FLOW_SETTINGS) \
	    --lef $(PLATFORM_LEFS) $(CHECK_PLAN)
	sed '0,/\($(TURNED_MACRO) + FIXED ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/' $(RESULTS_DIR)/3_place.def \
	    > $(LAYOUT_DIR)/3_place_turned_macro.def
	! python3 flow/check_floorplan.py --def $(LAYOUT_DIR)/3_place_turned_macro.def --settings $(FLOW_SETTINGS) \
	    --lef $(PLATFORM_LEFS) $(CHECK_PLAN)
ifneq ($(DIE_AREA_MAX),)
	awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {$$7 = int($(DIE_AREA_MAX) * units * units / $$8) + units} 1' \
	    $(RESULTS_DIR)/3_place.def > $(LAYOUT_DIR)/3_place_wide_die.def
	! python3 flow/check_floorplan.py --def $(LAYOUT_DIR)/3_place_wide_die.def --settings $(FLOW_SETTINGS) \
	    --lef $(PLATFORM_LEFS) $(CHECK_PLAN)
	awk '/^UNITS DISTANCE MICRONS/ {units = $$4} !moved && $$3 == "fakeram7_256x32" && $$6 == "(" \
	    {$$7 -= 0.54 * units; $$0 = "    " $$0; moved = 1} 1' $(RESULTS_DIR)/3_place.def > $(LAYOUT_DIR)/3_place_moved_histogram.def
	! python3 flow/check_floorplan.py --def $(LAYOUT_DIR)/3_place_moved_histogram.def --settings $(FLOW_SETTINGS) \
	    --lef $(PLATFORM_LEFS) $(CHECK_PLAN)
endif

# The bump landing at the floorplan stage. The spoiled copy has the first histogram SRAM moved
# 2.16 um east, so that its straps no longer keep every offset of the range fed, or what a level
# gives in FEED_SPOIL.
FEED_SPOIL ?= awk '!moved && / fakeram7_256x32 \+ FIXED \( / { $$7 += 2160; moved = 1 } { print }'
.PHONY: check-feed-points
check-feed-points: $(RESULTS_DIR)/2_floorplan.odb
	$(FEED_CHECK) $(RESULTS_DIR)/2_floorplan.def
	$(FEED_SPOIL) $(RESULTS_DIR)/2_floorplan.def > $(LAYOUT_DIR)/2_floorplan_spoiled_grid.def
	! $(FEED_CHECK) $(LAYOUT_DIR)/2_floorplan_spoiled_grid.def

early: $(RESULTS_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def

equivalence: EQ_NETLIST = $(RESULTS_DIR)/3_place.v
equivalence: $(RESULTS_DIR)/3_place.odb
	$(run_equivalence)

# The routed netlist in functional mode
equivalence-routed: EQ_NETLIST = $(RESULTS_DIR)/$(FINAL_STAGE).v
equivalence-routed: EQ_DIR = $(shell readlink -f $(BUILD_DIR))/equivalence_routed
equivalence-routed: $(RESULTS_DIR)/$(FINAL_STAGE).odb
	$(run_equivalence)

ci-flow: synth floorplan place check-floorplan early equivalence

# At every landing: the ECO revision's and the speed grade's constraints and taps on their
# placed bases
.PHONY: eco-early-placed speed-grade-early-placed
eco-early-placed:
	$(MAKE) --no-print-directory place eco-rtl
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def

speed-grade-early-placed:
	$(MAKE) --no-print-directory speed-grade-place
	signoff run signoff/$(DESIGN)_1ghz.toml -D build=$(SPEED_GRADE_BUILD) --early $(SPEED_GRADE_BUILD)/layout/3_place.def

# Function checks of the sign-off command: the bench on the RTL, coverage and mutants
# The simulator's single runs read the plain stimuli too
sim: unpack-cases

function: unpack-cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	    --out $(BUILD_DIR)/signoff/function

# The record of a stage's inputs, on small files of its own; a broken copy of the script
# must fail the same test.
.PHONY: check-stage-inputs
check-stage-inputs:
	bash tests/checks/stage_inputs_test.sh
	mkdir -p $(BUILD_DIR)/checks
	sed 's/^        return 1$$/        return 0/' flow/stage_inputs.py > $(BUILD_DIR)/checks/stage_inputs_broken.py
	! bash tests/checks/stage_inputs_test.sh $(BUILD_DIR)/checks/stage_inputs_broken.py

# Checks of every landing
ci:
	bash tests/ci.sh

# Sign-off of the routed design
# The project's own checks hang on the target own-checks in tests/checks/checks.mk. Sign-off
# fails without that file, so that no check passes by being absent.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS_MK = tests/checks/checks.mk
-include $(OWN_CHECKS_MK)

# A level's supply settings that no layout stage reads, such as a stated bump origin
POWER_SETTINGS = $(wildcard flow/$(LEVEL)_power.mk)

check-power-sources: $(RESULTS_DIR)/$(FINAL_STAGE).odb flow/power_sources.py
	python3 flow/power_sources.py --def $(RESULTS_DIR)/$(FINAL_STAGE).def --settings $(FLOW_SETTINGS) $(POWER_SETTINGS) \
	    --lef $(PLATFORM_LEFS) --check $(SIGNOFF_CONFIG)

# Static drop with the bump columns at other x origins, from the full sign-offs of both revisions
BUMP_ORIGINS ?= 10.368 12.690 17.442 19.818

.PHONY: bump-range
bump-range: flow/bump_range.py flow/power_sources.py
	status=0; for design in $(DESIGN) $(DESIGN)_eco; do for origin in $(BUMP_ORIGINS); do \
	    python3 flow/bump_range.py --ir $(BUILD_DIR)/signoff/$$design/ir --origin $$origin \
	        --work $(BUILD_DIR)/bump_range/$$design/$$origin --def $(BUILD_DIR)/signoff/$$design/layout/final.def \
	        --settings $(FLOW_SETTINGS) --lef $(PLATFORM_LEFS) --limits signoff/$$design.limits.toml || status=1; \
	done; done; exit $$status

signoff: $(RESULTS_DIR)/$(FINAL_STAGE).gds check-power-sources unpack-cases
	status=0; signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	    || status=$$?; \
	    if test -f $(OWN_CHECKS_MK); then $(MAKE) own-checks || status=1; \
	    else echo "no own checks: $(OWN_CHECKS_MK) is missing"; status=1; fi; \
	    $(MAKE) equivalence-routed || status=1; \
	    $(if $(LEVEL),,$(MAKE) eco-signoff || status=1; $(MAKE) eco-own-checks || status=1;) exit $$status

# Worst paths and loops with sign-off's parasitics
# Both read the sign-off output of a layout, so make signoff must have run on it first.
SIGNOFF_OUT = $(BUILD_DIR)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
ECO_SIGNOFF_OUT = $(BUILD_DIR)/signoff/$(basename $(notdir $(ECO_SIGNOFF_CONFIG)))
PATHS_DIR ?= $(REPORTS_DIR)
ECO_PATHS_DIR ?= $(ECO_LAYOUT_DIR)/reports
TIMING_SESSION = openroad -no_splash -no_init -threads $(NUM_CORES) -exit

.PHONY: paths eco-paths loops eco-loops

# Setup at SS, then hold at FF: layout folder, sign-off output, output folder
define write_paths
mkdir -p $(3)
for corner in SS FF; do \
    TIMING_CORNER=$$corner TIMING_LAYOUT=$(1)/$(FINAL_STAGE).def TIMING_PARASITICS=$(2)/parasitics/$$corner.spef TIMING_TREE=1 \
    TIMING_SDC=$(FUNC_SDC) \
    SIGNOFF_OUT=$(2) PATHS_FILE=$(3)/worst_paths.txt $(TIMING_SESSION) flow/worst_paths.tcl > $(3)/worst_paths_$$corner.log 2>&1 \
    || { grep Error $(3)/worst_paths_$$corner.log; exit 1; }; \
done
cat $(3)/worst_paths.txt
endef

paths:
	$(call write_paths,$(LAYOUT_DIR),$(SIGNOFF_OUT),$(PATHS_DIR))

eco-paths:
	$(call write_paths,$(ECO_LAYOUT_DIR),$(ECO_SIGNOFF_OUT),$(ECO_PATHS_DIR))

# One stage's loops at SS: stage, layout, parasitics, clock tree built, sign-off output, output folder
define time_loops
LOOPS_STAGE=$(1) TIMING_LAYOUT=$(2) TIMING_PARASITICS=$(3) TIMING_TREE=$(4) TIMING_CORNER=SS SIGNOFF_OUT=$(5) TIMING_SDC=$(FUNC_SDC) \
    LOOPS_FILE=$(6)/loop_paths.txt $(TIMING_SESSION) flow/loop_paths.tcl > $(6)/loop_paths_$(1).log 2>&1 \
    || { grep Error $(6)/loop_paths_$(1).log; false; }
endef

# Use of the routing layers over the SRAMs, from the global route's guides
.PHONY: tier-layers
tier-layers:
	$(call run_layout,flow/tier_layer_use.tcl,tier_layer_use)
	cat $(REPORTS_DIR)/5_1_tier_layers.txt

# The global route stage exists only as the router's database, so the router times it.
loops:
	mkdir -p $(PATHS_DIR)
	rm -f $(PATHS_DIR)/loop_paths.txt
	$(call time_loops,3_place,$(RESULTS_DIR)/3_place.def,placement,0,$(SIGNOFF_OUT),$(PATHS_DIR))
	$(call time_loops,4_cts,$(RESULTS_DIR)/4_cts.def,placement,1,$(SIGNOFF_OUT),$(PATHS_DIR))
	LOOPS_STAGE=5_1_grt TIMING_LAYOUT=$(RESULTS_DIR)/5_1_grt.odb TIMING_PARASITICS=global_routing TIMING_TREE=1 \
	    TIMING_CORNER=SS SIGNOFF_OUT=$(SIGNOFF_OUT) TIMING_SDC=$(FUNC_SDC) LOOPS_FILE=$(PATHS_DIR)/loop_paths.txt \
	    $(call run_layout,flow/loop_paths.tcl,loop_paths_5_1_grt,$(PATHS_DIR))
	$(call time_loops,$(FINAL_STAGE),$(RESULTS_DIR)/$(FINAL_STAGE).def,$(SIGNOFF_OUT)/parasitics/SS.spef,1,$(SIGNOFF_OUT),$(PATHS_DIR))
	cat $(PATHS_DIR)/loop_paths.txt

# The loops of a floorplan candidate, at placement, after the tree and at global route, before
# any sign-off
.PHONY: candidate-loops
candidate-loops:
	mkdir -p $(PATHS_DIR)
	rm -f $(PATHS_DIR)/loop_paths.txt
	$(call time_loops,3_place,$(RESULTS_DIR)/3_place.def,placement,0,$(SIGNOFF_OUT),$(PATHS_DIR))
	$(call time_loops,4_cts,$(RESULTS_DIR)/4_cts.def,placement,1,$(SIGNOFF_OUT),$(PATHS_DIR))
	LOOPS_STAGE=5_1_grt TIMING_LAYOUT=$(RESULTS_DIR)/5_1_grt.odb TIMING_PARASITICS=global_routing TIMING_TREE=1 \
	    TIMING_CORNER=SS SIGNOFF_OUT=$(SIGNOFF_OUT) TIMING_SDC=$(FUNC_SDC) LOOPS_FILE=$(PATHS_DIR)/loop_paths.txt \
	    $(call run_layout,flow/loop_paths.tcl,loop_paths_5_1_grt,$(PATHS_DIR))
	cat $(PATHS_DIR)/loop_paths.txt

eco-loops:
	mkdir -p $(ECO_PATHS_DIR)
	rm -f $(ECO_PATHS_DIR)/loop_paths.txt
	$(call time_loops,$(FINAL_STAGE),$(ECO_LAYOUT_DIR)/$(FINAL_STAGE).def,$(ECO_SIGNOFF_OUT)/parasitics/SS.spef,1,$(ECO_SIGNOFF_OUT),$(ECO_PATHS_DIR))
	cat $(ECO_PATHS_DIR)/loop_paths.txt

# Further draws of sign-off's sampled DRC windows on both revisions, one after another, and
# the windows that all draws of a revision covered, its full sign-off's own draw included
DRC_BASE_SEEDS ?= 13 17 19
DRC_ECO_SEEDS ?= 13 17 19
DRC_DRAW = signoff run signoff/$(1).toml --only drc --seed $(2) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/drc_$(3)_seed$(2)

.PHONY: drc-draws drc-windows
drc-draws:
	status=0; $(foreach seed,$(DRC_BASE_SEEDS),$(call DRC_DRAW,$(DESIGN),$(seed),base) > /dev/null || status=1;) \
	    $(foreach seed,$(DRC_ECO_SEEDS),$(call DRC_DRAW,$(DESIGN)_eco,$(seed),eco) > /dev/null || status=1;) exit $$status

drc-windows:
	python3 flow/drc_windows.py --runs default=$(BUILD_DIR)/signoff/$(DESIGN) \
	    $(foreach seed,$(DRC_BASE_SEEDS),seed$(seed)=$(BUILD_DIR)/signoff/drc_base_seed$(seed))
	python3 flow/drc_windows.py --runs default=$(BUILD_DIR)/signoff/$(DESIGN)_eco \
	    $(foreach seed,$(DRC_ECO_SEEDS),seed$(seed)=$(BUILD_DIR)/signoff/drc_eco_seed$(seed))

# Release
# From a clean clone with an empty build folder: every level's layout and sign-off run with the
# release bars, the own checks, the equivalence checks, the hand-off views and the path
# excerpts. tests/release.sh writes the record runs/release-$(RELEASE).rst.
RELEASE ?= 1.7

.PHONY: release
release:
	RELEASE=$(RELEASE) BUILD_DIR=$(BUILD_DIR) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash tests/release.sh

# Every setup endpoint under SLACK_MAX at one stage: stage, layout, parasitics, clock tree
# built, SDC, output file
define endpoint_paths
TIMING_CORNER=SS TIMING_LAYOUT=$(2) TIMING_PARASITICS=$(3) TIMING_TREE=$(4) TIMING_SDC=$(5) SIGNOFF_OUT=$(SIGNOFF_OUT) \
    SLACK_MAX=$(SLACK_MAX) ENDPOINTS_FILE=$(6) $(TIMING_SESSION) flow/endpoint_paths.tcl > $(basename $(6)).log 2>&1 \
    || { grep Error $(basename $(6)).log; false; }
endef

# Triage of the speed grade
# The base revision's routed layout with its sign-off parasitics, and its clock tree stage,
# timed with the speed grade's constraints. Run make signoff first.
TRIAGE_DIR = $(BUILD_DIR)/triage
SLACK_MAX ?= 200

.PHONY: speed-grade-triage
speed-grade-triage:
	mkdir -p $(TRIAGE_DIR)
	$(call endpoint_paths,6_final,$(RESULTS_DIR)/6_final.def,$(SIGNOFF_OUT)/parasitics/SS.spef,1,constraints/func_1ghz.sdc,$(TRIAGE_DIR)/6_final.tsv)
	$(call endpoint_paths,4_cts,$(RESULTS_DIR)/4_cts.def,placement,1,constraints/func_1ghz.sdc,$(TRIAGE_DIR)/4_cts.tsv)
	python3 flow/endpoint_groups.py --list $(TRIAGE_DIR)/6_final.tsv > runs/speed_grade_triage_endpoints.txt
	python3 flow/endpoint_groups.py $(TRIAGE_DIR)/4_cts.tsv > runs/speed_grade_triage_4_cts.txt

# The 1 GHz speed grade
# Its targets are the base's, run in a build folder of its own: make speed-grade-gds, for one.
SPEED_GRADE_BUILD = $(BUILD_DIR)/speed_grade

speed-grade-%:
	$(MAKE) LEVEL=speed_grade BUILD_DIR=$(SPEED_GRADE_BUILD) $*

SPEED_GRADE_SIGNOFF_OUT = $(SPEED_GRADE_BUILD)/signoff/$(DESIGN)_1ghz

# The compact derivative at 850 MHz, base and ECO revisions, in a build folder of its own:
# make compact-gds, compact-eco-gds, for example
COMPACT_BUILD = $(BUILD_DIR)/compact

compact-%:
	$(MAKE) LEVEL=compact BUILD_DIR=$(COMPACT_BUILD) $*

# The derivative with 32-bit counter memories at 850 MHz, base and ECO revisions, in a build
# folder of its own: make sram32-gds, sram32-eco-gds, for example
SRAM32_BUILD = $(BUILD_DIR)/sram32

sram32-%:
	$(MAKE) LEVEL=sram32 BUILD_DIR=$(SRAM32_BUILD) $*

# The speed grade's spare cells: their record, and the trial of the critical-first patch on them
include flow/spare_report.mk
include flow/spare_trial.mk
include flow/speed_grade_eco.mk
include flow/speed_grade_eco_release.mk
include flow/spare_use.mk
include flow/eco_whole.mk
include flow/compact_release.mk
include flow/sram32_release.mk

# Hold into the bank SRAMs' write data by start register before repair, and the cells that
# drive wd_in on the final layout: make speed-grade-sram-write-legs
.PHONY: sram-write-legs
sram-write-legs:
	LEGS_STAGE=4_1_tree LEGS_REPORT=$(REPORTS_DIR)/sram_write_legs.txt $(call run_layout,flow/sram_write_legs.tcl,sram_write_legs_tree)
	LEGS_STAGE=$(FINAL_STAGE) LEGS_REPORT=$(REPORTS_DIR)/sram_write_legs.txt \
	    $(call run_layout,flow/sram_write_legs.tcl,sram_write_legs_final)
	cat $(REPORTS_DIR)/sram_write_legs.txt

# The speed grade's picture by unit, with its spare cells marked
.PHONY: speed-grade-picture
speed-grade-picture:
	python3 flow/unit_picture.py --def $(SPEED_GRADE_BUILD)/layout/$(FINAL_STAGE).def --lef $(PLATFORM_LEFS) --follow-nets \
	    --mark spare_ --title "frangipani_pmu 1 GHz speed grade, placed cells by unit" --output doc/layout_speed_grade.png \
	    > $(SPEED_GRADE_BUILD)/layout/unit_picture.log
	cat $(SPEED_GRADE_BUILD)/layout/unit_picture.log
	test -s doc/layout_speed_grade.png

# Further DRC draws and the drop at the other bump origins, from the speed grade's full
# sign-off
SPEED_GRADE_DRC_SEEDS ?= 13 17 19

.PHONY: speed-grade-drc-draws speed-grade-drc-windows speed-grade-bump-range
speed-grade-drc-draws:
	status=0; $(foreach seed,$(SPEED_GRADE_DRC_SEEDS),signoff run signoff/$(DESIGN)_1ghz.toml -D build=$(SPEED_GRADE_BUILD) \
	    --only drc --seed $(seed) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/drc_speed_grade_seed$(seed) > /dev/null \
	    || status=1;) exit $$status

speed-grade-drc-windows:
	python3 flow/drc_windows.py --runs default=$(SPEED_GRADE_SIGNOFF_OUT) \
	    $(foreach seed,$(SPEED_GRADE_DRC_SEEDS),seed$(seed)=$(BUILD_DIR)/signoff/drc_speed_grade_seed$(seed))

speed-grade-bump-range:
	status=0; for origin in $(BUMP_ORIGINS); do \
	    python3 flow/bump_range.py --ir $(SPEED_GRADE_SIGNOFF_OUT)/ir --origin $$origin \
	        --work $(BUILD_DIR)/bump_range/$(DESIGN)_1ghz/$$origin --def $(SPEED_GRADE_SIGNOFF_OUT)/layout/final.def \
	        --settings flow/config.mk flow/speed_grade.mk --lef $(PLATFORM_LEFS) \
	        --limits signoff/$(DESIGN)_1ghz.limits.toml || status=1; \
	done; exit $$status
