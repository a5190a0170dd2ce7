# Every level from a clean checkout to GDS, the whole sign-off of each, and
# the project's own checks. Each step runs even when an earlier one fails;
# the summary at the end names the failures.

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	@status=0; results=""; \
	for step in \
	    "build:$(MAKE) all encap" \
	    "slice sign-off:signoff run signoff/gtpu_slice.toml $(SIGNOFF_FLAGS)" \
	    "top sign-off:signoff run signoff/gtpu_encap.toml $(SIGNOFF_FLAGS)" \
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
	printf "$$results\n"; exit $$status

.PHONY: encap-targets
encap-targets: $(ENCAP)/4_place.odb
	LEVEL=gtpu_encap PART=placed DB=$(ENCAP)/4_place.odb $(PLACE_AND_ROUTE) scripts/check_targets.tcl
