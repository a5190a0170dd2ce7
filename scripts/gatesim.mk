# Top testbench on the top's gate-level netlists

GATESIM_DIR ?= build/gatesim_check
GATESIM_THREADS ?= 3
GATESIM_RUNS ?= directed registers
GATESIM_NETLISTS ?= final synth
GATESIM_PERIOD_NS ?= 0.8888

# Each netlist is the top's own with the slice's beside it. The synthesized top
# takes the synthesized slice, the final top the routed slice.
gatesim-netlists-final := build/gtpu_encap/6_final.v build/gtpu_slice/6_final.v
gatesim-netlists-synth := build/gtpu_encap/1_synth.v build/gtpu_slice/1_synth.v
GATESIM_FINAL ?= $(gatesim-netlists-final)
GATESIM_SYNTH ?= $(gatesim-netlists-synth)

# Cell models
gatesim-kit := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
gatesim-kit-models := $(addprefix $(gatesim-kit)/,$(addprefix asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
    SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v) empty.v)
gatesim-own-models := $(addprefix tb/models/,$(addsuffix _ASAP7_75t_R.sv,ICGx1 ICGx2 ICGx3 ICGx4 ICGx5))
gatesim-lvt-models := $(patsubst $(gatesim-kit)/%.v,$(GATESIM_DIR)/cells/%_L.v,$(gatesim-kit-models)) \
    $(patsubst tb/models/%_R.sv,$(GATESIM_DIR)/cells/%_L.sv,$(gatesim-own-models)) \
    $(patsubst $(gatesim-kit)/%.v,$(GATESIM_DIR)/cells/%_SL.v,$(filter-out %/empty.v,$(gatesim-kit-models)))
gatesim-models := $(gatesim-kit-models) $(gatesim-lvt-models) tb/models/flops.sv $(gatesim-own-models) \
    $(wildcard macros/*.v)

# The kit has RVT models only, and the LVT and super-low-threshold cells have
# the same functions.
$(GATESIM_DIR)/cells/%_L.v: $(gatesim-kit)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GATESIM_DIR)/cells/%_SL.v: $(gatesim-kit)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(GATESIM_DIR)/cells/%_L.sv: tb/models/%_R.sv
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

.PHONY: check-gatesim

# One simulation per netlist and run. The bench ties scan_en to 0.
check-gatesim: $(gatesim-lvt-models)
	@mkdir -p $(GATESIM_DIR)
	@rm -f $(GATESIM_DIR)/summary.txt
	@status=0; \
	for netlist in $(GATESIM_NETLISTS); do \
	    case $$netlist in final) files="$(GATESIM_FINAL)";; synth) files="$(GATESIM_SYNTH)";; *) files=;; esac; \
	    for run in $(GATESIM_RUNS); do \
	        log=$(GATESIM_DIR)/$$netlist.$$run.log; \
	        start=$$(date +%s); \
	        if [ -z "$$files" ] || ! ls $$files > /dev/null; then \
	            echo "no netlist named $$netlist" > $$log; result=FAIL; \
	        else \
	            $(SIMULATE) --top gtpu_encap_tb --threads $(GATESIM_THREADS) --timescale 1ns/1ps -nospecify -I tb \
	                $(gatesim-models) $$files tb/gtpu_tb_pkg.sv tb/gtpu_encap_tb.sv \
	                +test=$$run +seed=1 +period_ns=$(GATESIM_PERIOD_NS) > $$log 2>&1 || true; \
	            if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then result=PASS; else result=FAIL; fi; \
	        fi; \
	        [ $$result = PASS ] || status=1; \
	        printf '%-6s %-10s %-4s %5d s  %s\n' $$netlist $$run $$result $$(( $$(date +%s) - start )) "$$files" \
	            | tee -a $(GATESIM_DIR)/summary.txt; \
	        [ $$result = PASS ] || grep -m 5 -E "BENCH FAIL|%Error|error:" $$log || true; \
	    done; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL"; exit 1; fi
