# Functional ECOs on the routed slice

# Folder of the routed database that the ECOs start from
ECO_BASE ?= $(SLICE)
ECO_DIR := build/eco
ECO_PATCH_eco1 := eco/eco1_ppi.patch
ECO_PATCH_eco2 := eco/eco2_ipv4_udp_checksum.patch

# Steps of make signoff for the two revisions
SIGNOFF_ECO_STEPS = "first ECO:$(MAKE) eco1 eco1-equiv eco1-sim" "first ECO sign-off:signoff run signoff/gtpu_slice_eco1.toml" \
    "second ECO:$(MAKE) eco2 eco2-equiv eco2-sim" "second ECO sign-off:signoff run signoff/gtpu_slice_eco2.toml"

# The patch reads cell functions of every flavour the routed database may hold.
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(addprefix $(KIT_LIB)/asap7sc7p5t_,$(addsuffix _$(vt)_SS_nldm_*.lib.gz,INVBUF SIMPLE AO OA)) \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) $(SLICE_MACRO_LIBS)

.PHONY: eco1 eco2 eco1-equiv eco2-equiv eco1-sim eco2-sim
.PRECIOUS: $(ECO_DIR)/%/rtl.ok $(ECO_DIR)/%/1_synth.v $(ECO_DIR)/%/base.odb $(ECO_DIR)/%/base.def \
    $(ECO_DIR)/%/6_eco.odb $(ECO_DIR)/%/6_eco.def $(ECO_DIR)/%/6_eco.v
eco1 eco2: %: $(ECO_DIR)/%/6_eco.gds $(ECO_DIR)/%/cells.txt $(ECO_DIR)/%/frozen.toml

# Changed RTL
$(ECO_DIR)/%/rtl.ok: $$(ECO_PATCH_$$*) $(SLICE_RTL)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/logs
	cp -r rtl $(@D)/rtl
	patch -d $(@D) -p1 < $<
	touch $@

$(ECO_DIR)/%/1_synth.v: $(ECO_DIR)/%/rtl.ok tools/synth.tcl $(SLICE_SDC) $(SLICE_MACRO_LIBS)
	printf '%s\n' $(patsubst rtl/%,$(@D)/rtl/%,$(SLICE_RTL)) > $(@D)/synth_sources.txt
	$(SYNTHESIZE) gtpu_slice $(@D)/synth_sources.txt $(SLICE_SDC) $(@D) $(THREADS) "$(SLICE_MACRO_LIBS)" \
	    2>&1 | tee $(@D)/logs/1_synth.log

# The routed database is copied first, since its own flow may rewrite it.
$(ECO_DIR)/%/base.odb $(ECO_DIR)/%/base.def: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.def
	mkdir -p $(@D)
	cp $(ECO_BASE)/6_final.odb $(@D)/base.odb
	cp $(ECO_BASE)/6_final.def $(@D)/base.def

$(ECO_DIR)/%/6_eco.odb $(ECO_DIR)/%/6_eco.def $(ECO_DIR)/%/6_eco.v: $(ECO_DIR)/%/1_synth.v $(ECO_DIR)/%/base.odb \
    eco/eco.tcl eco/eco_patch.py $(ROUTE_COMMON)
	ECO=$* ECO_DIR=$(CURDIR)/$(@D) RESULTS=$(CURDIR)/$(@D) SDC=$(CURDIR)/$(SLICE_SDC) BASE_DB=$(CURDIR)/$(@D)/base.odb ECO_NETLIST=$(CURDIR)/$(@D)/1_synth.v \
	    ECO_SCRIPTS=$(CURDIR)/eco ECO_LIBERTY="$(ECO_LIBERTY)" $(PLACE_AND_ROUTE) eco/eco.tcl 2>&1 | tee $(@D)/logs/eco.log

$(ECO_DIR)/%/6_eco.gds: $(ECO_DIR)/%/6_eco.def
	mkdir -p $(@D)/stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(@D)/stream/asap7.lyt --lef-files $(SLICE_GDS_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gtpu_slice -rd in_def=$< \
	    -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(@D)/stream/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/logs/eco_gds.log

# Cells added and moved against the base, with the limits of 150 and 1,000
$(ECO_DIR)/%/cells.txt: $(ECO_DIR)/%/6_eco.def $(ECO_DIR)/%/base.def eco/eco_count.py
	status=0; python3 eco/eco_count.py $(@D)/base.def $< > $@.part || status=$$?; \
	    grep '^FIGURE' $@.part; mv $@.part $@; exit $$status

# Frozen table of the revision's sign-off, from the patch report of this run
$(ECO_DIR)/%/frozen.toml: $(ECO_DIR)/%/6_eco.def eco/frozen_except.py
	python3 eco/frozen_except.py $(@D)/patch.rpt $(@D)/base.def $@

# The ECO netlist against its patched RTL, with scan held off
eco1-equiv eco2-equiv: %-equiv: $(ECO_DIR)/%/6_eco.v
	$(EQUIVALENCE) gtpu_slice $< $(ECO_DIR)/$* $(ECO_DIR)/$*/equiv 1 $(ECO_DIR)/$*/synth_sources.txt \
	    $(CELL_LIBS) $(SLICE_MACRO_LIBS) 2>&1 | tee $(ECO_DIR)/$*/logs/equiv.log

# Directed cases of the revision, with the model's expected egress
eco1-sim eco2-sim: %-sim: $(ECO_DIR)/%/rtl.ok
	sed 's|^rtl/|$(ECO_DIR)/$*/rtl/|' tb/bench.f > $(ECO_DIR)/$*/bench.f
	$(SIMULATE) -f $(ECO_DIR)/$*/bench.f --top gtpu_encap_tb -I tb +test=directed +directed=tests/cases/$*.memh \
	    --seed 1 2>&1 | tee $(ECO_DIR)/$*/logs/sim.log
