# Hand-off of the base and of the delivered revision (eco2), at both levels:
# layout, abstract, Liberty and SPEF of each corner, netlist, the SDC of each
# mode, and each mode's SDC resolved at each corner, one folder each under
# build/handoff/REVISION/LEVEL

HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SDC_FLOW := flow/handoff.mk flow/handoff_sdc.tcl flow/checks.tcl flow/encap/slvt.tcl tools/hooks.tcl
HANDOFF_FOLDERS := $(foreach revision,base eco2,$(addprefix $(HANDOFF)/$(revision)/,gtpu_slice gtpu_encap))

.PHONY: handoff
handoff: $(addsuffix /SHA256SUMS,$(HANDOFF_FOLDERS))

# handoff-views LEVEL, GDS, VIEWS: the layout, and the abstract, Liberty and
# SPEF that the level's view rule wrote
define handoff-views
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(2) $(@D)/$(1).gds
	cp $(3)/$(1).lef $(@D)/$(1).lef
	for corner in $(HANDOFF_CORNERS); do cp $(3)/$(1)_$$corner.lib $(3)/$(1)_$$corner.spef $(@D)/; done
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(@D)/
endef

# The slice's final netlist holds its fill and tap cells, so the hand-off
# netlist is written again without them, as the top's is.
define handoff-slice-netlist
	DB=$(1) NETLIST=$(CURDIR)/$(@D)/gtpu_slice.v $(PLACE_AND_ROUTE) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { cat $(@D)/netlist.log; false; }
	rm $(@D)/netlist.log
endef

# handoff-resolved-sdc LEVEL, DATABASE, SLICE VIEWS (top only): each mode's
# SDC written again at each corner with every port delay's reference register
# named (LEVEL.MODE.CORNER.sdc), so that it loads without the sign-off's
# helper. A second session reads the written file alone, and its worst slacks
# must equal those of the session that read the mode's own SDC. Figures and
# logs go beside the folder, in LEVEL.sdc_check.
define handoff-resolved-sdc
	rm -rf $(@D).sdc_check
	mkdir -p $(@D).sdc_check
	set -e; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in ss) tag=SS;; tt) tag=TT;; ff) tag=FF;; esac; \
	    for source in 1 0; do \
	        LEVEL=$(1) CORNER=$$tag DB=$(CURDIR)/$(2) SPEF=$(CURDIR)/$(@D)/$(1)_$$corner.spef \
	            SLICE_LIB=$(if $(3),$(CURDIR)/$(3)/gtpu_slice_$$corner.lib) SDC=$(CURDIR)/constraints/$(1).$$mode.sdc \
	            OUT=$(CURDIR)/$(@D)/$(1).$$mode.$$corner.sdc SOURCE=$$source \
	            FIGURES=$(CURDIR)/$(@D).sdc_check/$$mode.$$corner.$$source.txt \
	            $(PLACE_AND_ROUTE) flow/handoff_sdc.tcl > $(@D).sdc_check/$$mode.$$corner.$$source.log 2>&1 \
	            || { tail -n 20 $(@D).sdc_check/$$mode.$$corner.$$source.log; exit 1; }; \
	    done; \
	    cmp $(@D).sdc_check/$$mode.$$corner.1.txt $(@D).sdc_check/$$mode.$$corner.0.txt \
	        || { echo "$(@D)/$(1).$$mode.$$corner.sdc times the level otherwise than its mode's SDC" >&2; exit 1; }; \
	done; done
	$(call handoff-sdc-bad,$(1),$(2),$(3))
endef

# The comparison must fail on two bad copies of the functional SS file: one
# with its reference registers taken out, which must be read and give other
# figures, and one that sources the helper again, which the session must
# refuse for that reason.
handoff-bad-env = LEVEL=$(1) CORNER=SS DB=$(CURDIR)/$(2) SPEF=$(CURDIR)/$(@D)/$(1)_ss.spef \
    SLICE_LIB=$(if $(3),$(CURDIR)/$(3)/gtpu_slice_ss.lib) SDC=$(CURDIR)/constraints/$(1).func.sdc SOURCE=0 \
    OUT=$(CURDIR)/$(@D).sdc_check/bad_$(4).sdc FIGURES=$(CURDIR)/$(@D).sdc_check/bad_$(4).txt
define handoff-sdc-bad
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(@D)/$(1).func.ss.sdc > $(@D).sdc_check/bad_reference.sdc
	! grep -q reference_pin $(@D).sdc_check/bad_reference.sdc
	$(call handoff-bad-env,$(1),$(2),$(3),reference) $(PLACE_AND_ROUTE) flow/handoff_sdc.tcl \
	    > $(@D).sdc_check/bad_reference.log 2>&1 || { tail -n 20 $(@D).sdc_check/bad_reference.log; exit 1; }
	! cmp $(@D).sdc_check/func.ss.1.txt $(@D).sdc_check/bad_reference.txt
	sed '1i source /opt/signoff/sdc.tcl' $(@D)/$(1).func.ss.sdc > $(@D).sdc_check/bad_helper.sdc
	! $(call handoff-bad-env,$(1),$(2),$(3),helper) $(PLACE_AND_ROUTE) flow/handoff_sdc.tcl \
	    > $(@D).sdc_check/bad_helper.log 2>&1
	grep 'still needs the helper' $(@D).sdc_check/bad_helper.log
endef

# Every file is there and not empty, and its sum is listed.
define handoff-sums
	cd $(@D) && for name in $(1).gds $(1).lef $(1).v $(1).func.sdc $(1).shift.sdc \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner).sdc)) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef); do \
	    [ -s $$name ] || { echo "$(@D)/$$name is missing or empty" >&2; exit 1; }; \
	    sha256sum $$name; \
	done > SHA256SUMS.part && mv SHA256SUMS.part SHA256SUMS
endef

$(HANDOFF)/base/gtpu_slice/SHA256SUMS: $(SLICE)/6_final.gds $(SLICE)/views/slice_views.ok $(SLICE)/6_final.odb \
    scripts/write_netlist.tcl $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(HANDOFF_SDC_FLOW)
	$(call handoff-views,gtpu_slice,$(SLICE)/6_final.gds,$(SLICE_VIEWS))
	$(call handoff-slice-netlist,$(SLICE)/6_final.odb)
	$(call handoff-resolved-sdc,gtpu_slice,$(SLICE)/6_final.odb)
	$(call handoff-sums,gtpu_slice)

$(HANDOFF)/base/gtpu_encap/SHA256SUMS: $(ENCAP)/6_final.gds $(ENCAP)/views/encap_views.ok constraints/gtpu_encap.func.sdc \
    constraints/gtpu_encap.shift.sdc $(HANDOFF_SDC_FLOW)
	$(call handoff-views,gtpu_encap,$(ENCAP)/6_final.gds,$(ENCAP)/views)
	cp $(ENCAP)/views/gtpu_encap.v $(@D)/gtpu_encap.v
	$(call handoff-resolved-sdc,gtpu_encap,$(ENCAP)/6_final.odb,$(SLICE_VIEWS))
	$(call handoff-sums,gtpu_encap)

$(HANDOFF)/eco2/gtpu_slice/SHA256SUMS: $(ECO_DIR)/eco2/6_final.gds $(ECO_DIR)/eco2/views/slice_views.ok \
    $(ECO_DIR)/eco2/6_final.odb scripts/write_netlist.tcl $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(HANDOFF_SDC_FLOW)
	$(call handoff-views,gtpu_slice,$(ECO_DIR)/eco2/6_final.gds,$(ECO_DIR)/eco2/views)
	$(call handoff-slice-netlist,$(ECO_DIR)/eco2/6_final.odb)
	$(call handoff-resolved-sdc,gtpu_slice,$(ECO_DIR)/eco2/6_final.odb)
	$(call handoff-sums,gtpu_slice)

$(HANDOFF)/eco2/gtpu_encap/SHA256SUMS: $(ECO_DIR)/eco2/top/6_final.gds $(ECO_DIR)/eco2/top/views/encap_views.ok \
    constraints/gtpu_encap.func.sdc constraints/gtpu_encap.shift.sdc $(HANDOFF_SDC_FLOW) $(ECO_TOP_BASE)/6_final.odb
	$(call handoff-views,gtpu_encap,$(ECO_DIR)/eco2/top/6_final.gds,$(ECO_DIR)/eco2/top/views)
	cp $(ECO_DIR)/eco2/top/views/gtpu_encap.v $(@D)/gtpu_encap.v
	$(call handoff-resolved-sdc,gtpu_encap,$(ECO_TOP_BASE)/6_final.odb,$(ECO_DIR)/eco2/views)
	$(call handoff-sums,gtpu_encap)
