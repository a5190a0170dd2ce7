# Every level from a clean checkout to GDS, the whole sign-off of each, and
# the project's own checks, then both ECO revisions at both levels. Each step
# runs even when an earlier one fails; the summary at the end names the
# failures and the release verdicts.

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASE := build/signoff_release

.PHONY: signoff signoff-level
signoff:
	@status=0; results=""; rm -f $(SIGNOFF_RELEASE)/verdicts.txt; \
	for step in \
	    "build:$(MAKE) all encap" \
	    "slice sign-off:$(MAKE) signoff-level SIGNOFF_CONFIG=signoff/gtpu_slice.toml" \
	    "top sign-off:$(MAKE) signoff-level SIGNOFF_CONFIG=signoff/gtpu_encap.toml" \
	    "slice targets:$(MAKE) ci-targets" \
	    "top targets:$(MAKE) encap-targets" \
	    "scan shift:$(MAKE) check-scan" \
	    "top scan shift:$(MAKE) check-scan SCAN_LEVEL=gtpu_encap" \
	    "clock spread:$(MAKE) check-clocks" \
	    "top clock spread:$(MAKE) check-clocks CLOCK_LEVEL=gtpu_encap" \
	    "flat timing:$(MAKE) check-flat" \
	    "lookup latency:$(MAKE) check-latency" \
	    "unknown outputs:$(MAKE) check-xprop" \
	    $(SIGNOFF_ECO_STEPS) ; do \
	    name=$${step%%:*}; command=$${step#*:}; \
	    echo "=== $$name: $$command"; \
	    if eval "$$command"; then results="$$results\nPASS  $$name"; \
	    else results="$$results\nFAIL  $$name"; status=1; fi; \
	done; \
	printf "$$results\n"; \
	if [ -f $(SIGNOFF_RELEASE)/verdicts.txt ]; then echo "release runs:"; cat $(SIGNOFF_RELEASE)/verdicts.txt; fi; \
	exit $$status

# One level's whole sign-off. Where it passes, the level is run again against
# the release bars, in a folder of its own so that the levels check of the top
# still reads the first run, and the release verdict line is kept.
signoff-level:
	@mkdir -p $(SIGNOFF_RELEASE)
	@name=$(basename $(notdir $(SIGNOFF_CONFIG))); status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_RELEASE)/$$name.run.log || status=$$?; \
	if [ "$$(tail -n 1 $(SIGNOFF_RELEASE)/$$name.run.log | cut -d ' ' -f 1-2)" = "SIGNOFF PASS" ]; then \
	    signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_RELEASE)/$$name 2>&1 \
	        | tee $(SIGNOFF_RELEASE)/$$name.release.log || status=$$?; \
	    tail -n 1 $(SIGNOFF_RELEASE)/$$name.release.log | tee -a $(SIGNOFF_RELEASE)/verdicts.txt; \
	fi; \
	exit $$status

.PHONY: encap-targets
encap-targets: $(ENCAP)/4_place.odb
	LEVEL=gtpu_encap PART=placed DB=$(ENCAP)/4_place.odb $(PLACE_AND_ROUTE) scripts/check_targets.tcl
