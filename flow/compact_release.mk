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
	grep -o '^ *- [^ ]*' $(COMPACT_ECO_LAYOUT)/$(FINAL_STAGE).def | sed 's/^ *- //' | sort > $(COMPACT_ECO_LAYOUT)/cells.txt
	grep -o '^ *- [^ ]*' $(COMPACT_BUILD)/layout/6_final.def | sed 's/^ *- //' | sort > $(COMPACT_BUILD)/layout/cells.txt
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
