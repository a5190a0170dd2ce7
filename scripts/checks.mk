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

# The kit's models are for RVT only. The LVT cells are the same functions, so
# the models are copied under the LVT names for the run.
$(OWN_CHECKS)/cells/%_L.v: $(CELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

check-scan: $(scan-netlists) $(patsubst $(CELL_MODELS)/%.v,$(OWN_CHECKS)/cells/%_L.v,$(CELL_MODEL_FILES))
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
# u_slice3. Without SPEF files the parasitics are estimated from each level's
# placement and the clocks stay ideal.
FLAT_DIR := $(OWN_CHECKS)/flat
FLAT_TOP_DB ?= build/gtpu_encap/6_final.odb
FLAT_SLICE_DB ?= build/gtpu_slice/6_final.odb
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/gtpu_encap.v
FLAT_SLICE_NETLIST ?= $(FLAT_DIR)/gtpu_slice.v
FLAT_TOP_SPEF ?= build/gtpu_encap/views/gtpu_encap_ss.spef
FLAT_SLICE_SPEF ?= build/gtpu_slice/views/gtpu_slice_ss.spef
FLAT_SDC ?= constraints/gtpu_encap.func.sdc

ifeq ($(FLAT_TOP_SPEF)$(FLAT_SLICE_SPEF),)
flat-parasitics := estimated
flat-top-spef := $(FLAT_DIR)/gtpu_encap.estimated.spef
flat-slice-spef := $(FLAT_DIR)/gtpu_slice.estimated.spef
else
flat-parasitics := extracted
flat-top-spef := $(FLAT_TOP_SPEF)
flat-slice-spef := $(FLAT_SLICE_SPEF)
endif

$(FLAT_DIR)/gtpu_encap.v: $(FLAT_TOP_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(PLACE_AND_ROUTE) scripts/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; false; }

$(FLAT_DIR)/gtpu_slice.v: $(FLAT_SLICE_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(PLACE_AND_ROUTE) scripts/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; false; }

$(FLAT_DIR)/gtpu_encap.estimated.spef: $(FLAT_TOP_DB) scripts/estimate_spef.tcl $(SLICE_VIEW_FILES)
	@mkdir -p $(@D)
	LEVEL=gtpu_encap CORNER=SS DB=$< SPEF=$@ VIEWS=$(SLICE_VIEWS) \
	    $(PLACE_AND_ROUTE) scripts/estimate_spef.tcl > $@.log 2>&1 || { cat $@.log; false; }

$(FLAT_DIR)/gtpu_slice.estimated.spef: $(FLAT_SLICE_DB) scripts/estimate_spef.tcl
	@mkdir -p $(@D)
	LEVEL=gtpu_slice CORNER=SS DB=$< SPEF=$@ \
	    $(PLACE_AND_ROUTE) scripts/estimate_spef.tcl > $@.log 2>&1 || { cat $@.log; false; }

check-flat: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(flat-top-spef) $(flat-slice-spef)
	@mkdir -p $(FLAT_DIR)
	status=0; for corner in SS FF; do \
	    CORNER=$$corner TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	        TOP_SPEF=$(flat-top-spef) SLICE_SPEF=$(flat-slice-spef) PARASITICS=$(flat-parasitics) SDC=$(FLAT_SDC) \
	        $(PLACE_AND_ROUTE) -threads $(CHECK_THREADS) scripts/check_flat.tcl > $(FLAT_DIR)/$$corner.log 2>&1 || status=1; \
	    grep -E "^(corner|netlists|parasitics|constraints|clocks|FIGURE|FAIL|CHECK)" $(FLAT_DIR)/$$corner.log; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL"; exit 1; fi
