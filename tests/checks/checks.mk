# Own checks of what sign-off does not measure
# Each check runs on the layout, then on a spoiled copy, which must fail.

CHECKS_DIR = $(BUILD_DIR)/checks
OPENROAD ?= openroad
FINAL_DEF = $(RESULTS_DIR)/$(FINAL_STAGE).def
FINAL_SPEF = $(RESULTS_DIR)/6_final.spef
SRAM_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

# The final layout where it exists, else the placed one. Expanded by the shell, so that a
# layout made earlier in the same make run is seen.
CHECK_NETLIST = $$(test -f $(RESULTS_DIR)/$(FINAL_STAGE).v && echo $(RESULTS_DIR)/$(FINAL_STAGE).v || echo $(RESULTS_DIR)/3_place.v)
CHECK_DEF = $$(test -f $(FINAL_DEF) && echo $(FINAL_DEF) || echo $(RESULTS_DIR)/3_place.def)

.PHONY: own-checks own-check-utilization own-check-pins own-check-slvt own-check-outputs \
    own-check-reset own-check-scan own-check-clock-tree

own-checks: check-floorplan own-check-utilization own-check-pins own-check-slvt own-check-outputs \
    own-check-reset own-check-scan own-check-clock-tree

$(CHECKS_DIR):
	mkdir -p $@

# Utilization at placement
# The spoiled copy has lost its SRAMs.
own-check-utilization: | $(CHECKS_DIR)
	python3 tests/checks/utilization.py --def $(RESULTS_DIR)/3_place.def --settings $(FLOW_SETTINGS) \
	    --lef $(PLATFORM_LEFS)
	sed '/^    - [^ ]* fakeram/d' $(RESULTS_DIR)/3_place.def > $(CHECKS_DIR)/3_place_no_macros.def
	! python3 tests/checks/utilization.py --def $(CHECKS_DIR)/3_place_no_macros.def \
	    --settings $(FLOW_SETTINGS) --lef $(PLATFORM_LEFS)

# Pin order against the interface description
# The pin file is written as for the hand-off. The spoiled copy has two record data pins
# swapped.
own-check-pins: | $(CHECKS_DIR)
	python3 flow/pin_file.py --def $(CHECK_DEF) --output $(CHECKS_DIR)/$(DESIGN).pins
	python3 tests/checks/pin_order.py --pins $(CHECKS_DIR)/$(DESIGN).pins --interface doc/interface.rst
	sed -e 's/rec3_data\[7\]/PIN_SWAP/g' -e 's/rec3_data\[8\]/rec3_data[7]/g' -e 's/PIN_SWAP/rec3_data[8]/g' \
	    $(CHECKS_DIR)/$(DESIGN).pins > $(CHECKS_DIR)/pins_swapped.pins
	! python3 tests/checks/pin_order.py --pins $(CHECKS_DIR)/pins_swapped.pins --interface doc/interface.rst

# Pins of another release
# A level that keeps another's pins names that release's pin file in RELEASE_PINS. The
# spoiled copy has rec0_valid moved by one pin pitch.
ifneq ($(RELEASE_PINS),)
own-checks: own-check-release-pins
endif

.PHONY: own-check-release-pins
own-check-release-pins: | $(CHECKS_DIR)
	python3 flow/pin_file.py --def $(CHECK_DEF) --output $(CHECKS_DIR)/$(DESIGN).pins
	python3 tests/checks/same_pins.py --pins $(CHECKS_DIR)/$(DESIGN).pins --reference $(RELEASE_PINS)
	sed 's/^\(1 rec0_valid input south M5\) [0-9.]*/\1 0.000/' $(CHECKS_DIR)/$(DESIGN).pins > $(CHECKS_DIR)/pin_moved.pins
	! python3 tests/checks/same_pins.py --pins $(CHECKS_DIR)/pin_moved.pins --reference $(RELEASE_PINS)

# Clocks of the two halves of each bank
# A level whose counter memory is two SRAMs clocks both halves from one leaf buffer. The spoiled
# copy has bank 0's high half moved to the leaf that clocks ev_valid, on another branch of the
# tree. Bank 1's SRAM buffer would not do, because it hangs on the same net as bank 0's.
ifneq ($(SRAM_CLOCK_BY_WRAPPER),)
own-checks: own-check-bank-clocks
endif

.PHONY: own-check-bank-clocks
own-check-bank-clocks: | $(CHECKS_DIR)
	python3 tests/checks/bank_clocks.py $(CHECK_NETLIST)
	netlist=$(CHECK_NETLIST); \
	    other=$$(sed -n '/u_event_queue\.ev_valid\$$_DFFE_PP_ /,/;/s/.*\.CLK(\([^)]*\)).*/\1/p' $$netlist | head -1); \
	    sed '/g_bank\[0\]\.u_bank\.u_ram\.u_ram_high /,/;/s/\.clk([^)]*)/.clk('"$$other"')/' $$netlist \
	        > $(CHECKS_DIR)/bank_half_moved.v
	! python3 tests/checks/bank_clocks.py $(CHECKS_DIR)/bank_half_moved.v

# SLVT share
# The spoiled copy has every RVT cell turned into SLVT.
own-check-slvt: | $(CHECKS_DIR)
	python3 tests/checks/slvt_share.py $(CHECK_NETLIST)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECKS_DIR)/all_slvt.v
	! python3 tests/checks/slvt_share.py $(CHECKS_DIR)/all_slvt.v

# Outputs from flops
# The spoiled copy drives cfg_in_ready from cfg_in_valid.
own-check-outputs: | $(CHECKS_DIR)
	python3 tests/checks/output_registers.py $(CHECK_NETLIST)
	sed '/\.A([^)]*),$$/{N;s/\.A([^)]*),\(\n *\.Y(cfg_in_ready))\)/.A(cfg_in_valid),\1/}' $(CHECK_NETLIST) \
	    > $(CHECKS_DIR)/ready_from_input.v
	! python3 tests/checks/output_registers.py $(CHECKS_DIR)/ready_from_input.v

# Known control outputs after reset
# The spoiled copy of the RTL has lost the reset of ev_valid.
own-check-reset: | $(CHECKS_DIR)
	python3 tests/checks/reset_outputs.py --design $(DESIGN_JSON) --models tb/models/*.sv \
	    --work $(CHECKS_DIR)/reset --simulator "$(SIMULATOR)"
	rm -rf $(CHECKS_DIR)/rtl_no_reset
	mkdir -p $(CHECKS_DIR)/rtl_no_reset
	cp $(RTL_FILES) $(CHECKS_DIR)/rtl_no_reset
	sed -i "s/ev_valid <= 1'b0;/ev_valid <= ev_valid;/" $(CHECKS_DIR)/rtl_no_reset/pmu_event_queue.sv
	! python3 tests/checks/reset_outputs.py --design $(DESIGN_JSON) --rtl-dir $(CHECKS_DIR)/rtl_no_reset \
	    --models tb/models/*.sv --work $(CHECKS_DIR)/reset_no_reset --simulator "$(SIMULATOR)"

# Scan shift
# One spoiled copy takes the first scan flop's SI from scan_in[3], the other enables one
# SRAM from scan_en.
own-check-scan: | $(CHECKS_DIR)
	python3 tests/checks/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/scan \
	    --simulator "$(SIMULATOR_NETLIST)" --sram-models $(SRAM_MODELS)
	sed '0,/\.SI([^)]*)/s//.SI(scan_in[3])/' $(CHECK_NETLIST) > $(CHECKS_DIR)/scan_broken_chain.v
	! python3 tests/checks/scan_shift.py --netlist $(CHECKS_DIR)/scan_broken_chain.v \
	    --work $(CHECKS_DIR)/scan_broken_chain --simulator "$(SIMULATOR_NETLIST)" --sram-models $(SRAM_MODELS)
	sed '0,/\.ce_in([^)]*)/s//.ce_in(scan_en)/' $(CHECK_NETLIST) > $(CHECKS_DIR)/scan_sram_enabled.v
	! python3 tests/checks/scan_shift.py --netlist $(CHECKS_DIR)/scan_sram_enabled.v \
	    --work $(CHECKS_DIR)/scan_sram_enabled --simulator "$(SIMULATOR_NETLIST)" --sram-models $(SRAM_MODELS)

# Clock tree at both corners
# The placed layout, which has no tree, must fail.
define run_clock_check
CLOCK_DEF=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_WORK=$(CHECKS_DIR) \
    $(OPENROAD) -exit tests/checks/clock_tree.tcl \
    > $(CHECKS_DIR)/$(3).log 2>&1; status=$$?; \
    grep '^CHECK' $(CHECKS_DIR)/$(3).log || { tail -5 $(CHECKS_DIR)/$(3).log; exit 1; }; exit $$status
endef

own-check-clock-tree: | $(CHECKS_DIR)
	! ( $(call run_clock_check,$(RESULTS_DIR)/3_place.def,fast,clock_tree_placed) )
	$(call run_clock_check,$(FINAL_DEF),slow,clock_tree_slow)
	$(call run_clock_check,$(FINAL_DEF),fast,clock_tree_fast)

# The ECO revision's layout
# The same checks of pins, SLVT share, output flops and scan shift, on the routed ECO
# netlist and DEF. The floorplan and utilization checks read the base's placement, which
# the ECO keeps.
.PHONY: eco-own-checks
eco-own-checks:
	$(MAKE) RESULTS_DIR=$(BUILD_DIR)/eco/layout CHECKS_DIR=$(BUILD_DIR)/eco/checks \
	    own-check-pins own-check-slvt own-check-outputs own-check-scan
