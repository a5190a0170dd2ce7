# Checks of every landing: model, bench with coverage and mutants, flow
# through global placement of the slice, equivalence of that netlist, early
# sign-off of both levels, the floorplan and scan targets, and the project's
# own check benches

CI := build/ci
CHECK_BENCH_FILES := $(wildcard rtl/*.sv) $(wildcard macros/*.v) tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: ci ci-model ci-function ci-flow ci-early ci-targets ci-checks

ci: ci-model ci-function ci-flow ci-early ci-targets ci-checks
	@echo "CI PASS"

ci-model:
	python3 -m unittest discover -s model

ci-function:
	@mkdir -p $(CI)
	signoff run signoff/gtpu_encap.toml --only lock,design,bench,coverage,mutants --out $(CI)/encap_function
	signoff run signoff/gtpu_slice.toml --only lock,design --out $(CI)/slice_design

ci-flow: flow-check

ci-early: $(SLICE)/4_stitch.odb $(ENCAP)/1_synth.v
	@mkdir -p $(CI)
	DB=$(SLICE)/4_stitch.odb DEF=$(CI)/gtpu_slice_stitch.def $(PLACE_AND_ROUTE) scripts/write_def.tcl
	signoff run signoff/gtpu_slice.toml --early $(CI)/gtpu_slice_stitch.def
	signoff run signoff/gtpu_encap.toml --early $(ENCAP)/1_synth.v

ci-targets: $(SLICE)/2_scan.odb $(SLICE)/4_stitch.odb
	LEVEL=gtpu_slice PART=start DB=$(SLICE)/2_scan.odb $(PLACE_AND_ROUTE) scripts/check_targets.tcl
	LEVEL=gtpu_slice PART=placed DB=$(SLICE)/4_stitch.odb $(PLACE_AND_ROUTE) scripts/check_targets.tcl

ci-checks: check-latency check-xprop

.PHONY: check-latency check-xprop
check-latency:
	@mkdir -p $(CI)
	$(SIMULATE) --top lookup_latency_tb -I tb/checks $(CHECK_BENCH_FILES) tb/checks/lookup_latency_tb.sv \
	    2>&1 | tee $(CI)/lookup_latency.log
	grep -q "^CHECK PASS" $(CI)/lookup_latency.log

check-xprop:
	@mkdir -p $(CI)
	$(SIMULATE) --top xprop_tb $(CHECK_BENCH_FILES) tb/checks/xprop_tb.sv 2>&1 | tee $(CI)/xprop.log
	grep -q "^CHECK PASS" $(CI)/xprop.log
