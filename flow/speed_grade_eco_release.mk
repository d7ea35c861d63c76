# Release views of the speed grade's critical-first ECO revision

# The default goal stays the Makefile's, wherever this file is included
speed_grade_eco_release_default_goal := $(.DEFAULT_GOAL)

.PHONY: speed-grade-eco-handoff speed-grade-eco-interface-timing speed-grade-eco-paths speed-grade-eco-picture \
    speed-grade-spare-trial-summary metal-eco-handoff

# Hand-off views
# They are written under LEVEL=speed_grade, so that the views take the 1 GHz SDC. The rule
# names no layout as a prerequisite, because the metal-only stage keeps no record of its
# inputs and the functional ECO's rules would build the layout again from synthesis.
speed-grade-eco-handoff:
	$(MAKE) --no-print-directory LEVEL=speed_grade BUILD_DIR=$(SPEED_GRADE_BUILD) metal-eco-handoff

metal-eco-handoff:
	test -s $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).odb
	test -s $(ECO_LAYOUT_DIR)/$(FINAL_STAGE).gds
	$(call write_handoff,$(ECO_LAYOUT_DIR),$(ECO_DIR)/handoff,$(ECO_LAYOUT_DIR))

# Interface timing in the integration notes, against the speed grade's own views
speed-grade-eco-interface-timing:
	python3 flow/interface_timing.py --design $(DESIGN) --speed-grade-eco $(SPEED_GRADE_ECO_DIR)/handoff \
	    --speed-grade $(SPEED_GRADE_BUILD)/handoff --document doc/integration.rst

# The spares that the patch takes up, from the spare trial's mapping
SPARES_TAKEN = $(SPEED_GRADE_ECO_LAYOUT)/spares_taken.txt
define spares_taken
awk -F '\t' 'NR == 1 { for (field = 1; field <= NF; field++) if ($$field == "spare") column = field; next } \
    column { print $$column } END { exit !column }' $(SPARE_TRIAL_DIR)/mapping.tsv > $(SPARES_TAKEN)
endef

# Worst paths with its sign-off's parasitics and the 1 GHz SDC, with a group of the patch's own
speed-grade-eco-paths:
	$(spares_taken)
	PATHS_PATCH_CELLS=$(abspath $(SPARES_TAKEN)) $(MAKE) --no-print-directory LEVEL=speed_grade \
	    BUILD_DIR=$(SPEED_GRADE_BUILD) eco-paths ECO_SIGNOFF_OUT=$(SPEED_GRADE_ECO_SIGNOFF_OUT)

# Picture by unit, with the spares that the patch takes up marked
speed-grade-eco-picture:
	$(spares_taken)
	python3 flow/unit_picture.py --def $(SPEED_GRADE_ECO_LAYOUT)/$(FINAL_STAGE).def --lef $(PLATFORM_LEFS) --follow-nets \
	    --mark-names $(SPARES_TAKEN) --mark-label "spares taken up" \
	    --title "frangipani_pmu 1 GHz speed grade ECO revision, placed cells by unit" \
	    --output doc/layout_speed_grade_eco.png > $(SPEED_GRADE_ECO_LAYOUT)/unit_picture.log
	cat $(SPEED_GRADE_ECO_LAYOUT)/unit_picture.log
	test -s doc/layout_speed_grade_eco.png

# The spare trial's summary from its last run, as make speed-grade-spare-trial prints it,
# without running the trial again
speed-grade-spare-trial-summary:
	$(MAKE) -s --no-print-directory -o speed-grade-spare-trial-timing speed-grade-spare-trial \
	    > $(SPARE_TRIAL_DIR)/summary.txt
	wc -l $(SPARE_TRIAL_DIR)/summary.txt

.DEFAULT_GOAL := $(speed_grade_eco_release_default_goal)
