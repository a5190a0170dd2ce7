# Implementation flow of the GTP-U encapsulation engine

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDEXPANSION:

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := $(CURDIR)/flow
export THREADS

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slice partition
SLICE := build/gtpu_slice
SLICE_RTL := $(addprefix rtl/,gtpu_slice.sv gtpu_intake.sv gtpu_cfg.sv gtpu_ext.sv gtpu_fixup.sv \
    gtpu_xbar.sv gtpu_align.sv gtpu_tmpl_ram.sv gtpu_chain_ram.sv gtpu_fifo_ram.sv \
    gtpu_clock_gate.sv gtpu_sync.sv)
SLICE_MACRO_LIBS := $(addprefix $(KIT_LIB)/,fakeram7_64x256.lib fakeram_256x128.lib fakeregfile_64x64.lib)
CELL_LIBS := $(foreach vt,RVT LVT,$(wildcard $(addprefix $(KIT_LIB)/asap7sc7p5t_,$(addsuffix _$(vt)_SS_nldm_*.lib.gz,INVBUF SIMPLE AO OA)) \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
SLICE_SDC := constraints/gtpu_slice.func.sdc
SLICE_SHIFT_SDC := constraints/gtpu_slice.shift.sdc
FLOW_COMMON := flow/checks.tcl flow/libraries.tcl flow/lefs.tcl tools/hooks.tcl
ROUTE_COMMON := flow/checks.tcl flow/corners.tcl flow/stage_reports.tcl

slice-env = DESIGN=gtpu_slice RESULTS=$(CURDIR)/$(SLICE) SDC=$(CURDIR)/$(SLICE_SDC)

.PHONY: all synth floorplan scan pdn global stitch place picture cts grt route vt final gds route-picture slice-views \
    equiv equiv-stitch flow-check versions clean-slice FORCE
all: gds route-picture slice-views

synth: $(SLICE)/1_synth.v
floorplan: $(SLICE)/2_floorplan.odb
scan: $(SLICE)/2_scan.odb
pdn: $(SLICE)/3_pdn.odb
global: $(SLICE)/4_global.odb
stitch: $(SLICE)/4_stitch.odb
place: $(SLICE)/4_place.odb
picture: $(SLICE)/place.png
cts: $(SLICE)/5_cts.odb
grt: $(SLICE)/6_grt.odb
route: $(SLICE)/6_route.odb
vt: $(SLICE)/6_vt.odb
final: $(SLICE)/6_final.odb
gds: $(SLICE)/6_final.gds
route-picture: $(SLICE)/route.png
slice-views: $(SLICE)/views/slice_views.ok

# The flow that every landing runs: through global placement, with its checks,
# and the last netlist proved equal to the RTL
flow-check: $(SLICE)/4_stitch.odb $(SLICE)/shift_mode.ok equiv-stitch

equiv: $(SLICE)/1_synth.v
	$(EQUIVALENCE) gtpu_slice $< $(SLICE) $(SLICE)/equiv/synth 0 $(SLICE)/synth_sources.txt \
	    $(CELL_LIBS) $(SLICE_MACRO_LIBS) 2>&1 | tee $(SLICE)/logs/equiv_synth.log

equiv-stitch: $(SLICE)/4_stitch.odb
	$(EQUIVALENCE) gtpu_slice $(SLICE)/4_stitch.v $(SLICE) $(SLICE)/equiv/stitch 1 $(SLICE)/synth_sources.txt \
	    $(CELL_LIBS) $(SLICE_MACRO_LIBS) 2>&1 | tee $(SLICE)/logs/equiv_stitch.log

# Stages rerun when the content of their inputs changes, not their dates.
# Each stamp is rewritten only when the hashes of its inputs differ.
$(SLICE)/hash/%.sha: FORCE
	@mkdir -p $(@D) $(SLICE)/logs
	@new=$$(mktemp $@.XXXXXX); sha256sum $(filter-out FORCE,$^) | sed 's|  $(CURDIR)/|  |' > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SLICE)/hash/synth.sha: tools/synth.tcl tools/tools.mk $(SLICE_RTL) $(SLICE_SDC) $(SLICE_MACRO_LIBS)
$(SLICE)/hash/floorplan.sha: flow/floorplan.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE)/1_synth.v
$(SLICE)/hash/scan.sha: flow/scan_swap.tcl $(FLOW_COMMON) $(SLICE)/2_floorplan.odb
$(SLICE)/hash/pdn.sha: flow/pdn.tcl $(FLOW_COMMON) $(SLICE)/2_scan.odb
$(SLICE)/hash/global.sha: flow/place_global.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE)/3_pdn.odb
$(SLICE)/hash/stitch.sha: flow/scan_stitch.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE)/4_global.odb
$(SLICE)/hash/place.sha: flow/place_detail.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE)/4_stitch.odb
$(SLICE)/hash/picture.sha: flow/picture.tcl $(SLICE)/4_place.def
$(SLICE)/hash/cts.sha: flow/cts.tcl flow/scan_order.tcl $(ROUTE_COMMON) $(SLICE_SDC) $(SLICE)/4_place.odb
$(SLICE)/hash/grt.sha: flow/route_global.tcl flow/tie_share.tcl $(ROUTE_COMMON) $(SLICE_SDC) $(SLICE)/5_cts.odb
$(SLICE)/hash/route.sha: flow/route_detail.tcl $(ROUTE_COMMON) $(SLICE_SDC) $(SLICE)/6_grt.odb
$(SLICE)/hash/vt.sha: flow/vt.tcl flow/vt_recover.tcl $(ROUTE_COMMON) $(SLICE_SDC) $(SLICE)/6_route.odb
$(SLICE)/hash/final.sha: flow/final.tcl $(ROUTE_COMMON) $(SLICE_SDC) $(SLICE)/6_vt.odb
$(SLICE)/hash/gds.sha: $(SLICE)/6_final.def
$(SLICE)/hash/route_picture.sha: flow/picture.tcl $(SLICE)/6_final.def
$(SLICE)/hash/slice_views.sha: flow/views.tcl flow/checks.tcl tools/hooks.tcl $(SLICE_SDC) $(SLICE)/6_final.odb
$(SLICE)/hash/shift_mode.sha: flow/check_mode.tcl $(FLOW_COMMON) $(SLICE_SHIFT_SDC) $(SLICE)/4_stitch.odb

$(SLICE)/1_synth.v: $(SLICE)/hash/synth.sha
	printf '%s\n' $(SLICE_RTL) > $(SLICE)/synth_sources.txt
	$(SYNTHESIZE) gtpu_slice $(SLICE)/synth_sources.txt $(SLICE_SDC) $(SLICE) $(THREADS) "$(SLICE_MACRO_LIBS)" \
	    2>&1 | tee $(SLICE)/logs/1_synth.log

$(SLICE)/2_floorplan.odb: $(SLICE)/hash/floorplan.sha
	$(slice-env) $(PLACE_AND_ROUTE) flow/floorplan.tcl 2>&1 | tee $(SLICE)/logs/2_floorplan.log

$(SLICE)/2_scan.odb: $(SLICE)/hash/scan.sha
	$(slice-env) $(PLACE_AND_ROUTE) flow/scan_swap.tcl 2>&1 | tee $(SLICE)/logs/2_scan.log

$(SLICE)/3_pdn.odb: $(SLICE)/hash/pdn.sha
	$(slice-env) $(PLACE_AND_ROUTE) flow/pdn.tcl 2>&1 | tee $(SLICE)/logs/3_pdn.log

$(SLICE)/4_global.odb: $(SLICE)/hash/global.sha
	$(slice-env) $(PLACE_AND_ROUTE) flow/place_global.tcl 2>&1 | tee $(SLICE)/logs/4_global.log

$(SLICE)/4_stitch.odb: $(SLICE)/hash/stitch.sha
	$(slice-env) $(PLACE_AND_ROUTE) flow/scan_stitch.tcl 2>&1 | tee $(SLICE)/logs/4_stitch.log

$(SLICE)/4_place.odb $(SLICE)/4_place.def &: $(SLICE)/hash/place.sha
	$(slice-env) $(PLACE_AND_ROUTE) flow/place_detail.tcl 2>&1 | tee $(SLICE)/logs/4_place.log

$(SLICE)/5_cts.odb: $(SLICE)/hash/cts.sha
	$(slice-env) $(PLACE_AND_ROUTE) flow/cts.tcl 2>&1 | tee $(SLICE)/logs/5_cts.log

$(SLICE)/6_grt.odb: $(SLICE)/hash/grt.sha
	$(slice-env) $(PLACE_AND_ROUTE) flow/route_global.tcl 2>&1 | tee $(SLICE)/logs/6_grt.log

$(SLICE)/6_route.odb: $(SLICE)/hash/route.sha
	$(slice-env) $(PLACE_AND_ROUTE) flow/route_detail.tcl 2>&1 | tee $(SLICE)/logs/6_route.log

$(SLICE)/6_vt.odb: $(SLICE)/hash/vt.sha
	$(slice-env) $(PLACE_AND_ROUTE) flow/vt.tcl 2>&1 | tee $(SLICE)/logs/6_vt.log

$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v &: $(SLICE)/hash/final.sha
	$(slice-env) $(PLACE_AND_ROUTE) flow/final.tcl 2>&1 | tee $(SLICE)/logs/6_final.log

# Layout stream: the cells' GDS merged into the DEF by the flow's script. The
# technology file's LEF paths count from the DEF's folder, or the vias are lost.
# The fakerams have no layout in the kit and stay empty cells, black boxes to
# the decks.
KIT := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
SLICE_GDS_LEFS := $(addprefix $(KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef fakeregfile_64x64.lef)
SLICE_CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds

$(SLICE)/6_final.gds: $(SLICE)/hash/gds.sha
	mkdir -p $(SLICE)/stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(SLICE)/stream/asap7.lyt --lef-files $(SLICE_GDS_LEFS) --reference-dir $(SLICE)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gtpu_slice -rd in_def=$(SLICE)/6_final.def \
	    -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(SLICE)/stream/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE)/logs/6_gds.log

$(SLICE)/route.png: $(SLICE)/hash/route_picture.sha
	DEF=$(CURDIR)/$(SLICE)/6_final.def IMAGE=$(CURDIR)/$@ $(DRAW) flow/picture.tcl 2>&1 | tee $(SLICE)/logs/route_picture.log

# Views for the top, one session a corner, with the routed tree and extracted
# wires: abstract, Liberty and SPEF of each corner. The top's own rule writes
# the same abstract and Liberty files, so this one ends in a stamp.
$(SLICE)/views/slice_views.ok: $(SLICE)/hash/slice_views.sha
	mkdir -p $(SLICE)/views
	for corner in SS TT FF; do \
	    CORNER=$$corner VIEWS=$(CURDIR)/$(SLICE)/views $(slice-env) $(PLACE_AND_ROUTE) flow/views.tcl \
	        2>&1 | tee $(SLICE)/logs/views_$$corner.log; \
	done
	touch $@

# The shift mode's constraints, read strictly on the stitched slice
$(SLICE)/shift_mode.ok: $(SLICE)/hash/shift_mode.sha
	DESIGN=gtpu_slice RESULTS=$(CURDIR)/$(SLICE) SDC=$(CURDIR)/$(SLICE_SHIFT_SDC) \
	    $(PLACE_AND_ROUTE) flow/check_mode.tcl 2>&1 | tee $(SLICE)/logs/shift_mode.log
	touch $@

$(SLICE)/place.png: $(SLICE)/hash/picture.sha
	DEF=$(CURDIR)/$(SLICE)/4_place.def IMAGE=$(CURDIR)/$@ $(DRAW) flow/picture.tcl 2>&1 | tee $(SLICE)/logs/picture.log

versions:
	@$(TOOL_VERSIONS)

# Only what this flow writes; the slice's views for the top stay.
clean-slice:
	rm -rf $(SLICE)/hash $(SLICE)/logs $(SLICE)/reports $(SLICE)/stages $(SLICE)/equiv \
	    $(SLICE)/[1-6]_* $(SLICE)/synth_* $(SLICE)/reference.* $(SLICE)/shift_mode.ok $(SLICE)/place.png \
	    $(SLICE)/route.png $(SLICE)/stream

# Top level
include flow/encap.mk
include eco/eco.mk
include flow/handoff.mk
include ci.mk
-include scripts/checks.mk
include signoff.mk
include scripts/gatesim.mk
