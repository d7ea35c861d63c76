# Spare use of the metal-only ECO of the 1 GHz speed grade against its base layout

# The default goal stays the Makefile's, wherever this file is included
spare_use_default_goal := $(.DEFAULT_GOAL)

# Layouts by folder and prefix, as in build/speed_grade/layout/7_grid
SPARE_USE_BASE ?= $(SPEED_GRADE_BUILD)/layout/$(FINAL_STAGE)
SPARE_USE_ECO ?=
SPARE_USE_DIR ?= $(SPEED_GRADE_BUILD)/spare_use
SPARE_USE_REPORT ?= $(SPARE_USE_DIR)/spare_use.txt
SPARE_USE_MAX_CELLS ?= 300
SPARE_USE_MAX_FLOPS ?= 6

SPARE_USE = python3 flow/spare_use.py
SPARE_USE_INPUTS = --base-def $(SPARE_USE_BASE).def --base-netlist $(SPARE_USE_BASE).v --eco-def $(SPARE_USE_ECO).def \
    --max-cells $(SPARE_USE_MAX_CELLS) --max-flops $(SPARE_USE_MAX_FLOPS) $(if $(PLATFORM_LEFS),--lef $(PLATFORM_LEFS))

# One spoiled run: the goal that must fail, then the other goal, which must still pass.
# A metal edit leaves the DEF's components as they are, so the ECO's own DEF goes with the spoiled netlist.
define spare_use_spoiled
! $(SPARE_USE) $(SPARE_USE_INPUTS) --eco-netlist $(SPARE_USE_DIR)/spoiled/$(1).v > $(SPARE_USE_DIR)/spoiled/$(1).log
! grep '^FAIL' $(SPARE_USE_DIR)/spoiled/$(1).log
grep '^CHECK spare_use $(1) $(3) of $(4) FAIL$$' $(SPARE_USE_DIR)/spoiled/$(1).log
grep '^CHECK spare_use $(2) [0-9]* of [0-9]* PASS$$' $(SPARE_USE_DIR)/spoiled/$(1).log
endef

.PHONY: spare-use-check
spare-use-check:
	@test -n "$(SPARE_USE_ECO)" || { echo "spare-use-check needs SPARE_USE_ECO, the ECO layout's folder and prefix"; exit 1; }
	mkdir -p $(SPARE_USE_DIR)
	$(SPARE_USE) $(SPARE_USE_INPUTS) --eco-netlist $(SPARE_USE_ECO).v --report $(SPARE_USE_REPORT)
	rm -rf $(SPARE_USE_DIR)/spoiled
	mkdir -p $(SPARE_USE_DIR)/spoiled
	$(SPARE_USE) spoil --kind cells $(SPARE_USE_INPUTS) --eco-netlist $(SPARE_USE_ECO).v \
	    --output $(SPARE_USE_DIR)/spoiled/cells.v
	$(call spare_use_spoiled,cells,flops,$(shell expr $(SPARE_USE_MAX_CELLS) + 1),$(SPARE_USE_MAX_CELLS))
	$(SPARE_USE) spoil --kind flops $(SPARE_USE_INPUTS) --eco-netlist $(SPARE_USE_ECO).v \
	    --output $(SPARE_USE_DIR)/spoiled/flops.v
	$(call spare_use_spoiled,flops,cells,$(shell expr $(SPARE_USE_MAX_FLOPS) + 1),$(SPARE_USE_MAX_FLOPS))

.DEFAULT_GOAL := $(spare_use_default_goal)
