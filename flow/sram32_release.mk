# Targets of both revisions of the derivative with 32-bit counter memories that the generic ones
# under LEVEL=sram32 don't give: checks at every landing, the pictures and the interface tables

SRAM32_ECO_LAYOUT = $(SRAM32_BUILD)/eco/layout

.PHONY: sram32-early-placed sram32-eco-early-placed sram32-picture sram32-eco-picture sram32-interface-timing

# At every landing: each level's constraints and taps on the derivative's placed base
sram32-early-placed:
	$(MAKE) --no-print-directory sram32-place
	signoff run signoff/$(DESIGN)_sram32.toml --early $(SRAM32_BUILD)/layout/3_place.def

sram32-eco-early-placed:
	$(MAKE) --no-print-directory sram32-place sram32-eco-rtl
	signoff run signoff/$(DESIGN)_sram32_eco.toml --early $(SRAM32_BUILD)/layout/3_place.def

# Placed cells by unit, with the ECO's added cells marked on the ECO revision
sram32-picture:
	python3 flow/unit_picture.py --def $(SRAM32_BUILD)/layout/$(FINAL_STAGE).def --lef $(PLATFORM_LEFS) --follow-nets \
	    --title "frangipani_pmu with 32-bit counter memories, placed cells by unit" --output doc/layout_sram32.png \
	    > $(SRAM32_BUILD)/layout/unit_picture.log
	cat $(SRAM32_BUILD)/layout/unit_picture.log
	test -s doc/layout_sram32.png

# The cells that the ECO added: the ECO revision's components that the routed base lacks
define sram32_cells_added
sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) .*/\1/p' $(SRAM32_ECO_LAYOUT)/$(FINAL_STAGE).def | sort \
    > $(SRAM32_ECO_LAYOUT)/cells.txt
sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) .*/\1/p' $(SRAM32_BUILD)/layout/6_final.def | sort \
    > $(SRAM32_BUILD)/layout/cells.txt
comm -23 $(SRAM32_ECO_LAYOUT)/cells.txt $(SRAM32_BUILD)/layout/cells.txt | grep -v '^FILLER\|^DECAP' | sed 's/\\//g' \
    > $(SRAM32_ECO_LAYOUT)/cells_added.txt
endef

sram32-eco-picture:
	$(sram32_cells_added)
	python3 flow/unit_picture.py --def $(SRAM32_ECO_LAYOUT)/$(FINAL_STAGE).def --lef $(PLATFORM_LEFS) --follow-nets \
	    --mark-names $(SRAM32_ECO_LAYOUT)/cells_added.txt --mark-label "cells added by the ECO" \
	    --title "frangipani_pmu with 32-bit counter memories, ECO revision, placed cells by unit" \
	    --output doc/layout_sram32_eco.png > $(SRAM32_ECO_LAYOUT)/unit_picture.log
	cat $(SRAM32_ECO_LAYOUT)/unit_picture.log
	test -s doc/layout_sram32_eco.png

# Worst paths of the ECO revision with its sign-off's parasitics, with a group through the
# patch's own gates (the added cells but its flops, whose names the timer would read as patterns)
.PHONY: sram32-eco-paths
sram32-eco-paths:
	$(sram32_cells_added)
	grep '^eco__' $(SRAM32_ECO_LAYOUT)/cells_added.txt > $(SRAM32_ECO_LAYOUT)/patch_gates.txt
	PATHS_PATCH_CELLS=$(abspath $(SRAM32_ECO_LAYOUT)/patch_gates.txt) $(MAKE) --no-print-directory LEVEL=sram32 \
	    BUILD_DIR=$(SRAM32_BUILD) eco-paths

# Interface timing in the integration notes, from both revisions' hand-off views
sram32-interface-timing:
	python3 flow/interface_timing.py --design $(DESIGN) --sram32 $(SRAM32_BUILD)/handoff \
	    --sram32-eco $(SRAM32_BUILD)/eco/handoff --document doc/integration.rst

# The generator's area table, committed for the floorplan document
.PHONY: sram32-floorplan-table sram32-placed-picture sram32-drc-draws sram32-drc-windows sram32-bump-range
sram32-floorplan-table:
	$(MAKE) --no-print-directory sram32-floorplan
	cp $(SRAM32_BUILD)/layout/floorplan_table.rst doc/sram32_floorplan_table.rst

# The chosen floorplan at placement
sram32-placed-picture:
	python3 flow/unit_picture.py --def $(SRAM32_BUILD)/layout/3_place.def --lef $(PLATFORM_LEFS) --follow-nets \
	    --title "frangipani_pmu with 32-bit counter memories, halves across their channel, at placement" --output doc/layout_sram32_placed.png \
	    > $(SRAM32_BUILD)/layout/unit_picture_placed.log
	test -s doc/layout_sram32_placed.png

# Further DRC draws of both revisions after their full sign-offs, and the windows they covered,
# the ECO's added cells among them. The derivative has the released die and its windows.
SRAM32_DRC_SEEDS ?= 13 17 19
SRAM32_DRC_DRAW = signoff run signoff/$(DESIGN)_$(1).toml --only drc --seed $(2) -j $(SIGNOFF_JOBS) \
    --out $(BUILD_DIR)/signoff/drc_$(1)_seed$(2) > /dev/null

sram32-drc-draws:
	status=0; $(foreach seed,$(SRAM32_DRC_SEEDS),$(call SRAM32_DRC_DRAW,sram32,$(seed)) || status=1;) \
	    $(foreach seed,$(SRAM32_DRC_SEEDS),$(call SRAM32_DRC_DRAW,sram32_eco,$(seed)) || status=1;) exit $$status

sram32-drc-windows:
	python3 flow/drc_windows.py --runs default=$(SRAM32_BUILD)/signoff/$(DESIGN)_sram32 \
	    $(foreach seed,$(SRAM32_DRC_SEEDS),seed$(seed)=$(BUILD_DIR)/signoff/drc_sram32_seed$(seed))
	sed 's/\[/\\[/g; s/\]/\\]/g' $(SRAM32_ECO_LAYOUT)/cells_added.txt > $(SRAM32_ECO_LAYOUT)/cells_added_def.txt
	python3 flow/drc_windows.py --runs default=$(SRAM32_BUILD)/signoff/$(DESIGN)_sram32_eco \
	    $(foreach seed,$(SRAM32_DRC_SEEDS),seed$(seed)=$(BUILD_DIR)/signoff/drc_sram32_eco_seed$(seed)) \
	    --cells $(SRAM32_ECO_LAYOUT)/cells_added_def.txt --def $(SRAM32_ECO_LAYOUT)/$(FINAL_STAGE).def

# Static drop of both revisions with the bump columns at the other four offsets
sram32-bump-range: flow/bump_range.py flow/power_sources.py
	status=0; for design in $(DESIGN)_sram32 $(DESIGN)_sram32_eco; do for origin in $(BUMP_ORIGINS); do \
	    python3 flow/bump_range.py --ir $(SRAM32_BUILD)/signoff/$$design/ir --origin $$origin \
	        --work $(BUILD_DIR)/bump_range/$$design/$$origin --def $(SRAM32_BUILD)/signoff/$$design/layout/final.def \
	        --settings flow/config.mk flow/sram32.mk flow/sram32_power.mk --lef $(PLATFORM_LEFS) --limits signoff/$$design.limits.toml \
	        || status=1; \
	done; done; exit $$status
