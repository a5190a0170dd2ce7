# Hand-off of the base and of the delivered revision (eco2), at both levels:
# layout, abstract, Liberty and SPEF of each corner, netlist and the SDC of
# each mode, one folder each under build/handoff/REVISION/LEVEL

HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff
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

# Every file is there and not empty, and its sum is listed.
define handoff-sums
	cd $(@D) && for name in $(1).gds $(1).lef $(1).v $(1).func.sdc $(1).shift.sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef); do \
	    [ -s $$name ] || { echo "$(@D)/$$name is missing or empty" >&2; exit 1; }; \
	    sha256sum $$name; \
	done > SHA256SUMS.part && mv SHA256SUMS.part SHA256SUMS
endef

$(HANDOFF)/base/gtpu_slice/SHA256SUMS: $(SLICE)/6_final.gds $(SLICE)/views/slice_views.ok $(SLICE)/6_final.odb \
    scripts/write_netlist.tcl $(SLICE_SDC) $(SLICE_SHIFT_SDC)
	$(call handoff-views,gtpu_slice,$(SLICE)/6_final.gds,$(SLICE_VIEWS))
	$(call handoff-slice-netlist,$(SLICE)/6_final.odb)
	$(call handoff-sums,gtpu_slice)

$(HANDOFF)/base/gtpu_encap/SHA256SUMS: $(ENCAP)/6_final.gds $(ENCAP)/views/encap_views.ok constraints/gtpu_encap.func.sdc \
    constraints/gtpu_encap.shift.sdc
	$(call handoff-views,gtpu_encap,$(ENCAP)/6_final.gds,$(ENCAP)/views)
	cp $(ENCAP)/views/gtpu_encap.v $(@D)/gtpu_encap.v
	$(call handoff-sums,gtpu_encap)

$(HANDOFF)/eco2/gtpu_slice/SHA256SUMS: $(ECO_DIR)/eco2/6_final.gds $(ECO_DIR)/eco2/views/slice_views.ok \
    $(ECO_DIR)/eco2/6_final.odb scripts/write_netlist.tcl $(SLICE_SDC) $(SLICE_SHIFT_SDC)
	$(call handoff-views,gtpu_slice,$(ECO_DIR)/eco2/6_final.gds,$(ECO_DIR)/eco2/views)
	$(call handoff-slice-netlist,$(ECO_DIR)/eco2/6_final.odb)
	$(call handoff-sums,gtpu_slice)

$(HANDOFF)/eco2/gtpu_encap/SHA256SUMS: $(ECO_DIR)/eco2/top/6_final.gds $(ECO_DIR)/eco2/top/views/encap_views.ok \
    constraints/gtpu_encap.func.sdc constraints/gtpu_encap.shift.sdc
	$(call handoff-views,gtpu_encap,$(ECO_DIR)/eco2/top/6_final.gds,$(ECO_DIR)/eco2/top/views)
	cp $(ECO_DIR)/eco2/top/views/gtpu_encap.v $(@D)/gtpu_encap.v
	$(call handoff-sums,gtpu_encap)
