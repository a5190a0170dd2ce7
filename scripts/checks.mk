# Own checks of what sign-off does not measure: scan shift, clock tree
# spread and flat timing across the hierarchy

OWN_CHECKS := build/own_checks
CHECK_THREADS ?= 2
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(addprefix $(CELL_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
    SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)

.PHONY: check-scan check-clocks check-flat

# Scan shift
# SCAN_LEVEL is gtpu_slice or gtpu_encap. The top's netlist holds the slices
# as instances, so their own netlist is read beside it.
SCAN_LEVEL ?= gtpu_slice
SCAN_DB ?= build/$(SCAN_LEVEL)/4_place.odb
SCAN_SLICE_DB ?= build/gtpu_slice/4_place.odb
SCAN_DIR ?= $(OWN_CHECKS)/scan/$(SCAN_LEVEL)
SCAN_NETLIST ?= $(SCAN_DIR)/netlist.v
SCAN_SLICE_NETLIST ?= $(SCAN_DIR)/gtpu_slice.v
scan-chains-gtpu_slice := 4
scan-chains-gtpu_encap := 20
scan-netlists = $(SCAN_NETLIST) $(if $(filter gtpu_encap,$(SCAN_LEVEL)),$(SCAN_SLICE_NETLIST))

$(SCAN_DIR)/netlist.v: $(SCAN_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(PLACE_AND_ROUTE) scripts/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; false; }

$(SCAN_DIR)/gtpu_slice.v: $(SCAN_SLICE_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(PLACE_AND_ROUTE) scripts/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; false; }

# The kit's models are for RVT only. The LVT and super-low-threshold cells
# are the same functions, so the models are copied under their names for the
# run.
$(OWN_CHECKS)/cells/%_L.v: $(CELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(OWN_CHECKS)/cells/%_SL.v: $(CELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

check-scan: $(scan-netlists) $(patsubst $(CELL_MODELS)/%.v,$(OWN_CHECKS)/cells/%_L.v,$(CELL_MODEL_FILES)) \
    $(patsubst $(CELL_MODELS)/%.v,$(OWN_CHECKS)/cells/%_SL.v,$(CELL_MODEL_FILES))
	@mkdir -p $(SCAN_DIR)
	@echo "scan check of $(SCAN_LEVEL) on $(scan-netlists) (from $(SCAN_DB))"
	python3 scripts/scan_chains.py --top $(SCAN_LEVEL) --chains $(scan-chains-$(SCAN_LEVEL)) \
	    --include $(SCAN_DIR)/chains.svh $(scan-netlists) | tee $(SCAN_DIR)/trace.log
	printf '%s\n' $(CELL_MODEL_FILES) $(abspath $(filter $(OWN_CHECKS)/cells/%,$^)) \
	    $(abspath tb/models/flops.sv tb/models/ICGx1_ASAP7_75t_R.sv $(wildcard macros/*.v)) \
	    $(abspath $(scan-netlists) tb/checks/scan_shift_tb.sv) > $(SCAN_DIR)/files.f
	cd $(SCAN_DIR) && $(SIMULATE) -f files.f -nospecify -I . +define+SCAN_TOP=$(SCAN_LEVEL) \
	    $(if $(filter gtpu_encap,$(SCAN_LEVEL)),+define+SCAN_PCLK) --top scan_shift_tb --threads $(CHECK_THREADS) \
	    2>&1 | tee shift.log
	grep -q "^CHECK PASS" $(SCAN_DIR)/shift.log

# Clock tree
# Until the tree is built, the placed database is checked and fails.
CLOCK_LEVEL ?= gtpu_slice
CLOCK_DB ?= $(firstword $(wildcard build/$(CLOCK_LEVEL)/6_final.odb build/$(CLOCK_LEVEL)/5_cts.odb) \
    build/$(CLOCK_LEVEL)/4_place.odb)
CLOCK_SPEF ?=
CLOCK_SDC ?= constraints/$(CLOCK_LEVEL).func.sdc
CLOCK_DIR := $(OWN_CHECKS)/clocks/$(CLOCK_LEVEL)

check-clocks:
	@mkdir -p $(CLOCK_DIR)
	status=0; for corner in SS FF; do \
	    LEVEL=$(CLOCK_LEVEL) CORNER=$$corner DB=$(CLOCK_DB) SDC=$(CLOCK_SDC) SPEF=$(CLOCK_SPEF) \
	        VIEWS=$(SLICE_VIEWS) SLICE_RESULT=$(OWN_CHECKS)/clocks/gtpu_slice/$$corner.log \
	        $(PLACE_AND_ROUTE) scripts/check_clocks.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 || status=1; \
	    grep -E "^(level|database|constraints|parasitics|FIGURE|FAIL|CHECK)" $(CLOCK_DIR)/$$corner.log; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL"; exit 1; fi

# Flat timing
# The top's netlist with the slice's netlist under each of u_slice0 to
# u_slice3, one session for each mode and corner. Both levels' netlists and
# parasitics come from their DEF, extracted as sign-off extracts them, and the
# two SPEF files are joined into one flat file. The sessions run in OpenSTA,
# the timer inside sign-off's OpenROAD, since the place-and-route tool's own
# timer read some slice paths up to 31 ps apart from sign-off. Each session
# also times the worst paths of both levels' sign-off again, so those runs,
# on the same layouts, must be there.
FLAT_BUILD ?= build
FLAT_DIR ?= $(OWN_CHECKS)/flat
FLAT_TOP_DEF ?= $(FLAT_BUILD)/gtpu_encap/6_final.def
FLAT_SLICE_DEF ?= $(FLAT_BUILD)/gtpu_slice/6_final.def
FLAT_SLICE_LEF ?= $(FLAT_BUILD)/gtpu_slice/views/gtpu_slice.lef
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/gtpu_encap.v
FLAT_SLICE_NETLIST ?= $(FLAT_DIR)/gtpu_slice.v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/gtpu_encap.spef
FLAT_SLICE_SPEF ?= $(FLAT_DIR)/gtpu_slice.spef
FLAT_SPEF ?= $(FLAT_DIR)/gtpu_encap.flat.spef
FLAT_TOP_SIGNOFF ?= $(FLAT_BUILD)/signoff/gtpu_encap
FLAT_SLICE_SIGNOFF ?= $(FLAT_BUILD)/signoff/gtpu_slice
FLAT_CONSTRAINTS ?= constraints
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_EXTRACT := openroad -no_init -exit
FLAT_TIMER := sta -no_init -exit

# The kit's clock gates time CLK to GCLK under the condition ENA + !ENA * SE,
# and with SE held at 1 (the shift mode) the timer passes no clock through
# them, so a quarter of the top's registers had none. Sign-off reads that arc
# without the condition, so the check does the same, on copies of the files.
flat-seq-libs := $(foreach vt,RVT LVT,$(foreach corner,$(FLAT_CORNERS),\
    $(FLAT_DIR)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLAT_DIR)/lib/%.lib: $(KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/pin \(/ { gclk = /pin \(GCLK\)/ } /timing \(\) \{/ { arc = 1 } /internal_power/ { arc = 0 } \
	    gclk && arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { next } { print }' $< > $@

flat-sessions := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat-logs := $(patsubst %,$(FLAT_DIR)/%.log,$(flat-sessions))
flat-inputs := $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_SPEF) $(flat-seq-libs)

$(FLAT_DIR)/gtpu_slice.v $(FLAT_DIR)/gtpu_slice.spef &: $(FLAT_SLICE_DEF) scripts/extract_level.tcl
	@mkdir -p $(@D)
	DEF=$< NETLIST=$(FLAT_DIR)/gtpu_slice.v SPEF=$(FLAT_DIR)/gtpu_slice.spef \
	    MACRO_LEFS="$(addprefix $(KIT)/lef/,fakeram7_64x256.lef fakeram_256x128.lef fakeregfile_64x64.lef)" \
	    $(FLAT_EXTRACT) scripts/extract_level.tcl > $(FLAT_DIR)/gtpu_slice.extract.log 2>&1 \
	    || { cat $(FLAT_DIR)/gtpu_slice.extract.log; false; }

$(FLAT_DIR)/gtpu_encap.v $(FLAT_DIR)/gtpu_encap.spef &: $(FLAT_TOP_DEF) $(FLAT_SLICE_LEF) scripts/extract_level.tcl
	@mkdir -p $(@D)
	DEF=$< NETLIST=$(FLAT_DIR)/gtpu_encap.v SPEF=$(FLAT_DIR)/gtpu_encap.spef \
	    MACRO_LEFS="$(KIT)/lef/fakeram7_2048x39.lef $(FLAT_SLICE_LEF)" \
	    $(FLAT_EXTRACT) scripts/extract_level.tcl > $(FLAT_DIR)/gtpu_encap.extract.log 2>&1 \
	    || { cat $(FLAT_DIR)/gtpu_encap.extract.log; false; }

$(FLAT_DIR)/gtpu_encap.flat.spef: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) scripts/merge_spef.py
	@mkdir -p $(@D)
	python3 scripts/merge_spef.py --top $(FLAT_TOP_SPEF) --block $(FLAT_SLICE_SPEF) \
	    --instances u_slice0 u_slice1 u_slice2 u_slice3 --out $@

# A session that fails still leaves its log, so that every session runs and
# the summary below judges them all.
$(flat-logs): $(FLAT_DIR)/%.log: $(flat-inputs) scripts/check_flat.tcl
	-MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) FLAT_DIR=$(FLAT_DIR) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    SPEF=$(FLAT_SPEF) SEQ_LIB_DIR=$(FLAT_DIR)/lib \
	    SDC=$(FLAT_CONSTRAINTS)/gtpu_encap.$(firstword $(subst _, ,$*)).sdc \
	    TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) SLICE_SIGNOFF=$(FLAT_SLICE_SIGNOFF) \
	    $(FLAT_TIMER) -threads $(CHECK_THREADS) scripts/check_flat.tcl > $@ 2>&1

check-flat:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(flat-logs)
	@$(MAKE) --no-print-directory $(flat-logs) || true
	@status=0; for session in $(flat-sessions); do \
	    log=$(FLAT_DIR)/$$session.log; \
	    echo "== $$session"; \
	    if [ -f $$log ]; then \
	        grep -E "^(mode|netlists|parasitics|constraints|reference|derates|FIGURE|worst|FAIL|CHECK)" $$log; \
	    else \
	        echo "FAIL no session log"; \
	    fi; \
	    grep -q "^CHECK PASS$$" $$log 2>/dev/null || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL"; exit 1; fi

# Bad input
# The slice's parasitics with the resistance of one clock net ten times too
# high. The known slice paths clocked through that net must then read apart
# from the slice's sign-off, so the check must fail on them.
FLAT_BAD_NET ?= clknet_leaf_36_clk
flat-bad-dir := $(FLAT_DIR)/bad_spef

.PHONY: check-flat-bad-spef

check-flat-bad-spef: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	@mkdir -p $(flat-bad-dir)
	awk -v net=$(FLAT_BAD_NET) ' \
	    $$1 == "*NAME_MAP" { names = 1 } \
	    names && $$2 == net { id = $$1 } \
	    $$1 == "*D_NET" { names = 0; inside = ($$2 == id || $$2 == net) } \
	    $$1 == "*RES" { resistors = inside } \
	    $$1 == "*END" { resistors = 0 } \
	    resistors && NF == 4 { $$4 *= 10; scaled++ } \
	    { print } \
	    END { print "scaled " scaled + 0 " resistors of " net > "/dev/stderr"; exit !scaled }' \
	    $(FLAT_SLICE_SPEF) > $(flat-bad-dir)/gtpu_slice.bad.spef
	@if $(MAKE) --no-print-directory check-flat FLAT_DIR=$(flat-bad-dir) FLAT_MODES=func FLAT_CORNERS=SS \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(flat-bad-dir)/gtpu_slice.bad.spef \
	    FLAT_SPEF=$(flat-bad-dir)/gtpu_encap.flat.spef; then \
	    echo "FAIL the check passed on the bad parasitics"; echo "CHECK FAIL"; exit 1; \
	fi
	@if grep -q "^FAIL known" $(flat-bad-dir)/func_SS.log; then \
	    echo "CHECK PASS: the bad parasitics failed $$(grep -c '^FAIL known' $(flat-bad-dir)/func_SS.log) known paths"; \
	else \
	    echo "FAIL the check failed the bad parasitics, but on no known path"; echo "CHECK FAIL"; exit 1; \
	fi

# Timing views by corner
# Each level's Liberty views are written one corner a session. With several
# corners loaded the fast view takes the slow corner's delays and hides hold
# misses at the level above, so every delay arc of each block's views must
# be faster at TT than at SS, and at FF than at TT. VIEW_SETS lists each set
# as FOLDER:CELL.
VIEW_SETS ?= $(SLICE)/views:gtpu_slice $(ENCAP)/views:gtpu_encap \
    $(foreach revision,$(ECO_REVISIONS),$(ECO_DIR)/$(revision)/views:gtpu_slice $(ECO_DIR)/$(revision)/top/views:gtpu_encap)
VIEW_DIR := $(OWN_CHECKS)/views

.PHONY: check-views check-views-bad
check-views:
	@mkdir -p $(VIEW_DIR)
	@status=0; for set in $(VIEW_SETS); do \
	    folder=$${set%%:*}; cell=$${set##*:}; log=$(VIEW_DIR)/$$(echo $$folder | tr / _).log; \
	    echo "views of $$cell in $$folder"; \
	    python3 scripts/check_view_corners.py $$folder/$${cell}_ss.lib $$folder/$${cell}_tt.lib \
	        $$folder/$${cell}_ff.lib > $$log 2>&1 || status=1; \
	    grep -E "^(FIGURE|FAIL|CHECK)" $$log | head -8; \
	    grep -qx "CHECK PASS" $$log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL"; exit 1; fi

# The same check given the base slice's SS view in place of its FF view, as a
# view written with both corners loaded would read, must fail.
check-views-bad:
	@mkdir -p $(VIEW_DIR)
	@if python3 scripts/check_view_corners.py $(SLICE)/views/gtpu_slice_ss.lib $(SLICE)/views/gtpu_slice_tt.lib \
	    $(SLICE)/views/gtpu_slice_ss.lib > $(VIEW_DIR)/bad.log 2>&1; then \
	    echo "FAIL the check passed the slow view as the fast one"; echo "CHECK FAIL"; exit 1; fi
	@if grep -q "^FAIL .*FF" $(VIEW_DIR)/bad.log; then \
	    echo "CHECK PASS: the slow view as the fast one failed $$(grep -c '^FAIL' $(VIEW_DIR)/bad.log) lines"; \
	else echo "FAIL the check failed, but on no arc"; echo "CHECK FAIL"; exit 1; fi

# Placed cells of each level by class (scripts/count_cells.py): the base
# slice and top, and each ECO revision's slice, from the final netlists. A
# missing netlist or a cell in no class fails it.
CELL_CLASS_DIR := $(OWN_CHECKS)/cell_classes
cell-class-levels := gtpu_slice:$(SLICE)/6_final.v:$(SLICE)/1_synth.v \
    gtpu_encap:$(ENCAP)/6_final.v:$(ENCAP)/1_synth.v \
    $(foreach revision,$(ECO_REVISIONS),gtpu_slice_$(revision):$(ECO_DIR)/$(revision)/6_final.v:$(SLICE)/1_synth.v,$(ECO_DIR)/$(revision)/1_synth.v)

.PHONY: count-cells count-cells-bad
count-cells:
	@mkdir -p $(CELL_CLASS_DIR)
	@status=0; for set in $(cell-class-levels); do \
	    level=$${set%%:*}; rest=$${set#*:}; final=$${rest%%:*}; synth=$$(echo $${rest#*:} | tr , ' '); \
	    python3 scripts/count_cells.py $$level $$final $$synth > $(CELL_CLASS_DIR)/$$level.txt 2>&1 || status=1; \
	    cat $(CELL_CLASS_DIR)/$$level.txt; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL"; exit 1; fi

# The same count on a copy of the slice's netlist in which one hold buffer is
# renamed to a name that no rule knows: it must fail on that cell.
count-cells-bad: $(SLICE)/6_final.v
	@mkdir -p $(CELL_CLASS_DIR)
	@sed '0,/ hold[0-9]* (/s// unknown_cell_1 (/' $(SLICE)/6_final.v > $(CELL_CLASS_DIR)/bad.v
	@grep -q " unknown_cell_1 (" $(CELL_CLASS_DIR)/bad.v || { echo "FAIL no hold buffer to rename"; echo "CHECK FAIL"; exit 1; }
	@if python3 scripts/count_cells.py bad $(CELL_CLASS_DIR)/bad.v $(SLICE)/1_synth.v > $(CELL_CLASS_DIR)/bad.log 2>&1; then \
	    echo "FAIL the count passed a cell in no class"; echo "CHECK FAIL"; exit 1; fi
	@if grep -q "^FAIL no class for unknown_cell_1 " $(CELL_CLASS_DIR)/bad.log; then \
	    echo "CHECK PASS: the renamed cell failed the count: $$(grep '^FAIL' $(CELL_CLASS_DIR)/bad.log)"; \
	else echo "FAIL the count failed, but not on the renamed cell"; cat $(CELL_CLASS_DIR)/bad.log; echo "CHECK FAIL"; exit 1; fi

# Slack by stage: how much better each wire model of the flow (placement and
# global-route estimates, the flow's extraction) reads each endpoint than the
# sign-off does, on the final layout of each base level: hold at FF and setup
# at SS. The specification derives the repair margins from these figures
# ("Margins by stage"). Needs each level's whole sign-off in build/signoff.
STAGE_SLACK_DIR := $(OWN_CHECKS)/stage_slack
stage-slack-sets := gtpu_slice:$(SLICE):$(SLICE_SDC):M6: \
    gtpu_encap:$(ENCAP):$(ENCAP_SDC):M7:$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib,$(SLICE_VIEWS)/gtpu_slice_CORNER.lib

.PHONY: stage-slack
stage-slack:
	@mkdir -p $(STAGE_SLACK_DIR)
	@status=0; for set in $(stage-slack-sets); do \
	    IFS=: read level folder sdc layer libs <<< "$$set"; \
	    for check in hold:min:FF setup:max:SS; do \
	        IFS=: read name kind corner <<< "$$check"; lower=$$(echo $$corner | tr A-Z a-z); \
	        out=$(STAGE_SLACK_DIR)/$${level}_$$name; \
	        ODB=$(CURDIR)/$$folder/6_final.odb SDC=$(CURDIR)/$$sdc SLACK_OUT=$(CURDIR)/$$out CORNER=$$corner CHECK=$$kind \
	            TOP_LAYER=$$layer EXTRA_LIBS="$$(echo $$libs | tr , ' ' | sed "s/CORNER/$$lower/g")" FLOW_DIR=$(FLOW_DIR) \
	            $(PLACE_AND_ROUTE) scripts/slack_by_stage.tcl > $$out.log 2>&1 || { echo "FAIL $$level $$name: see $$out.log"; status=1; continue; }; \
	        echo "$$level"; \
	        python3 scripts/slack_by_stage.py $$name build/signoff/$$level/timing/func/$$corner/sta.tsv $$out 30 \
	            | tee $$out.txt || status=1; \
	    done; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL"; exit 1; fi

# Leakage of the base levels by kind of cell (SRAM macros, standard cells by
# threshold voltage, taps and fill), read from each level's last whole
# sign-off run. An analysis, not a check: it fails only where a table is
# missing or holds a row or cell it cannot read.
.PHONY: leakage-split
leakage-split:
	@status=0; for level in gtpu_slice gtpu_encap; do \
	    echo "== $$level (build/signoff/$$level/power/instances.tsv)"; \
	    python3 scripts/leakage_split.py build/signoff/$$level/power/instances.tsv || status=1; \
	done; exit $$status
