# spare cells of both levels, against the floorplan step that placed and fixed them
SPARE_PART_LEF = $(TECH_LEF) $(CELL_LEF) $(CORR_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
SPARE_TOP_LEF = $(TECH_LEF) $(CELL_LEF) $(PART_LEF) $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
SPARE_PART_CLUSTERS ?= 24
SPARE_TOP_CLUSTERS ?= 79

# The partition's 24 clusters, all that its utilization can afford, reach only about 21 um at the south edge
# and in the pockets between the macros, so its reach stands as a listed miss up to 21.5 um, which fails
# the check once the reach grows past it.
SPARE_PART_LISTED ?= 21.5
SPARE_PLACED_DEF ?= $(CORR)/4_place.def
SPARE_PART_DEF ?= $(CORR)/final.def
SPARE_PART_REFERENCE ?= $(CORR)/1_floorplan.def
SPARE_TOP_DEF ?= $(TOP)/final.def
SPARE_TOP_REFERENCE ?= $(TOP)/3_reserve.def

.PHONY: spare-check-place spare-check spare-list spare-check-faults share-check-faults

spare-check-place:
	python3 scripts/spare_check.py --level corr_part --def $(SPARE_PLACED_DEF) --reference $(SPARE_PART_REFERENCE) \
		$(SPARE_PART_LEF:%=--lef %) --clusters $(SPARE_PART_CLUSTERS) $(SPARE_PART_LISTED:%=--listed-reach %)

# Both levels are checked before the target fails, so that one run shows every miss.
spare-check:
	status=0; \
	python3 scripts/spare_check.py --level corr_part --def $(SPARE_PART_DEF) --reference $(SPARE_PART_REFERENCE) \
		$(SPARE_PART_LEF:%=--lef %) --clusters $(SPARE_PART_CLUSTERS) $(SPARE_PART_LISTED:%=--listed-reach %) || status=1; \
	python3 scripts/spare_check.py --level dd_tracker --def $(SPARE_TOP_DEF) --reference $(SPARE_TOP_REFERENCE) \
		$(SPARE_TOP_LEF:%=--lef %) $(if $(SPARE_TOP_CLUSTERS),--clusters $(SPARE_TOP_CLUSTERS)) || status=1; \
	exit $$status

# spare cells of both routed levels for the hand-off: instance, cell, location and clock
SPARE_LISTS = build/spares
spare-list: spare-check
	mkdir -p $(SPARE_LISTS)
	python3 scripts/spare_check.py --level corr_part --def $(SPARE_PART_DEF) --reference $(SPARE_PART_REFERENCE) \
		$(SPARE_PART_LEF:%=--lef %) --clusters $(SPARE_PART_CLUSTERS) $(SPARE_PART_LISTED:%=--listed-reach %) \
		--list $(SPARE_LISTS)/corr_part_spares.csv > /dev/null
	python3 scripts/spare_check.py --level dd_tracker --def $(SPARE_TOP_DEF) --reference $(SPARE_TOP_REFERENCE) \
		$(SPARE_TOP_LEF:%=--lef %) $(if $(SPARE_TOP_CLUSTERS),--clusters $(SPARE_TOP_CLUSTERS)) \
		--list $(SPARE_LISTS)/dd_tracker_spares.csv > /dev/null
	wc -l $(SPARE_LISTS)/*.csv

# the spare check on bad copies of a layout, one for each kind of fault, and on the layout itself
# The placed top is the layout, since it passes every kind, the partition's reach being a listed miss.
SPARE_FAULTS ?= build/spare_faults
SPARE_FAULT_DEF ?= $(TOP)/5_place.def
SPARE_FAULT_REFERENCE ?= $(SPARE_TOP_REFERENCE)
SPARE_FAULT_LEF ?= $(SPARE_TOP_LEF)
SPARE_FAULT_CLUSTERS ?= $(SPARE_TOP_CLUSTERS)

spare-check-faults:
	python3 scripts/spare_faults.py --def $(SPARE_FAULT_DEF) --reference $(SPARE_FAULT_REFERENCE) \
		$(SPARE_FAULT_LEF:%=--lef %) --out $(SPARE_FAULTS) -- $(if $(SPARE_FAULT_CLUSTERS),--clusters $(SPARE_FAULT_CLUSTERS))

# the share check's figures with fill put into the functional cells, which it must fail
# The limits repeat those of share-check.
SHARE_FAULTS ?= build/share_faults
SHARE_FIGURES ?= $(FLAT)
SHARE_LEVELS = corr_part $(notdir $(SHARE_TOP))
SHARE_LIMITS = --copies 4 --utilization 54 --tolerance 3 --slvt 25 --hold 10

share-check-faults:
	mkdir -p $(SHARE_FAULTS)
	for level in $(SHARE_LEVELS); do \
		awk 'NR == FNR { figures[$$1] = $$2; next } \
			$$1 == "cells" { $$2 += figures["fill_cells"] } \
			$$1 == "cell_area" { $$2 += figures["fill_area"] } \
			$$1 ~ /^(fill|decap|filler)_(cells|area)$$/ { $$2 = 0 } \
			{ print }' $(SHARE_FIGURES)/shares_$$level.txt $(SHARE_FIGURES)/shares_$$level.txt \
			> $(SHARE_FAULTS)/shares_$$level.txt || exit 1; \
	done
	python3 scripts/share_check.py $(SHARE_LEVELS:%=$(SHARE_FIGURES)/shares_%.txt) $(SHARE_LIMITS)
	! python3 scripts/share_check.py $(SHARE_LEVELS:%=$(SHARE_FAULTS)/shares_%.txt) $(SHARE_LIMITS) \
		> $(SHARE_FAULTS)/share_check.txt
	cat $(SHARE_FAULTS)/share_check.txt
	grep -q "FAIL: partition utilization" $(SHARE_FAULTS)/share_check.txt
	@echo "share-check-faults: PASS, the share check fails with fill counted as functional cells"
