# Top of each revision: the base top's routed database as it is, with the
# revision's slice views and layout in every slice instance. Nothing of the
# top is placed or routed again.

eco-top-lefs = $(addprefix $(KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef) \
    $(CURDIR)/$(ECO_DIR)/$*/views/gtpu_slice.lef

# What each revision's top starts from
eco-top-start-eco1 = $(ECO_TOP_BASE)
eco-top-start-eco2 = $(ECO_DIR)/eco1/top

.PHONY: $(addsuffix -top,$(ECO_REVISIONS))
$(addsuffix -top,$(ECO_REVISIONS)): %-top: $(ECO_DIR)/%/top/6_final.gds $(ECO_DIR)/%/top/views/encap_views.ok
.PRECIOUS: $(ECO_DIR)/%/top/6_final.def $(ECO_DIR)/%/top/6_final.gds $(ECO_DIR)/%/top/views/encap_views.ok

# The top's DEF, copied unchanged from the revision it starts from
$(ECO_DIR)/%/top/6_final.def: $$(eco-top-start-$$*)/6_final.def
	mkdir -p $(@D)
	cp $< $@

# Timing views of the top over the revision's slice views, one session a
# corner, with the top's own extraction, abstract and netlist
$(ECO_DIR)/%/top/views/encap_views.ok: $(ECO_DIR)/%/views/slice_views.ok $(ECO_TOP_BASE)/6_final.odb \
    $(ECO_TOP_BASE)/6_final.v flow/encap/views.tcl flow/encap/corners.tcl flow/encap/slvt.tcl tools/hooks.tcl $(ENCAP_SDC)
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	    CORNER=$$corner OUT=$(CURDIR)/$(@D) VIEWS=$(CURDIR)/$(ECO_DIR)/$*/views DESIGN=gtpu_encap \
	        RESULTS=$(abspath $(ECO_TOP_BASE)) SDC=$(CURDIR)/$(ENCAP_SDC) THREADS=$(ECO_THREADS) \
	        $(PLACE_AND_ROUTE) flow/encap/views.tcl 2>&1 | tee $(ECO_DIR)/$*/logs/top_views_$$corner.log; \
	done
	cp $(ECO_TOP_BASE)/6_final.v $(@D)/gtpu_encap.v
	touch $@

# Layout: the top's DEF with the kit's cells and the revision's slice stream.
# The technology file's LEF paths count from the DEF's folder.
$(ECO_DIR)/%/top/6_final.gds: $(ECO_DIR)/%/top/6_final.def $(ECO_DIR)/%/6_final.gds $(ECO_DIR)/%/views/slice_views.ok \
    flow/encap/stream.py $(ENCAP_SLVT_GDS)
	mkdir -p $(@D)/stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(@D)/stream/asap7.lyt --lef-files $(eco-top-lefs) --reference-dir $(@D)
	klayout -zz -rd design_name=gtpu_encap -rd in_def=$< -rd cell_files="$(SLICE_CELL_GDS) $(ENCAP_SLVT_GDS)" \
	    -rd block_files=$(ECO_DIR)/$*/6_final.gds -rd allow_empty='fake.*' -rd out_file=$@ \
	    -rd tech_file=$(@D)/stream/asap7.lyt -r flow/encap/stream.py 2>&1 | tee $(ECO_DIR)/$*/logs/top_gds.log

# The top of a revision is the base top, unchanged. The sign-off's frozen
# check refuses a start that equals the final layout, so this stands in: the
# revision's top DEF must be the base top's, with no cell added or moved.
.PHONY: $(addsuffix -top-frozen,$(ECO_REVISIONS))
$(addsuffix -top-frozen,$(ECO_REVISIONS)): %-top-frozen: $(ECO_DIR)/%/top/6_final.def
	python3 eco/eco_count.py $(ECO_TOP_BASE)/6_final.def $< > $(ECO_DIR)/$*/top/cells.txt
	grep '^FIGURE' $(ECO_DIR)/$*/top/cells.txt
	grep -qx 'FIGURE eco_cells_added 0' $(ECO_DIR)/$*/top/cells.txt
	grep -qx 'FIGURE eco_cells_moved 0' $(ECO_DIR)/$*/top/cells.txt
	grep -qx 'FIGURE eco_cells_removed 0' $(ECO_DIR)/$*/top/cells.txt
	grep -qx 'FIGURE eco_cells_resized 0' $(ECO_DIR)/$*/top/cells.txt
	cmp $(ECO_TOP_BASE)/6_final.def $<
	@echo "CHECK PASS"
