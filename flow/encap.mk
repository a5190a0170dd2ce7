# Top level: synthesis with the slices as black boxes, slice views, floorplan, grid and placement

ENCAP := build/gtpu_encap
ENCAP_RTL := $(addprefix rtl/,gtpu_encap.sv gtpu_apb.sv gtpu_regs.sv gtpu_counters.sv gtpu_reset.sv \
    gtpu_lookup.sv gtpu_bank_ram.sv gtpu_sync.sv gtpu_clock_gate.sv gtpu_slice.sv)
ENCAP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib
ENCAP_SDC ?= constraints/gtpu_encap.func.sdc
ENCAP_FLOW := flow/encap/setup.tcl flow/checks.tcl flow/libraries.tcl flow/lefs.tcl

# Slice views, written where the sign-off configuration looks for them, from
# the latest slice database that the top should see
SLICE_VIEWS := build/gtpu_slice/views
SLICE_VIEW_DB ?= build/gtpu_slice/4_place.odb
SLICE_VIEW_SDC := constraints/gtpu_slice.func.sdc
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/,gtpu_slice.lef gtpu_slice_ss.lib gtpu_slice_tt.lib gtpu_slice_ff.lib)

# save_image writes nothing in GUI mode here, so the picture is drawn without it
ENCAP_DRAW := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

encap-env = DESIGN=gtpu_encap RESULTS=$(CURDIR)/$(ENCAP) REPORTS=$(CURDIR)/$(ENCAP) \
    SDC=$(CURDIR)/$(ENCAP_SDC) VIEWS=$(CURDIR)/$(SLICE_VIEWS)

.PHONY: encap encap-synth encap-views encap-floorplan encap-pdn encap-place encap-picture clean-encap
encap: encap-place encap-picture
encap-synth: $(ENCAP)/1_synth.v
encap-views: $(SLICE_VIEW_FILES)
encap-floorplan: $(ENCAP)/2_floorplan.odb
encap-pdn: $(ENCAP)/3_pdn.odb
encap-place: $(ENCAP)/4_place.odb
encap-picture: $(ENCAP)/place.png

$(ENCAP)/hash/%.sha: FORCE
	@mkdir -p $(@D) $(ENCAP)/logs
	@sha256sum $(filter-out FORCE,$^) | sed 's|  $(CURDIR)/|  |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENCAP)/hash/synth.sha: tools/synth.tcl tools/tools.mk $(ENCAP_RTL) $(ENCAP_SDC) $(ENCAP_MACRO_LIBS)
$(ENCAP)/hash/views.sha: flow/encap/slice_views.tcl flow/checks.tcl $(SLICE_VIEW_SDC) $(SLICE_VIEW_DB)
$(ENCAP)/hash/floorplan.sha: flow/encap/floorplan.tcl $(ENCAP_FLOW) $(ENCAP_SDC) $(ENCAP)/1_synth.v $(SLICE_VIEW_FILES)
$(ENCAP)/hash/pdn.sha: flow/encap/pdn.tcl $(ENCAP_FLOW) $(ENCAP)/2_floorplan.odb
$(ENCAP)/hash/place.sha: flow/encap/place.tcl flow/encap/report.tcl $(ENCAP_FLOW) $(ENCAP_SDC) $(ENCAP)/3_pdn.odb
$(ENCAP)/hash/picture.sha: flow/encap/picture.tcl $(ENCAP)/4_place.def

# The slices stay black boxes: their ports come from the slice RTL, their
# contents from the slice's own flow.
$(ENCAP)/1_synth.v: $(ENCAP)/hash/synth.sha
	printf '%s\n' $(ENCAP_RTL) > $(ENCAP)/synth_sources.txt
	$(SYNTHESIZE) gtpu_encap $(ENCAP)/synth_sources.txt $(ENCAP_SDC) $(ENCAP) $(THREADS) "$(ENCAP_MACRO_LIBS)" gtpu_slice \
	    2>&1 | tee $(ENCAP)/logs/1_synth.log

# One session a corner, so that each view has only its own corner's delays
$(SLICE_VIEW_FILES) &: $(ENCAP)/hash/views.sha
	mkdir -p $(SLICE_VIEWS)
	for corner in SS TT FF; do \
	    CORNER=$$corner VIEWS=$(CURDIR)/$(SLICE_VIEWS) SLICE_DB=$(CURDIR)/$(SLICE_VIEW_DB) \
	        SLICE_SDC=$(CURDIR)/$(SLICE_VIEW_SDC) $(PLACE_AND_ROUTE) flow/encap/slice_views.tcl \
	        2>&1 | tee $(ENCAP)/logs/views_$$corner.log; \
	done

$(ENCAP)/2_floorplan.odb: $(ENCAP)/hash/floorplan.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/floorplan.tcl 2>&1 | tee $(ENCAP)/logs/2_floorplan.log

$(ENCAP)/3_pdn.odb: $(ENCAP)/hash/pdn.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/pdn.tcl 2>&1 | tee $(ENCAP)/logs/3_pdn.log

$(ENCAP)/4_place.odb $(ENCAP)/4_place.def &: $(ENCAP)/hash/place.sha
	$(encap-env) $(PLACE_AND_ROUTE) flow/encap/place.tcl 2>&1 | tee $(ENCAP)/logs/4_place.log

$(ENCAP)/place.png: $(ENCAP)/hash/picture.sha
	$(encap-env) $(ENCAP_DRAW) flow/encap/picture.tcl 2>&1 | tee $(ENCAP)/logs/picture.log

clean-encap:
	rm -rf $(ENCAP)
