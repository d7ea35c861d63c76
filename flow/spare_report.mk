# Spare cells of the speed grade
# The record of its routed layout, then three spoiled copies of the netlist that must fail:
# a spare flop clocked from a clock gate's output, a spare gate input on a function net, and
# a spare flop out of its chain with SI tied low.
SPARE_REPORT ?= runs/spare_cells.txt
SPARE_WORK = $(SPEED_GRADE_BUILD)/spare_report_work
SPARE_LAYOUT = $(SPEED_GRADE_BUILD)/layout/$(FINAL_STAGE)
SPARE_CHECK = python3 flow/spare_report.py --def $(SPARE_LAYOUT).def --lef $(PLATFORM_LEFS) \
    --settings flow/config.mk flow/speed_grade.mk --cluster-reach 8 --arbiter-reach 16

# The net on a pin of one instance: CELL, PIN and the netlist
SPARE_PIN_NET = awk 'BEGIN { cell = ENVIRON["CELL"]; pin = "." ENVIRON["PIN"] "(" } \
    $$2 == cell && $$3 ~ /^\(/ { inside = 1 } \
    inside && (at = index($$0, pin)) { rest = substr($$0, at + length(pin)); print substr(rest, 1, index(rest, ")") - 1); exit } \
    inside && /\);$$/ { inside = 0 }'

# A copy with that pin moved to NET; no change is an error.
SPARE_MOVE_PIN = awk 'BEGIN { cell = ENVIRON["CELL"]; pin = "." ENVIRON["PIN"] "("; net = ENVIRON["NET"] } \
    $$2 == cell && $$3 ~ /^\(/ { inside = 1 } \
    inside && !moved && (at = index($$0, pin)) { rest = substr($$0, at + length(pin)); \
        $$0 = substr($$0, 1, at - 1) pin net substr(rest, index(rest, ")")); moved = 1 } \
    inside && /\);$$/ { inside = 0 } { print } END { exit !moved }'

# One spoiled run: name, expected failure, netlist
define spare_spoiled
! $(SPARE_CHECK) --netlist $(3) --output $(SPARE_WORK)/spoiled/$(1).txt > $(SPARE_WORK)/spoiled/$(1).log
grep '^FAIL' $(SPARE_WORK)/spoiled/$(1).log
grep -q '$(2)' $(SPARE_WORK)/spoiled/$(1).log
endef

.PHONY: speed-grade-spare-report
speed-grade-spare-report:
	$(SPARE_CHECK) --netlist $(SPARE_LAYOUT).v --output $(SPARE_REPORT)
	rm -rf $(SPARE_WORK)/spoiled
	mkdir -p $(SPARE_WORK)/spoiled
	icg=$$(awk '$$1 ~ /^ICGx/ { print $$2; exit }' $(SPARE_LAYOUT).v) && \
	    gated=$$(CELL="$$icg" PIN=GCLK $(SPARE_PIN_NET) $(SPARE_LAYOUT).v) && test -n "$$gated" && \
	    CELL=spare_arbiter_SDFHx1_0 PIN=CLK NET="$$gated" $(SPARE_MOVE_PIN) $(SPARE_LAYOUT).v \
	    > $(SPARE_WORK)/spoiled/gated_clock.v
	$(call spare_spoiled,gated_clock,FAIL spare_arbiter_SDFHx1_0: clock passes a clock gate,$(SPARE_WORK)/spoiled/gated_clock.v)
	gate=$$(awk '$$1 ~ /^AND2x2_/ && $$2 !~ /^spare_/ { print $$2; exit }' $(SPARE_LAYOUT).v) && \
	    function_net=$$(CELL="$$gate" PIN=Y $(SPARE_PIN_NET) $(SPARE_LAYOUT).v) && test -n "$$function_net" && \
	    CELL=spare_arbiter_AND2x2_0 PIN=A NET="$$function_net" $(SPARE_MOVE_PIN) $(SPARE_LAYOUT).v \
	    > $(SPARE_WORK)/spoiled/function_input.v
	$(call spare_spoiled,function_input,FAIL spare_arbiter_AND2x2_0.A is on,$(SPARE_WORK)/spoiled/function_input.v)
	low=$$(CELL=spare_arbiter_SDFHx1_1 PIN=D $(SPARE_PIN_NET) $(SPARE_LAYOUT).v) && test -n "$$low" && \
	    CELL=spare_arbiter_SDFHx1_1 PIN=SI NET="$$low" $(SPARE_MOVE_PIN) $(SPARE_LAYOUT).v \
	    > $(SPARE_WORK)/spoiled/tied_scan_in.v
	$(call spare_spoiled,tied_scan_in,FAIL spare_arbiter_SDFHx1_1: not in a scan chain,$(SPARE_WORK)/spoiled/tied_scan_in.v)
