# Top level: synthesis with the slices as black boxes, slice views, floorplan,
# scan, grid, placement, clock tree, routing, layout stream and views

ENCAP := build/gtpu_encap
ENCAP_RTL := $(addprefix rtl/,gtpu_encap.sv gtpu_apb.sv gtpu_regs.sv gtpu_counters.sv gtpu_reset.sv \
    gtpu_lookup.sv gtpu_bank_ram.sv gtpu_sync.sv gtpu_clock_gate.sv gtpu_slice.sv)
ENCAP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib
ENCAP_SDC ?= constraints/gtpu_encap.func.sdc
ENCAP_FLOW := flow/encap/setup.tcl flow/checks.tcl flow/libraries.tcl flow/lefs.tcl
# The super-low-threshold cells' stream, for the cells of the threshold swap
ENCAP_SLVT_GDS := $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
ENCAP_ROUTE_FLOW := flow/encap/corners.tcl flow/encap/clock_report.tcl flow/encap/ingress.tcl flow/checks.tcl tools/hooks.tcl

# Slice views, written where the sign-off configuration looks for them, from
# the latest slice database that the top should see
SLICE_VIEWS := build/gtpu_slice/views
SLICE_VIEW_DB ?= build/gtpu_slice/6_final.odb
SLICE_VIEW_SDC := constraints/gtpu_slice.func.sdc
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/,gtpu_slice.lef gtpu_slice_ss.lib gtpu_slice_tt.lib gtpu_slice_ff.lib)

# Every stage reads the slice's views through setup.tcl or corners.tcl, so
# they count among each stage's inputs. Without them the global placement of
# a build whose views had changed was kept, made with the old views.
ENCAP_FLOW += $(SLICE_VIEW_FILES)
ENCAP_ROUTE_FLOW += $(SLICE_VIEW_FILES)

# save_image writes nothing in GUI mode here, so the picture is drawn without it
ENCAP_DRAW := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# The top's stages run on eight threads unless make is told otherwise.
ENCAP_THREADS ?= 8
$(ENCAP)/%: THREADS = $(ENCAP_THREADS)

encap-env = DESIGN=gtpu_encap RESULTS=$(CURDIR)/$(ENCAP) REPORTS=$(CURDIR)/$(ENCAP) \
    SDC=$(CURDIR)/$(ENCAP_SDC) VIEWS=$(CURDIR)/$(SLICE_VIEWS)

.PHONY: encap encap-synth encap-views encap-floorplan encap-scan encap-pdn encap-global encap-stitch encap-place \
    encap-picture encap-cts encap-grt encap-route encap-vt encap-final encap-gds encap-route-picture encap-views-out clean-encap
encap: encap-gds encap-picture encap-route-picture encap-views-out
encap-synth: $(ENCAP)/1_synth.v
encap-views: $(SLICE_VIEW_FILES)
encap-floorplan: $(ENCAP)/2_floorplan.odb
encap-scan: $(ENCAP)/2_scan.odb
encap-pdn: $(ENCAP)/3_pdn.odb
encap-global: $(ENCAP)/4_global.odb
encap-stitch: $(ENCAP)/4_stitch.odb
encap-place: $(ENCAP)/4_place.odb
encap-picture: $(ENCAP)/place.png
encap-cts: $(ENCAP)/5_cts.odb
encap-grt: $(ENCAP)/6_grt.odb
encap-route: $(ENCAP)/6_route.odb
encap-vt: $(ENCAP)/6_vt.odb
encap-final: $(ENCAP)/6_final.odb
encap-gds: $(ENCAP)/6_final.gds
encap-route-picture: $(ENCAP)/route.png
encap-views-out: $(ENCAP)/views/encap_views.ok

$(ENCAP)/hash/%.sha: FORCE
	@mkdir -p $(@D) $(ENCAP)/logs
	@new=$$(mktemp $@.XXXXXX); sha256sum $(filter-out FORCE,$^) | sed 's|  $(CURDIR)/|  |' > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ENCAP)/hash/synth.sha: tools/synth.tcl tools/tools.mk $(ENCAP_RTL) $(ENCAP_SDC) $(ENCAP_MACRO_LIBS)
$(ENCAP)/hash/views.sha: flow/encap/slice_views.tcl flow/checks.tcl $(SLICE_VIEW_SDC) $(SLICE_VIEW_DB)
$(ENCAP)/hash/floorplan.sha: flow/encap/floorplan.tcl $(ENCAP_FLOW) $(ENCAP_SDC) $(ENCAP)/1_synth.v $(SLICE_VIEW_FILES)
$(ENCAP)/hash/scan.sha: flow/scan_swap.tcl flow/checks.tcl flow/libraries.tcl $(ENCAP)/2_floorplan.odb
$(ENCAP)/hash/pdn.sha: flow/encap/pdn.tcl $(ENCAP_FLOW) $(ENCAP)/2_scan.odb
$(ENCAP)/hash/global.sha: flow/encap/place_global.tcl $(ENCAP_FLOW) $(ENCAP_SDC) $(ENCAP)/3_pdn.odb
$(ENCAP)/hash/stitch.sha: flow/encap/scan_stitch.tcl flow/encap/chains.tcl $(ENCAP_FLOW) $(ENCAP_SDC) $(ENCAP)/4_global.odb
$(ENCAP)/hash/place.sha: flow/encap/place.tcl flow/encap/report.tcl flow/encap/chains.tcl tools/hooks.tcl $(ENCAP_FLOW) $(ENCAP_SDC) \
    $(ENCAP)/4_stitch.odb
$(ENCAP)/hash/picture.sha: flow/encap/picture.tcl $(ENCAP)/4_place.def
$(ENCAP)/hash/cts.sha: flow/encap/cts.tcl $(ENCAP_ROUTE_FLOW) $(ENCAP_SDC) $(SLICE_VIEW_FILES) $(ENCAP)/4_place.odb
$(ENCAP)/hash/grt.sha: flow/encap/route_global.tcl $(ENCAP_ROUTE_FLOW) $(ENCAP_SDC) $(ENCAP)/5_cts.odb
$(ENCAP)/hash/route.sha: flow/encap/route_detail.tcl $(ENCAP_ROUTE_FLOW) $(ENCAP_SDC) $(ENCAP)/6_grt.odb
$(ENCAP)/hash/vt.sha: flow/encap/vt_swap.tcl flow/encap/slvt.tcl flow/vt_recover.tcl $(ENCAP_ROUTE_FLOW) $(ENCAP_SDC) $(ENCAP)/6_route.odb
$(ENCAP)/hash/final.sha: flow/encap/final.tcl flow/encap/chains.tcl flow/encap/slvt.tcl $(ENCAP_ROUTE_FLOW) $(ENCAP_SDC) \
    $(ENCAP)/6_vt.odb
$(ENCAP)/hash/gds.sha: flow/encap/stream.py $(ENCAP)/6_final.def $(SLICE)/6_final.gds $(ENCAP_SLVT_GDS)
$(ENCAP)/hash/route_picture.sha: flow/encap/picture.tcl $(ENCAP)/6_final.def
$(ENCAP)/hash/encap_views.sha: flow/encap/views.tcl flow/encap/corners.tcl flow/encap/slvt.tcl tools/hooks.tcl $(ENCAP_SDC) $(SLICE_VIEW_FILES) \
    $(ENCAP)/6_final.odb

# The slices stay black boxes: their ports come from the slice RTL, their
# contents from the slice's own flow.
$(ENCAP)/1_synth.v: $(ENCAP)/hash/synth.sha
	printf '%s\n' $(ENCAP_RTL) > $(ENCAP)/synth_sources.txt
	$(SYNTHESIZE) gtpu_encap $(ENCAP)/synth_sources.txt $(ENCAP_SDC) $(ENCAP) $(THREADS) "$(ENCAP_MACRO_LIBS)" gtpu_slice \
	    2>&1 | tee $(ENCAP)/logs/1_synth.log

# One session a corner, so that each view has only its own corner's delays.
# Once the slice's own flow has written its routed views, the top takes those
# and never writes placed ones over them.
ifeq ($(wildcard $(SLICE_VIEWS)/slice_views.ok),)
$(SLICE_VIEW_FILES) &: $(ENCAP)/hash/views.sha
	mkdir -p $(SLICE_VIEWS)
	for corner in SS TT FF; do \
	    CORNER=$$corner VIEWS=$(CURDIR)/$(SLICE_VIEWS) SLICE_DB=$(CURDIR)/$(SLICE_VIEW_DB) \
	        SLICE_SDC=$(CURDIR)/$(SLICE_VIEW_SDC) $(PLACE_AND_ROUTE) flow/encap/slice_views.tcl \
	        2>&1 | tee $(ENCAP)/logs/views_$$corner.log; \
	done
else
$(SLICE_VIEW_FILES): ;
endif

$(ENCAP)/2_floorplan.odb: $(ENCAP)/hash/floorplan.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/floorplan.tcl 2>&1 | tee $(ENCAP)/logs/2_floorplan.log

# The slice's swap script serves the top unchanged: the slices are blocks, not flops.
$(ENCAP)/2_scan.odb: $(ENCAP)/hash/scan.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/scan_swap.tcl 2>&1 | tee $(ENCAP)/logs/2_scan.log

$(ENCAP)/3_pdn.odb: $(ENCAP)/hash/pdn.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/pdn.tcl 2>&1 | tee $(ENCAP)/logs/3_pdn.log

$(ENCAP)/4_global.odb: $(ENCAP)/hash/global.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/place_global.tcl 2>&1 | tee $(ENCAP)/logs/4_global.log

$(ENCAP)/4_stitch.odb: $(ENCAP)/hash/stitch.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/scan_stitch.tcl 2>&1 | tee $(ENCAP)/logs/4_stitch.log

$(ENCAP)/4_place.odb $(ENCAP)/4_place.def &: $(ENCAP)/hash/place.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/place.tcl 2>&1 | tee $(ENCAP)/logs/4_place.log

$(ENCAP)/place.png: $(ENCAP)/hash/picture.sha
	$(encap-env) DEF=$(CURDIR)/$(ENCAP)/4_place.def IMAGE=$(CURDIR)/$@ $(ENCAP_DRAW) flow/encap/picture.tcl \
	    2>&1 | tee $(ENCAP)/logs/picture.log

$(ENCAP)/5_cts.odb: $(ENCAP)/hash/cts.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/cts.tcl 2>&1 | tee $(ENCAP)/logs/5_cts.log

$(ENCAP)/6_grt.odb: $(ENCAP)/hash/grt.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/route_global.tcl 2>&1 | tee $(ENCAP)/logs/6_grt.log

$(ENCAP)/6_route.odb: $(ENCAP)/hash/route.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/route_detail.tcl 2>&1 | tee $(ENCAP)/logs/6_route.log

# Threshold swap: an ECO of the routed database, with the swapped cells in
# reports/6_vt_swaps.rpt
$(ENCAP)/6_vt.odb: $(ENCAP)/hash/vt.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/vt_swap.tcl 2>&1 | tee $(ENCAP)/logs/6_vt.log

$(ENCAP)/6_final.odb $(ENCAP)/6_final.def $(ENCAP)/6_final.v &: $(ENCAP)/hash/final.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/final.tcl 2>&1 | tee $(ENCAP)/logs/6_final.log

# Layout stream: the kit's cells and the slice's own stream merged into the
# DEF, with the super-low-threshold cells that the top's threshold swap uses. The banks have no layout in the kit and stay empty cells. The
# technology file's LEF paths count from the DEF's folder.
ENCAP_GDS_LEFS := $(addprefix $(KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef) \
    $(CURDIR)/$(SLICE_VIEWS)/gtpu_slice.lef

$(ENCAP)/6_final.gds: $(ENCAP)/hash/gds.sha
	mkdir -p $(ENCAP)/stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(ENCAP)/stream/asap7.lyt --lef-files $(ENCAP_GDS_LEFS) --reference-dir $(ENCAP)
	klayout -zz -rd design_name=gtpu_encap -rd in_def=$(ENCAP)/6_final.def -rd cell_files="$(SLICE_CELL_GDS) $(ENCAP_SLVT_GDS)" \
	    -rd block_files=$(SLICE)/6_final.gds -rd allow_empty='fake.*' -rd out_file=$@ \
	    -rd tech_file=$(ENCAP)/stream/asap7.lyt -r flow/encap/stream.py 2>&1 | tee $(ENCAP)/logs/6_gds.log

$(ENCAP)/route.png: $(ENCAP)/hash/route_picture.sha
	$(encap-env) DEF=$(CURDIR)/$(ENCAP)/6_final.def IMAGE=$(CURDIR)/$@ $(ENCAP_DRAW) flow/encap/picture.tcl \
	    2>&1 | tee $(ENCAP)/logs/route_picture.log

# Hand-off views of the top, one session a corner: Liberty and SPEF of each,
# with the abstract, netlist and constraints
$(ENCAP)/views/encap_views.ok: $(ENCAP)/hash/encap_views.sha
	mkdir -p $(ENCAP)/views
	for corner in SS TT FF; do \
	    CORNER=$$corner OUT=$(CURDIR)/$(ENCAP)/views $(encap-env) $(PLACE_AND_ROUTE) flow/encap/views.tcl \
	        2>&1 | tee $(ENCAP)/logs/encap_views_$$corner.log; \
	done
	cp $(ENCAP)/6_final.v $(ENCAP)/views/gtpu_encap.v
	cp $(ENCAP_SDC) $(ENCAP)/views/gtpu_encap.sdc
	touch $@

clean-encap:
	rm -rf $(ENCAP)

# The small picture of the routed top that the README shows, written here
# from the final DEF and committed with this rule as its generator
readme-picture: $(ENCAP)/6_final.def
	mkdir -p doc/images
	DEF=$(CURDIR)/$< IMAGE=$(CURDIR)/doc/images/layout.png VIEWS=$(CURDIR)/$(SLICE_VIEWS) WIDTH=640 \
	    $(ENCAP_DRAW) flow/encap/picture.tcl
