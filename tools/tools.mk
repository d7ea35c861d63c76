# Command lines of the synthesis, layout and equivalence tools

SYNTH_THREADS ?= 4
EQCHECK_WALL_SECONDS ?= 1200
ASAP7_SLOW_LIBS = $(foreach vt,RVT LVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib

# Synthesis (gatesyn), with the stages that guide the equivalence check
define run_synthesis
SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(SYNTH_DIR) $(DESIGN) $(RTL_FILES) \
    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
endef

# Synthesis of one module (gatesyn), for the ECO's patch: top, netlist, SDC, sources, and
# optionally a file of further barred cells, one name a line. It keeps the flow's barred
# cells and register polarity, and writes its cell count beside the netlist. The goal is
# speed, because a patch of a routed block has only the slack that the base left.
define run_module_synthesis
gatesyn --top $(1) $(foreach lib,$(filter-out %fakeram_256x64.lib %fakeram7_256x32.lib,$(ASAP7_SLOW_LIBS)),--lib $(lib)) \
    $(foreach pattern,$(DONT_USE_CELLS),--dont-use '$(pattern)') $(if $(5),$$(sed 's/^/--dont-use /' $(5))) \
    --sdc $(3) --same-polarity --goal speed \
    --threads $(SYNTH_THREADS) --stat $(basename $(2)).cells -o $(2) $(4) > $(basename $(2)).log 2>&1 \
    || (tail -20 $(basename $(2)).log; false)
endef

# Layout steps (laypnr), each an OpenROAD script of flow/: script, log name, and the log's
# folder if not LAYOUT_DIR
define run_layout
laypnr -exit $(1) > $(or $(3),$(LAYOUT_DIR))/$(2).log 2>&1 || (grep -E 'ERROR|Error' $(or $(3),$(LAYOUT_DIR))/$(2).log | tail -20; false)
endef

# Equivalence of the placed netlist with the RTL (gatesyn ref, eqcheck)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. The scan outputs come off both sides, and
# scan_en and test_mode are held at 0.
define run_equivalence
test -d $(dir $(EQ_DIR)) && rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
@echo reference of the RTL in $(EQ_DIR)/in
@gatesyn ref --top $(DESIGN) $(foreach lib,$(ASAP7_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
    -o $(EQ_DIR)/in/reference.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
@python3 flow/drop_ports.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
@( echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(ASAP7_SLOW_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'cfg_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
  echo "hints: ['$(realpath $(SYNTH_DIR))/stages']"; \
  echo "budget_wall_s: $(EQCHECK_WALL_SECONDS)"; \
  echo "threads: $(NUM_CORES)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'" ) > $(EQ_DIR)/job.yaml
cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1 || (tail -30 run.log; false)
@grep -h Verdict $(EQ_DIR)/run.log | sed 's/.*Verdict/Verdict/' | cut -c1-160
endef

# Simulation (Poppy) for the checks in tests/checks, which fill in {top} and {files} (a file
# list) and add their plusargs. Netlists run with the kit's cell models, without their timing.
SIMULATOR_THREADS ?= 4
SIMULATOR = poppy sim --threads $(SIMULATOR_THREADS) --top {top} -f {files}
SIMULATOR_NETLIST = poppy sim --threads $(SIMULATOR_THREADS) -nospecify --top {top} -f {files}

comma := ,
space := $(empty) $(empty)

# The testbench on the RTL in the simulator (Poppy), four-state: make sim TEST=NAME
TEST ?= latency
.PHONY: sim
sim:
	poppy sim --threads $(SIMULATOR_THREADS) --top tb_frangipani_pmu -Irtl $(RTL_FILES) tb/models/*.sv \
	    tb/tb_frangipani_pmu.sv +test=$(TEST)

# Coalescing entry states of bench runs in the simulator (Poppy), with tests/probe/entry_probe.sv
# bound into every bank: make entry-probe, and for an ECO level DESIGN_JSON=eco/design.json
# PROBE_CASES=tests/cases/eco PROBE_TESTS=critical_entries after make eco-rtl. Each log is summed
# up by tests/probe/entry_summary.py, which must pass for PROBE_TESTS and must fail for
# PROBE_MISS_TESTS, old cases that reach none of the states.
PROBE_TESTS ?= entries
PROBE_MISS_TESTS ?= workload
PROBE_CASES ?= tests/cases
PROBE_DIR = $(BUILD_DIR)/entry_probe/$(notdir $(PROBE_CASES))
.PHONY: entry-probe
entry-probe: unpack-cases
	mkdir -p $(PROBE_DIR)
	for test in $(PROBE_TESTS) $(PROBE_MISS_TESTS); do \
	    poppy sim --threads $(SIMULATOR_THREADS) --top tb_frangipani_pmu -Irtl $(RTL_FILES) tb/models/*.sv \
	        tb/tb_frangipani_pmu.sv tests/probe/entry_probe.sv +test=$$test +cases=$(PROBE_CASES) \
	        > $(PROBE_DIR)/$$test.log 2>&1; \
	done
	for test in $(PROBE_TESTS); do \
	    echo "== $$test, log $(PROBE_DIR)/$$test.log"; \
	    python3 tests/probe/entry_summary.py $(PROBE_DIR)/$$test.log || exit 1; \
	done
	for test in $(PROBE_MISS_TESTS); do \
	    echo "== $$test, log $(PROBE_DIR)/$$test.log, must miss"; \
	    ! python3 tests/probe/entry_summary.py $(PROBE_DIR)/$$test.log > $(PROBE_DIR)/$$test.summary \
	        || { cat $(PROBE_DIR)/$$test.summary; exit 1; }; \
	    tail -n 1 $(PROBE_DIR)/$$test.summary; \
	done

# The area report by module (gatesyn): the same synthesis with every module kept as a group
# of cells, for the compact floorplan's regions
define run_unit_synthesis
SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth_units.tcl $(1) $(DESIGN) $(RTL_FILES) \
    > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
endef
