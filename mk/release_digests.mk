# digests of the released layouts, which the metal-only change of release 2.1 must start from
RELEASE ?= 2.0
RELEASE_COMMIT ?= 73bd109
RELEASE_DIGESTS = flow/dd_tracker/release_$(subst .,_,$(RELEASE)).digests
DIGEST_BUILD ?= build
ECO_START_BUILD ?= build
LAYER_NAMES = --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt
DIGEST_LEVELS = corr_part dd_tracker

.PHONY: release-digests eco-start-check eco-start-check-fault eco-masks mask-xor-fault

release-digests:
	python3 scripts/layout_digest.py --write $(RELEASE_DIGESTS) \
		--source "the release $(RELEASE) build (commit $(RELEASE_COMMIT)) by make release-digests" \
		$(foreach level,$(DIGEST_LEVELS),$(level)=$(DIGEST_BUILD)/$(level))

# The check reads the layouts as they stand and builds nothing, so a stale build fails here rather than
# being rebuilt from newer sources.
eco-start-check:
	@python3 scripts/layout_digest.py --check $(RELEASE_DIGESTS) $(LAYER_NAMES) \
		$(foreach level,$(DIGEST_LEVELS),$(level)=$(ECO_START_BUILD)/$(level)) \
		|| { echo "eco-start-check FAIL: the layouts in $(ECO_START_BUILD) are not those of release $(RELEASE)"; exit 1; }
	@echo "eco-start-check PASS: the layouts in $(ECO_START_BUILD) are those of release $(RELEASE)"

# the start check on a copy of the build with one component moved by a site in the top's DEF
DIGEST_FAULT = build/digest_fault
eco-start-check-fault:
	rm -rf $(DIGEST_FAULT)
	for level in $(DIGEST_LEVELS); do \
		mkdir -p $(DIGEST_FAULT)/$$level && cp $(ECO_START_BUILD)/$$level/final.def $(ECO_START_BUILD)/$$level/final.gds $(DIGEST_FAULT)/$$level/ || exit 1; \
	done
	perl -i -pe 'if (/^COMPONENTS/ .. /^END COMPONENTS/ and !$$moved and s/(\+ PLACED \( )(-?\d+)/$$1 . ($$2 + 54)/e) { $$moved = 1; print STDERR "moved: $$_" }' \
		$(DIGEST_FAULT)/dd_tracker/final.def
	@if $(MAKE) --no-print-directory eco-start-check ECO_START_BUILD=$(DIGEST_FAULT) > $(DIGEST_FAULT)/check.log 2>&1; then \
		cat $(DIGEST_FAULT)/check.log; echo "eco-start-check-fault FAIL: the check passed a moved component"; exit 1; \
	fi
	@cat $(DIGEST_FAULT)/check.log
	@grep -q "^layout-digest: dd_tracker final.def differs" $(DIGEST_FAULT)/check.log \
		|| { echo "eco-start-check-fault FAIL: the check failed without naming dd_tracker final.def"; exit 1; }
	@echo "eco-start-check-fault PASS: the check stopped on the moved component and named dd_tracker final.def"

# layers that differ between the 2.0 top and the 2.1 top
MASK_BEFORE ?= $(TOP)/final.gds
MASK_AFTER ?= $(ECO)/final.gds
MASK_LIST ?= $(ECO)/changed_masks.txt

eco-masks:
	mkdir -p $(dir $(MASK_LIST))
	python3 scripts/mask_xor.py $(MASK_BEFORE) $(MASK_AFTER) $(LAYER_NAMES) --threads $(THREADS) --out $(MASK_LIST)

# the XOR check on a copy of the 2.0 top with one box added on M6 (60/0) in the top cell
MASK_FAULT = build/mask_fault
mask-xor-fault:
	rm -rf $(MASK_FAULT)
	mkdir -p $(MASK_FAULT)
	python3 -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.top_cell().shapes(layout.layer(60, 0)).insert(db.DBox(100, 50, 101, 51)); layout.write(sys.argv[2])" \
		$(MASK_BEFORE) $(MASK_FAULT)/final.gds
	@if $(MAKE) --no-print-directory eco-masks MASK_AFTER=$(MASK_FAULT)/final.gds MASK_LIST=$(MASK_FAULT)/changed_masks.txt \
		> $(MASK_FAULT)/check.log 2>&1; then \
		cat $(MASK_FAULT)/check.log; echo "mask-xor-fault FAIL: the XOR check passed a shape added on M6"; exit 1; \
	fi
	@cat $(MASK_FAULT)/check.log
	@grep -q "^mask-xor FAIL: .*60/0 M6" $(MASK_FAULT)/check.log \
		|| { echo "mask-xor-fault FAIL: the XOR check failed without naming M6"; exit 1; }
	@echo "mask-xor-fault PASS: the XOR check stopped on the shape added on M6 and named it"
