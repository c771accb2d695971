# ============================================================================
# sim.mk                   Testbench runs in Verilator and Poppy
# ============================================================================

BENCH_DIR     ?= build/bench
BENCH_PERIOD  ?= 0.9615
BENCH_SEED    ?= 1
BENCH_THREADS ?= 8

# A patched copy runs with DESIGN set to its own description, whose files
# and cases lie in the copy.
DESIGN ?= $(SOD_SRC)/design.json

BENCH_TB     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN) 2>/dev/null)
BENCH_RTL    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null \
                 || echo $(sort $(wildcard rtl/*.v)))
BENCH_MODELS = $(sort $(wildcard $(dir $(lastword $(BENCH_TB)))models/*.v))
RTL_DIR      = $(patsubst %/,%,$(dir $(lastword $(BENCH_RTL))))

# One run per line, as the design description lists them.
BENCH_RUNS = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN)

VERILATOR_BENCH = $(BENCH_DIR)/verilator/sod_tb
POPPY_SIM       = poppy sim -f $(BENCH_DIR)/poppy/files.f --top sod_tb --seed $(BENCH_SEED) --cache $(BENCH_DIR)/poppy/cache

# Runs every entry with one simulator command, logs each in folder $(1) and
# prints a line per run with its verdict and time. A run passes when its last
# line, leaving out the simulator's own report, is BENCH PASS.
define run_all
$(BENCH_RUNS) | { failed=0; total=0; \
  while read -r args; do \
    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
    start=$$(date +%s.%N); \
    $(2) $$args +period_ns=$(BENCH_PERIOD) > $(1)/$$name.log 2>&1; \
    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); total=$$(awk "BEGIN { print $$total + $$seconds }"); \
    verdict=$$(grep -v -e '^- ' -e '^$$' $(1)/$$name.log | tail -1); \
    [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$$name.log || failed=1; \
    printf '%-46s %-11s %6.2f s\n' "$$name" "$$verdict" "$$seconds"; \
  done; \
  printf '%-46s %-11s %6.2f s\n' "all runs" "" "$$total"; \
  exit $$failed; }
endef

.PHONY: bench bench-four-state reset-xcheck

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

$(VERILATOR_BENCH): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(DESIGN)
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "verilator: building the bench, log in $(BENCH_DIR)/verilator/build.log"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
	    --x-assign unique --x-initial unique --timescale 1ps/1ps -O1 \
	    -y $(RTL_DIR) --top-module sod_tb -Mdir $(BENCH_DIR)/verilator/obj -o ../sod_tb -j $(BENCH_THREADS) \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/verilator/build.log; exit 1; }

bench: $(VERILATOR_BENCH)
	@$(call run_all,$(BENCH_DIR)/verilator,$(VERILATOR_BENCH))

# ----------------------------------------------------------------------------
# Poppy, four states
# ----------------------------------------------------------------------------

$(BENCH_DIR)/poppy/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(DESIGN)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' --timescale 1ps/1ps -y $(RTL_DIR) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $@

bench-four-state: $(BENCH_DIR)/poppy/files.f
	@$(call run_all,$(BENCH_DIR)/poppy,$(POPPY_SIM))

# The core_reset run checks every control output for X and Z from the end
# of the first reset on, so its pass in four states is the reset check.
reset-xcheck: $(BENCH_DIR)/poppy/files.f
	@$(POPPY_SIM) +test=core_reset +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/reset-xcheck.log 2>&1; \
	grep -v '^$$' $(BENCH_DIR)/poppy/reset-xcheck.log | tail -1 | grep -qx 'BENCH PASS' \
	    || { tail -30 $(BENCH_DIR)/poppy/reset-xcheck.log; exit 1; }
	@echo "reset-xcheck: no control output unknown after reset"

# ----------------------------------------------------------------------------
# Scan shift of the final netlist, four states
# ----------------------------------------------------------------------------

# Cell models come from the typical Liberty files of the kit at run time. The
# SRAM keeps the kit's own model, without its timing checks, unless the level
# names its own in SRAM_MODEL.
SCAN_DIR     = $(BUILD)/scan
SCAN_NETLIST = $(BUILD)/final/sod_top.v
SCAN_CHAINS  = $(BUILD)/reports/scan_chains.rpt
SCAN_LIBS    = $(sort $(wildcard $(KIT)/lib/asap7sc7p5t_*_TT_nldm_*))
SRAM_MODEL  ?= $(KIT)/verilog/$(SRAM_MACRO).v

.PHONY: scan-sim test-scan-sim

# The route stage writes the netlist beside the final DEF.
$(SCAN_NETLIST): $(BUILD)/final/sod_top.def ;

# $(1) netlist, $(2) folder; the run's last line says SCAN PASS or SCAN FAIL.
define scan_shift
	@mkdir -p $(2)
	python3 scripts/scan_bench.py $(1) $(SCAN_CHAINS) $(2) $(SCAN_LIBS) > $(2)/chains.txt
	@printf '%s\n' --timescale 1ns/1ps -nospecify $(2)/cells.v $(SRAM_MODEL) \
	    $(1) $(2)/scan_tb.sv > $(2)/files.f
	poppy sim -f $(2)/files.f --top scan_tb --seed $(BENCH_SEED) --cache $(2)/cache > $(2)/sim.log 2>&1; \
	    status=$$?; grep -E "^scan shift|MISMATCH" $(2)/sim.log | tail -4; exit $$status
endef

scan-sim: $(SCAN_NETLIST)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))
	@grep -qx "SCAN PASS" $(SCAN_DIR)/sim.log && echo "scan-sim: every chain shifts"

# A copy of the netlist with one scan input tied low must fail.
test-scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/broken
	python3 tests/layout/bad_layout.py broken-chain $(SCAN_NETLIST) $(SCAN_DIR)/broken/sod_top.v
	@if $(MAKE) --no-print-directory scan-broken > $(SCAN_DIR)/broken/make.log 2>&1; then \
	    echo "FAIL: the scan shift passed a broken chain"; exit 1; \
	fi
	@grep -q "SCAN FAIL" $(SCAN_DIR)/broken/sim.log || { echo "FAIL: no scan mismatch was reported"; exit 1; }
	@grep -E "^scan shift" $(SCAN_DIR)/broken/sim.log
	@echo "PASS: the scan shift refused a broken chain"

.PHONY: scan-broken
scan-broken:
	$(call scan_shift,$(SCAN_DIR)/broken/sod_top.v,$(SCAN_DIR)/broken)
