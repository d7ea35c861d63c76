# Targets of the compact derivative's two revisions that the generic ones under LEVEL=compact
# don't give: checks at every landing, the pictures and the interface tables

COMPACT_ECO_LAYOUT = $(COMPACT_BUILD)/eco/layout

.PHONY: compact-early-placed compact-eco-early-placed compact-picture compact-eco-picture compact-interface-timing

# At every landing: each level's constraints and taps on the derivative's placed base
compact-early-placed:
	$(MAKE) --no-print-directory compact-place
	signoff run signoff/$(DESIGN)_compact.toml --early $(COMPACT_BUILD)/layout/3_place.def

compact-eco-early-placed:
	$(MAKE) --no-print-directory compact-place compact-eco-rtl
	signoff run signoff/$(DESIGN)_compact_eco.toml --early $(COMPACT_BUILD)/layout/3_place.def

# Placed cells by unit, with the ECO's added cells marked on the ECO revision
compact-picture:
	python3 flow/unit_picture.py --def $(COMPACT_BUILD)/layout/$(FINAL_STAGE).def --lef $(PLATFORM_LEFS) --follow-nets \
	    --title "frangipani_pmu compact derivative, placed cells by unit" --output doc/layout_compact.png \
	    > $(COMPACT_BUILD)/layout/unit_picture.log
	cat $(COMPACT_BUILD)/layout/unit_picture.log
	test -s doc/layout_compact.png

compact-eco-picture:
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) .*/\1/p' $(COMPACT_ECO_LAYOUT)/$(FINAL_STAGE).def | sort \
	    > $(COMPACT_ECO_LAYOUT)/cells.txt
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) .*/\1/p' $(COMPACT_BUILD)/layout/6_final.def | sort \
	    > $(COMPACT_BUILD)/layout/cells.txt
	comm -23 $(COMPACT_ECO_LAYOUT)/cells.txt $(COMPACT_BUILD)/layout/cells.txt | grep -v '^FILLER\|^DECAP' | sed 's/\\//g' \
	    > $(COMPACT_ECO_LAYOUT)/cells_added.txt
	python3 flow/unit_picture.py --def $(COMPACT_ECO_LAYOUT)/$(FINAL_STAGE).def --lef $(PLATFORM_LEFS) --follow-nets \
	    --mark-names $(COMPACT_ECO_LAYOUT)/cells_added.txt --mark-label "cells added by the ECO" \
	    --title "frangipani_pmu compact derivative ECO revision, placed cells by unit" \
	    --output doc/layout_compact_eco.png > $(COMPACT_ECO_LAYOUT)/unit_picture.log
	cat $(COMPACT_ECO_LAYOUT)/unit_picture.log
	test -s doc/layout_compact_eco.png

# Interface timing in the integration notes, from both revisions' hand-off views
compact-interface-timing:
	python3 flow/interface_timing.py --design $(DESIGN) --compact $(COMPACT_BUILD)/handoff \
	    --compact-eco $(COMPACT_BUILD)/eco/handoff --document doc/integration.rst

# The generator's area table, committed for the floorplan document
.PHONY: compact-floorplan-table compact-placed-picture compact-drc-draws compact-drc-windows compact-bump-range
compact-floorplan-table:
	$(MAKE) --no-print-directory compact-floorplan
	cp $(COMPACT_BUILD)/layout/floorplan_table.rst doc/compact_floorplan_table.rst

# The chosen floorplan at placement
compact-placed-picture:
	python3 flow/unit_picture.py --def $(COMPACT_BUILD)/layout/3_place.def --lef $(PLATFORM_LEFS) --follow-nets \
	    --title "frangipani_pmu compact derivative, candidate 3 at placement" --output doc/layout_compact_placed.png \
	    > $(COMPACT_BUILD)/layout/unit_picture_placed.log
	test -s doc/layout_compact_placed.png

# Further DRC draws of both revisions after their full sign-offs, and the windows they covered,
# the ECO's added cells among them. Sign-off cuts the derivative's die into 30 by 12 windows.
COMPACT_DRC_SEEDS ?= 13 17 19
COMPACT_DRC_DRAW = signoff run signoff/$(DESIGN)_$(1).toml --only drc --seed $(2) -j $(SIGNOFF_JOBS) \
    --out $(BUILD_DIR)/signoff/drc_$(1)_seed$(2) > /dev/null

compact-drc-draws:
	status=0; $(foreach seed,$(COMPACT_DRC_SEEDS),$(call COMPACT_DRC_DRAW,compact,$(seed)) || status=1;) \
	    $(foreach seed,$(COMPACT_DRC_SEEDS),$(call COMPACT_DRC_DRAW,compact_eco,$(seed)) || status=1;) exit $$status

compact-drc-windows:
	python3 flow/drc_windows.py --grid 30 12 --runs default=$(COMPACT_BUILD)/signoff/$(DESIGN)_compact \
	    $(foreach seed,$(COMPACT_DRC_SEEDS),seed$(seed)=$(BUILD_DIR)/signoff/drc_compact_seed$(seed))
	sed 's/\[/\\[/g; s/\]/\\]/g' $(COMPACT_ECO_LAYOUT)/cells_added.txt > $(COMPACT_ECO_LAYOUT)/cells_added_def.txt
	python3 flow/drc_windows.py --grid 30 12 --runs default=$(COMPACT_BUILD)/signoff/$(DESIGN)_compact_eco \
	    $(foreach seed,$(COMPACT_DRC_SEEDS),seed$(seed)=$(BUILD_DIR)/signoff/drc_compact_eco_seed$(seed)) \
	    --cells $(COMPACT_ECO_LAYOUT)/cells_added_def.txt --def $(COMPACT_ECO_LAYOUT)/$(FINAL_STAGE).def

# Static drop of both revisions with the bump columns at the other four offsets
compact-bump-range: flow/bump_range.py flow/power_sources.py
	status=0; for design in $(DESIGN)_compact $(DESIGN)_compact_eco; do for origin in $(BUMP_ORIGINS); do \
	    python3 flow/bump_range.py --ir $(COMPACT_BUILD)/signoff/$$design/ir --origin $$origin \
	        --work $(BUILD_DIR)/bump_range/$$design/$$origin --def $(COMPACT_BUILD)/signoff/$$design/layout/final.def \
	        --settings flow/config.mk flow/compact.mk --lef $(PLATFORM_LEFS) --limits signoff/$$design.limits.toml \
	        || status=1; \
	done; done; exit $$status
