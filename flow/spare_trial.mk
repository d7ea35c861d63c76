# Trial of the critical-first patch on the spare cells of the 1 GHz speed grade

# The default goal stays the Makefile's, wherever this file is included
spare_trial_default_goal := $(.DEFAULT_GOAL)

SPARE_TRIAL_DIR ?= $(SPEED_GRADE_BUILD)/spare_trial
SPARE_TRIAL_LAYOUT ?= $(SPEED_GRADE_BUILD)/layout/$(FINAL_STAGE)
SPARE_TRIAL_SDC ?= constraints/func_1ghz.sdc
SPARE_TRIAL_PERIOD ?= 1000
# Wires of the budgets: the flow's extraction of the routes, a SPEF such as sign-off's SS.spef,
# or the placement's estimate on a placed copy (SPARE_TRIAL_LAYOUT of 4_cts, say)
SPARE_TRIAL_WIRES ?= extracted
SPARE_TRIAL_WIRE_MARGIN ?= 45

# Random states of the simulations that find the patch's taps and check the mapping. At 1,024
# one net matched a bank's winner and yet differed from it in a rare state, and at 16,384
# another did (5 states in 262,144), which sign-off's equivalence check then found.
SPARE_TRIAL_VECTORS ?= 262144
SPARE_TRIAL = python3 flow/spare_trial.py --vectors $(SPARE_TRIAL_VECTORS)
SPARE_TRIAL_COPY = $(SPARE_TRIAL_DIR)/layout/$(notdir $(SPARE_TRIAL_LAYOUT))
SPARE_TRIAL_PATCH = $(SPARE_TRIAL_DIR)/patch/$(ECO_PATCH).v
SPARE_TRIAL_REFERENCE = $(SPARE_TRIAL_DIR)/eco/synth/$(DESIGN).v
SPARE_TRIAL_MAP_INPUTS = --netlist $(SPARE_TRIAL_COPY).v --placement $(SPARE_TRIAL_COPY).def --liberty $(ASAP7_SLOW_LIBS)

# One layout session of the trial: script, log name, corner, then further variables
define spare_trial_session
PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) CTS_WIRE_LAYER=$(CTS_WIRE_LAYER) SPARE_TRIAL_CORNER=$(3) \
    SPARE_TRIAL_DB=$(SPARE_TRIAL_COPY).odb SPARE_TRIAL_SDC=$(SPARE_TRIAL_SDC) $(4) \
    $(call run_layout,$(1),$(2),$(SPARE_TRIAL_DIR))
endef

.PHONY: speed-grade-spare-trial speed-grade-spare-trial-budgets speed-grade-spare-trial-synth \
    speed-grade-spare-trial-map speed-grade-spare-trial-timing

SPARE_TRIAL_REPORTS = $(foreach corner,SS TT FF,timing_$(corner)) $(foreach variant,$(SPARE_TRIAL_VARIANTS),timing_SS_$(variant))

speed-grade-spare-trial: speed-grade-spare-trial-timing
	@cat $(SPARE_TRIAL_DIR)/spare_use.txt
	@grep -h -E '^(setup|hold) at|^(unpatched|patched) |^masters|^patch paths|^ +[-+][0-9]|^  (failing|worst)|^touched' \
	    $(foreach report,$(SPARE_TRIAL_REPORTS),$(SPARE_TRIAL_DIR)/$(report).rpt)

# Layout copy and budgets
speed-grade-spare-trial-budgets:
	rm -rf $(SPARE_TRIAL_DIR)/layout
	mkdir -p $(SPARE_TRIAL_DIR)/layout
	cp $(SPARE_TRIAL_LAYOUT).odb $(SPARE_TRIAL_LAYOUT).def $(SPARE_TRIAL_DIR)/layout/
	if test -f $(SPARE_TRIAL_LAYOUT).v; then cp $(SPARE_TRIAL_LAYOUT).v $(SPARE_TRIAL_DIR)/layout/; else \
	    SPARE_TRIAL_DB=$(SPARE_TRIAL_COPY).odb SPARE_TRIAL_NETLIST=$(SPARE_TRIAL_COPY).v \
	    $(call run_layout,flow/spare_trial_netlist.tcl,netlist,$(SPARE_TRIAL_DIR)); fi
	$(SPARE_TRIAL) cuts --netlist $(SPARE_TRIAL_COPY).v --liberty $(ASAP7_SLOW_LIBS) --output $(SPARE_TRIAL_DIR)/cuts.tsv
	$(call spare_trial_session,flow/spare_trial_budgets.tcl,budgets,SS,SPARE_TRIAL_WIRES=$(SPARE_TRIAL_WIRES) \
	    SPARE_TRIAL_CUTS=$(SPARE_TRIAL_DIR)/cuts.tsv SPARE_TRIAL_TIMING=$(SPARE_TRIAL_DIR)/cut_times.tsv)
	$(SPARE_TRIAL) budgets --timing $(SPARE_TRIAL_DIR)/cut_times.tsv --period $(SPARE_TRIAL_PERIOD) \
	    --wire-margin $(SPARE_TRIAL_WIRE_MARGIN) --parasitics $(SPARE_TRIAL_WIRES) --sdc $(SPARE_TRIAL_DIR)/$(ECO_PATCH).sdc

# The patch alone against those budgets, and the whole ECO RTL as the reference
# Only the functions of the free spares are allowed. Where the patch needs more gates of a
# function than the spares of it and of wider functions hold, that function is barred too and
# the patch synthesized again, up to three more times.
speed-grade-spare-trial-synth: speed-grade-spare-trial-budgets
	mkdir -p $(dir $(SPARE_TRIAL_PATCH))
	$(SPARE_TRIAL) dont-use --netlist $(SPARE_TRIAL_COPY).v --placement $(SPARE_TRIAL_COPY).def \
	    --liberty $(ASAP7_SLOW_LIBS) --output $(SPARE_TRIAL_DIR)/dont_use.txt
	for round in 1 2 3 4; do \
	    $(call run_module_synthesis,$(ECO_PATCH),$(SPARE_TRIAL_PATCH),$(SPARE_TRIAL_DIR)/$(ECO_PATCH).sdc,eco/$(ECO_PATCH).sv,$(SPARE_TRIAL_DIR)/dont_use.txt) \
	        || exit 1; \
	    grep -h 'cells$$' $(basename $(SPARE_TRIAL_PATCH)).cells; \
	    $(SPARE_TRIAL) overflow --netlist $(SPARE_TRIAL_COPY).v --placement $(SPARE_TRIAL_COPY).def \
	        --liberty $(ASAP7_SLOW_LIBS) --patch $(SPARE_TRIAL_PATCH) --dont-use $(SPARE_TRIAL_DIR)/dont_use.txt \
	        --output $(SPARE_TRIAL_DIR)/dont_use_fit.txt || exit 1; \
	    cmp -s $(SPARE_TRIAL_DIR)/dont_use.txt $(SPARE_TRIAL_DIR)/dont_use_fit.txt && break; \
	    mv $(SPARE_TRIAL_DIR)/dont_use_fit.txt $(SPARE_TRIAL_DIR)/dont_use.txt; \
	done
	$(MAKE) eco-synth BUILD_DIR=$(SPARE_TRIAL_DIR)

# Connection points, spare mapping and its check
# The spoiled mapping puts one gate on a spare of another function, and its check must fail
# for that reason.
speed-grade-spare-trial-map: speed-grade-spare-trial-synth
	python3 flow/eco_patch.py --vectors $(SPARE_TRIAL_VECTORS) --strong-taps --netlist $(SPARE_TRIAL_COPY).v --patch $(SPARE_TRIAL_PATCH) \
	    --reference $(SPARE_TRIAL_REFERENCE) --liberty $(ASAP7_SLOW_LIBS) --tcl $(SPARE_TRIAL_DIR)/eco_patch.tcl \
	    --report $(SPARE_TRIAL_DIR)/eco_patch.rpt
	$(SPARE_TRIAL) map $(SPARE_TRIAL_MAP_INPUTS) --patch-tcl $(SPARE_TRIAL_DIR)/eco_patch.tcl \
	    --mapping $(SPARE_TRIAL_DIR)/mapping.tsv --usage $(SPARE_TRIAL_DIR)/spare_use.tsv | tee $(SPARE_TRIAL_DIR)/spare_use.txt
	column -t -s '	' $(SPARE_TRIAL_DIR)/spare_use.tsv >> $(SPARE_TRIAL_DIR)/spare_use.txt
	$(SPARE_TRIAL) check $(SPARE_TRIAL_MAP_INPUTS) --patch-tcl $(SPARE_TRIAL_DIR)/eco_patch.tcl \
	    --mapping $(SPARE_TRIAL_DIR)/mapping.tsv --reference $(SPARE_TRIAL_REFERENCE) --tcl $(SPARE_TRIAL_DIR)/edits.tcl \
	    --placed-tcl $(SPARE_TRIAL_DIR)/edits_placed.tcl
	for kind in $(SPARE_TRIAL_MASTER_KINDS); do \
	    $(SPARE_TRIAL) masters --mapping $(SPARE_TRIAL_DIR)/mapping.tsv --kind $$kind \
	        --patch-tcl $(SPARE_TRIAL_DIR)/eco_patch.tcl --liberty $(ASAP7_SLOW_LIBS) \
	        --output $(SPARE_TRIAL_DIR)/masters_$$kind.txt || exit 1; \
	done
	$(SPARE_TRIAL) spoil $(SPARE_TRIAL_MAP_INPUTS) --mapping $(SPARE_TRIAL_DIR)/mapping.tsv \
	    --output $(SPARE_TRIAL_DIR)/mapping_spoiled.tsv
	! $(SPARE_TRIAL) check $(SPARE_TRIAL_MAP_INPUTS) --patch-tcl $(SPARE_TRIAL_DIR)/eco_patch.tcl \
	    --mapping $(SPARE_TRIAL_DIR)/mapping_spoiled.tsv --reference $(SPARE_TRIAL_REFERENCE) \
	    > $(SPARE_TRIAL_DIR)/check_spoiled.log 2>&1
	grep 'of another function' $(SPARE_TRIAL_DIR)/check_spoiled.log

# Timing, one session a corner, then the what-ifs at SS: the used spares with the masters
# that synthesis chose, with their own drives at SLVT, at SLVT with x2 winner drivers, and
# every gate as a new cell at the place its logic asks for
SPARE_TRIAL_MASTER_KINDS = synthesized slvt strong
SPARE_TRIAL_VARIANTS = $(SPARE_TRIAL_MASTER_KINDS) placed

speed-grade-spare-trial-timing: speed-grade-spare-trial-map
	for corner in SS TT FF; do \
	    $(call spare_trial_session,flow/spare_trial_timing.tcl,timing_$$corner,$$corner, \
	        SPARE_TRIAL_EDITS=$(SPARE_TRIAL_DIR)/edits.tcl SPARE_TRIAL_REPORT=$(SPARE_TRIAL_DIR)/timing_$$corner.rpt \
	        SPARE_TRIAL_LABEL="spares as placed") || exit 1; \
	done
	for kind in $(SPARE_TRIAL_MASTER_KINDS); do \
	    $(call spare_trial_session,flow/spare_trial_timing.tcl,timing_SS_$$kind,SS, \
	        SPARE_TRIAL_EDITS=$(SPARE_TRIAL_DIR)/edits.tcl SPARE_TRIAL_MASTERS=$(SPARE_TRIAL_DIR)/masters_$$kind.txt \
	        SPARE_TRIAL_REPORT=$(SPARE_TRIAL_DIR)/timing_SS_$$kind.rpt SPARE_TRIAL_LABEL="spares with $$kind masters") \
	        || exit 1; \
	done
	$(call spare_trial_session,flow/spare_trial_timing.tcl,timing_SS_placed,SS, \
	    SPARE_TRIAL_EDITS=$(SPARE_TRIAL_DIR)/edits_placed.tcl SPARE_TRIAL_REPORT=$(SPARE_TRIAL_DIR)/timing_SS_placed.rpt \
	    SPARE_TRIAL_LABEL="gates as new cells where their logic is")


# Calibration of the estimate
# The routed ECO (make speed-grade-eco-layout) timed at SS on the flow's extraction, against
# the trial's estimate of the same endpoints.
SPARE_TRIAL_ROUTED ?= $(SPEED_GRADE_BUILD)/eco/layout/$(FINAL_STAGE).odb

.PHONY: speed-grade-spare-trial-calibrate
speed-grade-spare-trial-calibrate:
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) CTS_WIRE_LAYER=$(CTS_WIRE_LAYER) SPARE_TRIAL_CORNER=SS \
	    SPARE_TRIAL_DB=$(SPARE_TRIAL_ROUTED) SPARE_TRIAL_SDC=$(SPARE_TRIAL_SDC) SPARE_TRIAL_EDITS= \
	    SPARE_TRIAL_WIRES=extracted SPARE_TRIAL_REPORT=$(SPARE_TRIAL_DIR)/routed_SS.rpt \
	    SPARE_TRIAL_LABEL="the routed ECO" $(call run_layout,flow/spare_trial_timing.tcl,routed_SS,$(SPARE_TRIAL_DIR))
	$(SPARE_TRIAL) calibrate --estimated $(SPARE_TRIAL_DIR)/timing_SS.rpt.endpoints.tsv \
	    --routed $(SPARE_TRIAL_DIR)/routed_SS.rpt.endpoints.tsv --output $(SPARE_TRIAL_DIR)/calibration.txt

.DEFAULT_GOAL := $(spare_trial_default_goal)
