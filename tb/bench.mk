# ============================================================================
# bench.mk : top-level bench targets
# ============================================================================

BENCH_DIR   := $(BUILD)/bench
BENCH_TOP   := exedra_llr_tb
TEST        ?= workload

# Sources, include folders and the first clock come from design.json.
BENCH_FILES  = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_INC    = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join("-I" + i for i in d["inc"] + d["bench"]["inc"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(d["clocks"][0]["period_ns"])')

.PHONY: test bench

test:
	signoff run signoff/exedra_llr.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# The RTL instantiates a few low-Vt kit cells, for which the kit ships only
# regular-Vt models, so those are renamed into the build folder.
KIT_CELLS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(BENCH_DIR)/kit_cells.v: $(wildcard $(KIT_CELLS)/*.v)
	@mkdir -p $(BENCH_DIR)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

bench: $(BENCH_DIR)/kit_cells.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR) -o $(BENCH_TOP) $(BENCH_INC) \
	  $(BENCH_DIR)/kit_cells.v $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }
	$(BENCH_DIR)/$(BENCH_TOP) +test=$(TEST) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/$(TEST).log
	@grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -1 | grep -qx 'BENCH PASS'
