# Functional ECOs on the routed slice
# eco1 is the first change on the base's routed slice, and eco2, the delivered
# revision, is the second change on eco1's routed slice.

ECO_BASE ?= $(SLICE)
ECO_TOP_BASE ?= $(ENCAP)
ECO_DIR := build/eco
ECO_REVISIONS := eco1 eco2

# What each revision starts from: a routed slice, and the folder whose rtl/,
# tb/ and model/ it copies before applying its own patches
eco-start-eco1 = $(ECO_BASE)
eco-start-eco2 = $(ECO_DIR)/eco1
eco-source-eco1 = .
eco-source-eco2 = $(ECO_DIR)/eco1
eco-rtl-inputs-eco1 = $(wildcard rtl/*.sv)
eco-rtl-inputs-eco2 = $(ECO_DIR)/eco1/rtl.ok
eco-model-inputs-eco1 = $(wildcard tb/*.sv tb/models/*.sv model/*.py)
eco-model-inputs-eco2 = $(ECO_DIR)/eco1/model.ok
ECO_RTL_PATCH_eco1 := eco/eco1_ppi.patch
ECO_RTL_PATCH_eco2 := eco/eco2_ipv4_udp_checksum.patch
ECO_MODEL_PATCH_eco1 := eco/eco1_ppi_model.patch
ECO_MODEL_PATCH_eco2 := eco/eco2_ipv4_udp_checksum_model.patch
eco-name-eco1 := first ECO
eco-name-eco2 := second ECO

ECO_CHECKS := build/own_checks
ECO_SIGNOFF ?= build/signoff
# The ECO's own thread count, pinned apart from the base flow's, so that a
# revision routes the same way whatever the base was built with
ECO_THREADS ?= 4

# The patch reads cell functions of every flavour the routed database may hold.
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(addprefix $(KIT_LIB)/asap7sc7p5t_,$(addsuffix _$(vt)_SS_nldm_*.lib.gz,INVBUF SIMPLE AO OA)) \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) $(SLICE_MACRO_LIBS)

.PHONY: $(ECO_REVISIONS) $(addsuffix -equiv,$(ECO_REVISIONS)) $(addsuffix -bench,$(ECO_REVISIONS)) \
    $(addsuffix -views,$(ECO_REVISIONS)) $(addsuffix -scan,$(ECO_REVISIONS)) $(addsuffix -clocks,$(ECO_REVISIONS)) \
    $(addsuffix -flat,$(ECO_REVISIONS)) $(addsuffix -gatesim,$(ECO_REVISIONS))
.PRECIOUS: $(ECO_DIR)/%/rtl.ok $(ECO_DIR)/%/model.ok $(ECO_DIR)/%/1_synth.v $(ECO_DIR)/%/base.odb \
    $(ECO_DIR)/%/base.def $(ECO_DIR)/%/6_final.odb $(ECO_DIR)/%/6_final.def $(ECO_DIR)/%/6_final.v \
    $(ECO_DIR)/%/6_final.gds $(ECO_DIR)/%/views/slice_views.ok

# A revision is its routed slice with its counts and frozen table, and the
# patched bench and model that its sign-off runs.
$(ECO_REVISIONS): %: $(ECO_DIR)/%/6_final.gds $(ECO_DIR)/%/cells.txt $(ECO_DIR)/%/frozen.toml $(ECO_DIR)/%/model.ok
$(addsuffix -views,$(ECO_REVISIONS)): %-views: $(ECO_DIR)/%/views/slice_views.ok

# Changed RTL, from the revision before
$(ECO_DIR)/%/rtl.ok: $$(ECO_RTL_PATCH_$$*) $$(eco-rtl-inputs-$$*)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/logs
	cp -r $(eco-source-$*)/rtl $(@D)/rtl
	patch -d $(@D) -p1 < $(ECO_RTL_PATCH_$*)
	touch $@

# Testbench and Python model carrying the change, patched the same way
$(ECO_DIR)/%/model.ok: $$(ECO_MODEL_PATCH_$$*) $$(eco-model-inputs-$$*)
	rm -rf $(@D)/tb $(@D)/model
	mkdir -p $(@D)
	cp -r $(eco-source-$*)/tb $(eco-source-$*)/model $(@D)/
	rm -rf $(@D)/model/__pycache__
	patch -d $(@D) -p1 < $(ECO_MODEL_PATCH_$*)
	sed -e 's|^rtl/|$(@D)/rtl/|' -e 's|^tb/|$(@D)/tb/|' tb/bench.f > $(@D)/bench.f
	touch $@

$(ECO_DIR)/%/1_synth.v: $(ECO_DIR)/%/rtl.ok tools/synth.tcl $(SLICE_SDC) $(SLICE_MACRO_LIBS)
	printf '%s\n' $(patsubst rtl/%,$(@D)/rtl/%,$(SLICE_RTL)) > $(@D)/synth_sources.txt
	$(SYNTHESIZE) gtpu_slice $(@D)/synth_sources.txt $(SLICE_SDC) $(@D) $(ECO_THREADS) "$(SLICE_MACRO_LIBS)" \
	    2>&1 | tee $(@D)/logs/1_synth.log

# The routed database is copied first, since its own flow may rewrite it.
$(ECO_DIR)/%/base.odb $(ECO_DIR)/%/base.def: $$(eco-start-$$*)/6_final.odb $$(eco-start-$$*)/6_final.def
	mkdir -p $(@D)
	cp $(eco-start-$*)/6_final.odb $(@D)/base.odb
	cp $(eco-start-$*)/6_final.def $(@D)/base.def

# The revision's folder holds its routed slice under the flow's own names, so
# that the next revision and the view scripts read it as they read the base.
$(ECO_DIR)/%/6_final.odb $(ECO_DIR)/%/6_final.def $(ECO_DIR)/%/6_final.v: $(ECO_DIR)/%/1_synth.v $(ECO_DIR)/%/base.odb \
    eco/eco.tcl eco/eco_patch.py flow/vt_recover.tcl $(ROUTE_COMMON)
	ECO=$* ECO_DIR=$(CURDIR)/$(@D) RESULTS=$(CURDIR)/$(@D) SDC=$(CURDIR)/$(SLICE_SDC) BASE_DB=$(CURDIR)/$(@D)/base.odb \
	    THREADS=$(ECO_THREADS) \
	    ECO_NETLIST=$(CURDIR)/$(@D)/1_synth.v ECO_SCRIPTS=$(CURDIR)/eco ECO_LIBERTY="$(ECO_LIBERTY)" \
	    $(PLACE_AND_ROUTE) eco/eco.tcl 2>&1 | tee $(@D)/logs/eco.log

$(ECO_DIR)/%/6_final.gds: $(ECO_DIR)/%/6_final.def
	mkdir -p $(@D)/stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(@D)/stream/asap7.lyt --lef-files $(SLICE_GDS_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gtpu_slice -rd in_def=$< \
	    -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(@D)/stream/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/logs/eco_gds.log

# Cells added and moved against the database the revision starts from, with
# the limits of 150 and 1,000
$(ECO_DIR)/%/cells.txt: $(ECO_DIR)/%/6_final.def $(ECO_DIR)/%/base.def eco/eco_count.py
	status=0; python3 eco/eco_count.py $(@D)/base.def $< > $@.part || status=$$?; \
	    grep '^FIGURE' $@.part; mv $@.part $@; exit $$status

# Frozen table of the revision's sign-off, from the patch report of this run
$(ECO_DIR)/%/frozen.toml: $(ECO_DIR)/%/6_final.def eco/frozen_except.py
	python3 eco/frozen_except.py $(@D)/patch.rpt $(@D)/base.def $@

# The routed netlist against the revision's patched RTL, with scan held off
$(addsuffix -equiv,$(ECO_REVISIONS)): %-equiv: $(ECO_DIR)/%/6_final.v
	THREADS=$(ECO_THREADS) $(EQUIVALENCE) gtpu_slice $< $(ECO_DIR)/$* $(ECO_DIR)/$*/equiv 1 \
	    $(ECO_DIR)/$*/synth_sources.txt $(CELL_LIBS) $(SLICE_MACRO_LIBS) 2>&1 | tee $(ECO_DIR)/$*/logs/equiv.log

# Every run of the revision's bench on its RTL, in the project's simulator
$(addsuffix -bench,$(ECO_REVISIONS)): %-bench: $(ECO_DIR)/%/rtl.ok $(ECO_DIR)/%/model.ok designs/gtpu_slice_%.json
	@mkdir -p $(ECO_DIR)/$*/bench
	@rm -f $(ECO_DIR)/$*/bench/summary.txt
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; \
	    print("\n".join(f"{run} +period_ns={period}" for run in design["bench"]["plusargs"]))' \
	    designs/gtpu_slice_$*.json > $(ECO_DIR)/$*/bench/runs.txt
	status=0; number=0; while read -r plusargs; do \
	    number=$$((number + 1)); log=$(ECO_DIR)/$*/bench/run$$number.log; \
	    $(SIMULATE) -f $(ECO_DIR)/$*/bench.f --top gtpu_encap_tb --timescale 1ns/1ps -I $(ECO_DIR)/$*/tb \
	        --seed 1 $$plusargs > $$log 2>&1 || true; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=PASS; \
	    else result=FAIL; status=1; fi; \
	    printf '%-4s %s  %s\n' $$result "$$plusargs" "$$(grep -m 1 '^FIGURE cycles' $$log)" \
	        | tee -a $(ECO_DIR)/$*/bench/summary.txt; \
	done < $(ECO_DIR)/$*/bench/runs.txt; exit $$status

# Views of the revision's slice for its top, one session a corner as for the base
$(ECO_DIR)/%/views/slice_views.ok: $(ECO_DIR)/%/6_final.odb flow/views.tcl flow/checks.tcl tools/hooks.tcl $(SLICE_SDC)
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	    CORNER=$$corner VIEWS=$(CURDIR)/$(@D) DESIGN=gtpu_slice RESULTS=$(CURDIR)/$(ECO_DIR)/$* \
	        SDC=$(CURDIR)/$(SLICE_SDC) THREADS=$(ECO_THREADS) $(PLACE_AND_ROUTE) flow/views.tcl \
	        2>&1 | tee $(ECO_DIR)/$*/logs/views_$$corner.log; \
	done
	touch $@

# The project's own checks, on the revision's slice and on its top. Each
# writes under its own folder of build/own_checks.

# The routed slice has the clock gates that the tree resized, in both
# flavours, which the placed database of the base's scan check does not.
eco-scan-models = $(CELL_MODEL_FILES) $(abspath $(addprefix tb/models/,$(addsuffix _ASAP7_75t_R.sv,ICGx2 ICGx3 ICGx4 ICGx5)) \
    $(filter %.sv,$(gatesim-lvt-models)))

$(addsuffix -scan,$(ECO_REVISIONS)): %-scan: $(ECO_DIR)/%/6_final.odb $(ECO_TOP_BASE)/6_final.odb $$(gatesim-lvt-models)
	$(MAKE) check-scan OWN_CHECKS=$(ECO_CHECKS)/$* SCAN_DB=$(ECO_DIR)/$*/6_final.odb CELL_MODEL_FILES="$(eco-scan-models)"
	$(MAKE) check-scan OWN_CHECKS=$(ECO_CHECKS)/$* SCAN_LEVEL=gtpu_encap SCAN_DB=$(ECO_TOP_BASE)/6_final.odb \
	    SCAN_SLICE_DB=$(ECO_DIR)/$*/6_final.odb CELL_MODEL_FILES="$(eco-scan-models)"

$(addsuffix -clocks,$(ECO_REVISIONS)): %-clocks: $(ECO_DIR)/%/6_final.odb $(ECO_DIR)/%/views/slice_views.ok
	$(MAKE) check-clocks OWN_CHECKS=$(ECO_CHECKS)/$* CLOCK_DB=$(ECO_DIR)/$*/6_final.odb
	$(MAKE) check-clocks OWN_CHECKS=$(ECO_CHECKS)/$* CLOCK_LEVEL=gtpu_encap CLOCK_DB=$(ECO_TOP_BASE)/6_final.odb \
	    SLICE_VIEWS=$(ECO_DIR)/$*/views

# Flat timing reads each level's DEF and times again the worst paths of
# each level's own sign-off, so the revision's runs must be there.
$(addsuffix -flat,$(ECO_REVISIONS)): %-flat: $(ECO_DIR)/%/6_final.def $(ECO_DIR)/%/views/slice_views.ok \
    $(ECO_DIR)/%/top/6_final.def
	$(MAKE) check-flat OWN_CHECKS=$(ECO_CHECKS)/$* FLAT_TOP_DEF=$(ECO_DIR)/$*/top/6_final.def \
	    FLAT_SLICE_DEF=$(ECO_DIR)/$*/6_final.def FLAT_SLICE_LEF=$(ECO_DIR)/$*/views/gtpu_slice.lef \
	    FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF)/gtpu_encap_$* FLAT_SLICE_SIGNOFF=$(ECO_SIGNOFF)/gtpu_slice_$*

# Gate-level bench: the revision's testbench on the top's netlist with the
# revision's slice beside it, synthesized and routed, for the directed runs
# of the revision and the register run
eco-gatesim-runs-eco1 := +test=directed,+directed=tests/cases/directed_eco1.memh \
    +test=directed,+directed=tests/cases/eco1.memh +test=registers
eco-gatesim-runs-eco2 := +test=directed,+directed=tests/cases/directed_eco2.memh \
    +test=directed,+directed=tests/cases/eco2.memh,+errors=tests/cases/eco_both.memh +test=registers

$(addsuffix -gatesim,$(ECO_REVISIONS)): %-gatesim: $(ECO_DIR)/%/6_final.v $(ECO_DIR)/%/1_synth.v $(ECO_DIR)/%/model.ok \
    $(ECO_TOP_BASE)/6_final.v $(ECO_TOP_BASE)/1_synth.v $$(gatesim-lvt-models)
	@mkdir -p $(ECO_CHECKS)/$*/gatesim
	@rm -f $(ECO_CHECKS)/$*/gatesim/summary.txt
	status=0; for netlist in final synth; do \
	    case $$netlist in \
	        final) files="$(ECO_TOP_BASE)/6_final.v $(ECO_DIR)/$*/6_final.v";; \
	        synth) files="$(ECO_TOP_BASE)/1_synth.v $(ECO_DIR)/$*/1_synth.v";; \
	    esac; \
	    number=0; for run in $(eco-gatesim-runs-$*); do \
	        number=$$((number + 1)); log=$(ECO_CHECKS)/$*/gatesim/$$netlist.$$number.log; \
	        start=$$(date +%s); \
	        $(SIMULATE) --top gtpu_encap_tb --threads $(GATESIM_THREADS) --timescale 1ns/1ps -nospecify \
	            -I $(ECO_DIR)/$*/tb $(gatesim-models) $$files $(ECO_DIR)/$*/tb/gtpu_tb_pkg.sv \
	            $(ECO_DIR)/$*/tb/gtpu_encap_tb.sv $${run//,/ } +seed=1 +period_ns=$(GATESIM_PERIOD_NS) > $$log 2>&1 || true; \
	        if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then result=PASS; else result=FAIL; status=1; fi; \
	        printf '%-6s %-4s %5d s  %s\n' $$netlist $$result $$(( $$(date +%s) - start )) "$${run//,/ }" \
	            | tee -a $(ECO_CHECKS)/$*/gatesim/summary.txt; \
	        [ $$result = PASS ] || grep -m 5 -E "BENCH FAIL|%Error|error:" $$log || true; \
	    done; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL"; exit 1; fi

include eco/eco_top.mk
