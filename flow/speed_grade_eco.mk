# Critical-first ECO of the 1 GHz speed grade, metal-only on its spares

speed_grade_eco_default_goal := $(.DEFAULT_GOAL)

SPEED_GRADE_ECO_DIR = $(SPEED_GRADE_BUILD)/eco
SPEED_GRADE_ECO_LAYOUT = $(SPEED_GRADE_ECO_DIR)/layout
SPEED_GRADE_ECO_SIGNOFF_OUT = $(SPEED_GRADE_BUILD)/signoff/$(DESIGN)_1ghz_eco

.PHONY: speed-grade-eco-layout speed-grade-eco-gds speed-grade-eco-signoff speed-grade-eco-equivalence \
    speed-grade-eco-early speed-grade-eco-spare-use

# The patch is the spare trial's mapping on the base's final routed layout: the trial
# synthesizes it against the layout's arrivals with only the spares' functions, maps each
# gate onto a free spare and checks the mapped netlist against the ECO RTL's. The stage
# then reconnects the spares in the routed database and routes the touched nets again.
speed-grade-eco-layout:
	$(MAKE) --no-print-directory speed-grade-spare-trial-map
	$(MAKE) --no-print-directory speed-grade-eco-synth
	$(MAKE) --no-print-directory LEVEL=speed_grade BUILD_DIR=$(SPEED_GRADE_BUILD) metal-eco \
	    METAL_ECO_EDITS=$(SPARE_TRIAL_DIR)/edits.tcl

speed-grade-eco-gds: speed-grade-eco-layout
	python3 flow/def2gds.py --def $(SPEED_GRADE_ECO_LAYOUT)/$(FINAL_STAGE).def $(GDS_VIEWS) \
	    --output $(SPEED_GRADE_ECO_LAYOUT)/$(FINAL_STAGE).gds

# The flow's cone margin is for the base's repair only, so the ECO's own reports time the
# true constraints.
.PHONY: metal-eco
metal-eco:
	mkdir -p $(ECO_LAYOUT_DIR)/reports
	CONE_REGISTERS= ECO_BASE_DB=$(RESULTS_DIR)/$(FINAL_STAGE).odb ECO_EDITS=$(METAL_ECO_EDITS) \
	    ECO_STAGE=$(FINAL_STAGE) RESULTS_DIR=$(ECO_LAYOUT_DIR) REPORTS_DIR=$(ECO_LAYOUT_DIR)/reports \
	    $(call run_layout,flow/metal_eco.tcl,$(FINAL_STAGE),$(ECO_LAYOUT_DIR))
	grep -E '^(eco nets|router violations)' $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).log
	head -3 $(ECO_LAYOUT_DIR)/reports/$(FINAL_STAGE)_timing.rpt

# Spares taken up against the base's spare table
speed-grade-eco-spare-use:
	$(MAKE) --no-print-directory spare-use-check SPARE_USE_ECO=$(SPEED_GRADE_ECO_LAYOUT)/$(FINAL_STAGE)

speed-grade-eco-signoff: unpack-cases
	signoff run signoff/$(DESIGN)_1ghz_eco.toml -D build=$(SPEED_GRADE_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(SPEED_GRADE_ECO_SIGNOFF_OUT)

speed-grade-eco-early:
	signoff run signoff/$(DESIGN)_1ghz_eco.toml -D build=$(SPEED_GRADE_BUILD) --early $(SPEED_GRADE_ECO_LAYOUT)/$(FINAL_STAGE).def

# At every landing: the ECO level's constraints and taps on the speed grade's placed base,
# which carries the spares that the ECO takes up
.PHONY: speed-grade-eco-early-placed
speed-grade-eco-early-placed:
	$(MAKE) --no-print-directory speed-grade-place speed-grade-eco-rtl
	signoff run signoff/$(DESIGN)_1ghz_eco.toml -D build=$(SPEED_GRADE_BUILD) --early $(SPEED_GRADE_BUILD)/layout/3_place.def

# The routed ECO netlist against the ECO RTL
# The spare flops that hold critical_pointer keep their spare names in the layout. The proof
# reads a copy of the netlist in which they carry the RTL's register names, so that it pairs
# them by name as it pairs every other register.
speed-grade-eco-equivalence:
	$(MAKE) --no-print-directory LEVEL=speed_grade BUILD_DIR=$(SPEED_GRADE_BUILD) eco-equivalence-routed \
	    ECO_MAPPING=$(SPARE_TRIAL_DIR)/mapping.tsv

.PHONY: eco-equivalence-routed
eco-equivalence-routed: private EQ_NETLIST = $(ECO_LAYOUT_DIR)/$(FINAL_STAGE)_named.v
eco-equivalence-routed: private EQ_DIR = $(shell readlink -f $(BUILD_DIR))/eco/equivalence
eco-equivalence-routed: private SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equivalence-routed: private RTL_FILES := $(ECO_RTL_FILES)
eco-equivalence-routed:
	python3 flow/eco_flop_names.py --netlist $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).v --mapping $(ECO_MAPPING) \
	    --output $(EQ_NETLIST)
	$(run_equivalence)


# The own checks of the ECO layout, and its spare use
.PHONY: speed-grade-eco-own-checks
speed-grade-eco-own-checks:
	$(MAKE) --no-print-directory LEVEL=speed_grade BUILD_DIR=$(SPEED_GRADE_BUILD) RESULTS_DIR=$(SPEED_GRADE_ECO_LAYOUT) \
	    CHECKS_DIR=$(SPEED_GRADE_ECO_DIR)/checks own-check-pins own-check-release-pins own-check-slvt \
	    own-check-outputs own-check-scan
	$(MAKE) --no-print-directory speed-grade-eco-spare-use

# Further DRC draws of the ECO layout, and the windows that all its draws covered
.PHONY: speed-grade-eco-drc-draws speed-grade-eco-drc-windows
speed-grade-eco-drc-draws:
	status=0; $(foreach seed,$(SPEED_GRADE_DRC_SEEDS),signoff run signoff/$(DESIGN)_1ghz_eco.toml -D build=$(SPEED_GRADE_BUILD) \
	    --only drc --seed $(seed) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/drc_speed_grade_eco_seed$(seed) > /dev/null \
	    || status=1;) exit $$status

speed-grade-eco-drc-windows:
	$(spares_taken)
	python3 flow/drc_windows.py --runs default=$(SPEED_GRADE_ECO_SIGNOFF_OUT) \
	    $(foreach seed,$(SPEED_GRADE_DRC_SEEDS),seed$(seed)=$(BUILD_DIR)/signoff/drc_speed_grade_eco_seed$(seed)) \
	    --cells $(SPARES_TAKEN) --def $(SPEED_GRADE_ECO_LAYOUT)/$(FINAL_STAGE).def

.DEFAULT_GOAL := $(speed_grade_eco_default_goal)
