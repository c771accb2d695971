# ============================================================================
# hd_bench.mk              Bench runs and monitors of the 1,920-pixel level
# ============================================================================

# Included after flow/hd.mk and flow/eco2_bench.mk. Each rule builds the
# level's bench copy with its own macro model and judges the verdict and the
# messages of its runs.

HD_BENCH_FILES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(HD_SRC)/design.json 2>/dev/null)
HD_SRAM_MONITOR = $(HD_SRC)/tb/sod_tb_sram_clock.sv
HD_TESTS        = $(HD_BUILD)/tests

# RTL and models of the level, expanded by the shell once the copy is made
HD_LEVEL_RTL = $$(ls $(HD_SRC)/rtl/*.v | sort) $(HD_SRC)/tb/models/*.v

.PHONY: hd-model-test test-hd-bench-on-eco2 hd-sram-monitor test-hd-sram-monitor hd-gate-monitor

# $(1) folder, $(2) RTL and models, $(3) bench run, $(4) bench and monitor
# files, $(5) further plusargs; the run's log is $(1)/RUN.log
define hd_bench_run
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
	    --x-assign unique --x-initial unique --timescale 1ps/1ps -O1 --top-module sod_tb \
	    -Mdir $(1)/obj -o ../sod_tb -j 3 $(2) $(4) \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	-$(1)/sod_tb +test=$(3) +period_ns=0.9615 $(5) > $(1)/$(3).log 2>&1
endef

# ----------------------------------------------------------------------------
# Model of the copy
# ----------------------------------------------------------------------------

hd-model-test: hd-src
	python3 $(HD_SRC)/tests/model/test_model.py

# ----------------------------------------------------------------------------
# The bench copy on revision 1.4's RTL
# ----------------------------------------------------------------------------

# The registers run reads the ID and writes GEOMETRY widths on both sides of
# 1,920, so on revision 1.4's RTL, which clamps at 3,840, it must fail on the
# ID and on GEOMETRY reads and on nothing else.
HD_REFUSED_RTL = $$(ls $(ECO2_SRC)/rtl/*.v | sort) $(ECO2_SRC)/tb/models/*.v
HD_ON_ECO2     = $(HD_TESTS)/bench_on_eco2
HD_ON_ECO2_LOG = $(HD_ON_ECO2)/registers.log

test-hd-bench-on-eco2: hd-src eco2-src
	@rm -rf $(HD_ON_ECO2) && mkdir -p $(HD_ON_ECO2)
	$(call hd_bench_run,$(HD_ON_ECO2),$(HD_REFUSED_RTL),registers,$(HD_BENCH_FILES))
	@$(call eco2_verdict,$(HD_ON_ECO2_LOG),BENCH FAIL) \
	    || { echo "FAIL: the registers run passed on revision 1.4's RTL"; exit 1; }
	@grep -q 'ID: 0x000 read 50d00003, expected 50d10003' $(HD_ON_ECO2_LOG) \
	    || { echo "FAIL: the ID of revision 1.4 was not refused"; exit 1; }
	@grep -q 'reset value: 0x020 read 08700f00, expected 04380780' $(HD_ON_ECO2_LOG) \
	    || { echo "FAIL: the reset geometry of revision 1.4 was not refused"; exit 1; }
	@grep -q 'width 3841 clamps to 1920: 0x020 read 0fff0f00, expected 0fff0780' $(HD_ON_ECO2_LOG) \
	    || { echo "FAIL: the width limit of revision 1.4 was not refused"; exit 1; }
	@! grep '^ERROR' $(HD_ON_ECO2_LOG) | grep -v -e '\]: ID' -e ': 0x020 read ' \
	    || { echo "FAIL: the run failed on more than the ID and GEOMETRY"; exit 1; }
	@grep '^ERROR' $(HD_ON_ECO2_LOG)
	@echo "PASS: the bench copy refuses revision 1.4's RTL on the ID and GEOMETRY"

# ----------------------------------------------------------------------------
# SRAM clock monitor
# ----------------------------------------------------------------------------

HD_MONITOR_RTL = $(HD_LEVEL_RTL)
HD_SRAM_DIR    = $(HD_BUILD)/monitor

hd-sram-monitor: hd-src
	@rm -rf $(HD_SRAM_DIR) && mkdir -p $(HD_SRAM_DIR)
	$(call hd_bench_run,$(HD_SRAM_DIR),$(HD_MONITOR_RTL),sustained,$(HD_BENCH_FILES) $(HD_SRAM_MONITOR))
	@$(call eco2_verdict,$(HD_SRAM_DIR)/sustained.log,BENCH PASS) \
	    || { grep -m5 -e ERROR -e FAIL $(HD_SRAM_DIR)/sustained.log; echo "FAIL: the sustained run with the SRAM clock monitor failed"; exit 1; }
	@grep "^- sram clock" $(HD_SRAM_DIR)/sustained.log > $(HD_SRAM_DIR)/pulses.txt; \
	    test $$(wc -l < $(HD_SRAM_DIR)/pulses.txt) -eq 11 || { echo "FAIL: pulse counts of 11 macros expected"; exit 1; }
	@cat $(HD_SRAM_DIR)/pulses.txt
	@echo "PASS: every fakeram7_128x64 clock pulses in exactly its ce cycles"

# A copy of the level's RTL clocks the tile macro in every cycle through a
# gate whose enable is tied high. The ports do not change, so the sustained
# run must fail on the monitor alone, naming that macro and no other.
HD_OPEN_GATE  = $(HD_TESTS)/open_gate
HD_OPEN_MACRO = u_tile_stats.u_tile_ram.u_macro
HD_OPEN_LOG   = $(HD_OPEN_GATE)/sustained.log

test-hd-sram-monitor: hd-src
	@rm -rf $(HD_OPEN_GATE) && mkdir -p $(HD_OPEN_GATE)
	cp -r $(HD_SRC)/rtl $(HD_OPEN_GATE)/rtl
	sed -e 's/^module sram_128x64 /module sram_128x64_open /' -e "s/\(\.enable *(\)[^)]*)/\11'b1)/" \
	    $(HD_SRC)/rtl/sram_128x64.v > $(HD_OPEN_GATE)/rtl/sram_128x64_open.v
	sed -i 's/^\( *\)sram_128x64 u_tile_ram /\1sram_128x64_open u_tile_ram /' $(HD_OPEN_GATE)/rtl/tile_stats.v
	@grep -q "\.enable *(1'b1)" $(HD_OPEN_GATE)/rtl/sram_128x64_open.v && grep -q "sram_128x64_open u_tile_ram" $(HD_OPEN_GATE)/rtl/tile_stats.v \
	    || { echo "FAIL: the gate enable of the tile macro was not tied"; exit 1; }
	$(call hd_bench_run,$(HD_OPEN_GATE),$(HD_OPEN_GATE)/rtl/*.v $(HD_SRC)/tb/models/*.v,sustained,$(HD_BENCH_FILES) $(HD_SRAM_MONITOR))
	@$(call eco2_verdict,$(HD_OPEN_LOG),BENCH FAIL) \
	    || { echo "FAIL: the sustained run passed with the tile macro's gate open"; exit 1; }
	@grep -q "SRAM clock of .*$(HD_OPEN_MACRO) rose with ce_in and scan_en low" $(HD_OPEN_LOG) \
	    || { echo "FAIL: no monitor message names $(HD_OPEN_MACRO)"; exit 1; }
	@! grep '^ERROR' $(HD_OPEN_LOG) | grep -v -F "SRAM clock of sod_tb.dut.$(HD_OPEN_MACRO) " \
	    || { echo "FAIL: the run failed on more than the monitor's messages on $(HD_OPEN_MACRO)"; exit 1; }
	@grep -m1 "SRAM clock of" $(HD_OPEN_LOG)
	@grep -F "$(HD_OPEN_MACRO):" $(HD_OPEN_LOG)
	@echo "PASS: the monitor refuses an open gate of a fakeram7_128x64"

# ----------------------------------------------------------------------------
# Clock gate monitor
# ----------------------------------------------------------------------------

# The monitor and its gate counts are revision 1.4's. The sustained run at
# 1,920 pixels ends after about 16,400 cycles, which holds 6 scan_en windows
# 2,500 cycles apart, not 12.
HD_GATE_DIR     = $(HD_BUILD)/gate_monitor
HD_SCAN_WINDOWS = 6

hd-gate-monitor: hd-src
	@rm -rf $(HD_GATE_DIR) && mkdir -p $(HD_GATE_DIR)
	$(call hd_bench_run,$(HD_GATE_DIR),$(HD_MONITOR_RTL),sustained,$(HD_BENCH_FILES) $(HD_SRAM_MONITOR) $(GATE_MONITOR))
	for run in $(GATE_RUNS); do $(HD_GATE_DIR)/sod_tb +test=$$run +period_ns=0.9615 > $(HD_GATE_DIR)/$$run.log 2>&1; done; true
	-$(HD_GATE_DIR)/sod_tb +test=sustained +period_ns=0.9615 +scan_windows=$(HD_SCAN_WINDOWS) > $(HD_GATE_DIR)/scan.log 2>&1
	@for run in sustained $(GATE_RUNS) scan; do \
	    $(call eco2_verdict,$(HD_GATE_DIR)/$$run.log,BENCH PASS) \
	        || { grep -m5 ERROR $(HD_GATE_DIR)/$$run.log; echo "FAIL: the $$run run with the gate monitor failed"; exit 1; }; \
	done
	@grep "^- clock gate" $(HD_GATE_DIR)/scan.log > $(HD_GATE_DIR)/gates.txt; \
	    test $$(wc -l < $(HD_GATE_DIR)/gates.txt) -eq 27 || { echo "FAIL: 27 gate lines expected"; exit 1; }
	@grep -q '^scan_en held high in $(HD_SCAN_WINDOWS) windows' $(HD_GATE_DIR)/scan.log \
	    || { echo "FAIL: scan_en was not held high in $(HD_SCAN_WINDOWS) windows"; exit 1; }
	@! grep -e '(register)' -e '(sram)' $(HD_GATE_DIR)/gates.txt | grep ' 0 scan_en cycles' \
	    || { echo "FAIL: the gates above never rose on scan_en alone"; exit 1; }
	@grep -e '(register)' -e '(pipeline)' $(HD_GATE_DIR)/gates.txt
	@echo "PASS: every gate rises exactly in its enable or scan_en cycles, and every register and SRAM gate on scan_en alone"
