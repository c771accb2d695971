# ============================================================================
# eco2_bench.mk            Bench runs and gate monitor of revision 1.4
# ============================================================================

# Included after flow/eco2.mk. Each rule builds a bench with lp_monitor_run
# of flow/lp.mk and judges the verdict and the messages of its runs.

ECO2_BENCH_FILES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO2_SRC)/design.json 2>/dev/null)
ECO2_SRAM_MONITOR = $(ECO2_SRC)/tb/sod_tb_sram_clock.sv
ECO2_TESTS        = $(ECO2_BUILD)/tests
GATE_MONITOR      = tests/monitors/sod_tb_clock_gates.sv

# $(1) log, $(2) verdict expected on its last line before the closing report
eco2_verdict = grep -v -e '^- ' -e '^$$' $(1) | tail -1 | grep -qx '$(2)'

.PHONY: eco2-model-test eco2-check-cases test-eco2-bench-on-lp eco2-sram-monitor \
        lp-gate-monitor eco2-gate-monitor test-lp-gate-monitor test-lp-gate-scan \
        test-eco2-mutants eco2-mutant-zero-term eco2-mutant-zero-equal eco2-mutant-id-bit0

# ----------------------------------------------------------------------------
# Model and cases of the copy
# ----------------------------------------------------------------------------

eco2-model-test: eco2-src
	python3 $(ECO2_SRC)/tests/model/test_model.py

eco2-check-cases: eco2-src
	python3 $(ECO2_SRC)/tests/cases/generate.py --check

# ----------------------------------------------------------------------------
# The bench copy on release 1.3's RTL
# ----------------------------------------------------------------------------

# The registers run of the sign-off list reads the ID and runs the
# threshold case, so on sod_lp's RTL it must fail on both and on nothing
# else. A frame that does not come out whole is never sent again, so the
# run ends on the bench's watchdog.
ECO2_ON_LP     = $(ECO2_TESTS)/bench_on_lp
ECO2_ON_LP_LOG = $(ECO2_ON_LP)/registers.log

test-eco2-bench-on-lp: eco2-src lp-src
	@rm -rf $(ECO2_ON_LP) && mkdir -p $(ECO2_ON_LP)
	$(call lp_monitor_run,$(ECO2_ON_LP),$$(ls $(LP_SRC)/rtl/*.v | sort),registers,$(ECO2_BENCH_FILES))
	@$(call eco2_verdict,$(ECO2_ON_LP_LOG),BENCH FAIL) \
	    || { echo "FAIL: the registers run passed on sod_lp's RTL"; exit 1; }
	@grep -q 'ID: 0x000 read 50d00002, expected 50d00003' $(ECO2_ON_LP_LOG) \
	    || { echo "FAIL: the ID of release 1.3 was not refused"; exit 1; }
	@grep -q 'of case threshold' $(ECO2_ON_LP_LOG) \
	    || { echo "FAIL: no threshold case output was refused"; exit 1; }
	@! grep '^ERROR' $(ECO2_ON_LP_LOG) | grep -v -e '\]: ID' -e 'threshold case' -e 'of case threshold' -e 'no progress for' -e 'further errors' \
	    || { echo "FAIL: the run failed on more than the ID and the threshold case"; exit 1; }
	@grep -m1 '\]: ID' $(ECO2_ON_LP_LOG)
	@grep -m1 'of case threshold' $(ECO2_ON_LP_LOG)
	@echo "PASS: the bench copy refuses sod_lp's RTL on the ID and the threshold case"

# ----------------------------------------------------------------------------
# SRAM clock monitor on this level
# ----------------------------------------------------------------------------

ECO2_SRAM_DIR = $(ECO2_BUILD)/monitor

eco2-sram-monitor: eco2-src
	@rm -rf $(ECO2_SRAM_DIR) && mkdir -p $(ECO2_SRAM_DIR)
	$(call lp_monitor_run,$(ECO2_SRAM_DIR),$$(ls $(ECO2_SRC)/rtl/*.v | sort),sustained,$(ECO2_BENCH_FILES) $(ECO2_SRAM_MONITOR))
	@$(call eco2_verdict,$(ECO2_SRAM_DIR)/sustained.log,BENCH PASS) \
	    || { grep -m5 -e ERROR -e FAIL $(ECO2_SRAM_DIR)/sustained.log; echo "FAIL: the sustained run with the SRAM clock monitor failed"; exit 1; }
	@grep "^- sram clock" $(ECO2_SRAM_DIR)/sustained.log > $(ECO2_SRAM_DIR)/pulses.txt; \
	    test $$(wc -l < $(ECO2_SRAM_DIR)/pulses.txt) -eq 11 || { echo "FAIL: pulse counts of 11 macros expected"; exit 1; }
	@cat $(ECO2_SRAM_DIR)/pulses.txt
	@echo "PASS: every macro clock pulses in exactly its ce cycles"

# ----------------------------------------------------------------------------
# Clock gate monitor
# ----------------------------------------------------------------------------

# The gate monitor and the SRAM clock monitor are built with the level's
# bench. The sustained, backpressure and registers runs must pass as they
# are, and the sustained run again with scan_en held high in 12 windows,
# where every register and SRAM gate must have risen on scan_en alone. The
# pipeline gate is open whenever the outputs are not stalled, and a stall
# never meets a window, so it is held to its rule only.
GATE_RUNS = backpressure registers

# $(1) folder, $(2) RTL files, $(3) bench and SRAM monitor files
define gate_monitor_runs
	@rm -rf $(1) && mkdir -p $(1)
	$(call lp_monitor_run,$(1),$(2),sustained,$(3) $(GATE_MONITOR))
	for run in $(GATE_RUNS); do $(1)/sod_tb +test=$$run +period_ns=0.9615 > $(1)/$$run.log 2>&1; done; true
	-$(1)/sod_tb +test=sustained +period_ns=0.9615 +scan_windows=12 > $(1)/scan.log 2>&1
	@for run in sustained $(GATE_RUNS) scan; do \
	    $(call eco2_verdict,$(1)/$$run.log,BENCH PASS) \
	        || { grep -m5 ERROR $(1)/$$run.log; echo "FAIL: the $$run run with the gate monitor failed"; exit 1; }; \
	done
	@grep "^- clock gate" $(1)/scan.log > $(1)/gates.txt; \
	    test $$(wc -l < $(1)/gates.txt) -eq 27 || { echo "FAIL: 27 gate lines expected"; exit 1; }
	@grep -q '^scan_en held high in 12 windows' $(1)/scan.log || { echo "FAIL: scan_en was not held high"; exit 1; }
	@! grep -e '(register)' -e '(sram)' $(1)/gates.txt | grep ' 0 scan_en cycles' \
	    || { echo "FAIL: the gates above never rose on scan_en alone"; exit 1; }
	@grep -e '(register)' -e '(pipeline)' $(1)/gates.txt
	@echo "PASS: every gate rises exactly in its enable or scan_en cycles, and every register and SRAM gate on scan_en alone"
endef

LP_GATE_DIR   = $(LP_BUILD)/gate_monitor
ECO2_GATE_DIR = $(ECO2_BUILD)/gate_monitor

lp-gate-monitor: lp-src
	$(call gate_monitor_runs,$(LP_GATE_DIR),$$(ls $(LP_SRC)/rtl/*.v | sort),$(LP_BENCH_FILES) $(LP_MONITOR))

eco2-gate-monitor: eco2-src
	$(call gate_monitor_runs,$(ECO2_GATE_DIR),$$(ls $(ECO2_SRC)/rtl/*.v | sort),$(ECO2_BENCH_FILES) $(ECO2_SRAM_MONITOR))

# One register gate of release 1.3 gets a faulty test enable, and the
# sustained run must fail on the gate monitor alone, naming that gate and no
# other. Inverted, the test enable opens the gate in every functional cycle,
# which changes nothing at the ports. Tied low, it shows only in the
# scan_en windows.
LP_TEST_GATE_FILE ?= frame_control.v
LP_TEST_GATE      ?= u_active_gate
LP_TEST_GATE_PATH ?= u_frame_control.u_active_gate

# $(1) folder, $(2) new test enable, $(3) plusargs, $(4) expected message
define lp_gate_fault
	@rm -rf $(1) && mkdir -p $(1)
	cp -r $(LP_SRC)/rtl $(1)/rtl
	sed -i "/clock_gate $(LP_TEST_GATE) /,/);/ s/\.test_enable\( *\)(scan_en)/.test_enable\1($(2))/" $(1)/rtl/$(LP_TEST_GATE_FILE)
	@test $$(diff $(LP_SRC)/rtl/$(LP_TEST_GATE_FILE) $(1)/rtl/$(LP_TEST_GATE_FILE) | grep -c -F '>') -eq 1 \
	    || { echo "FAIL: the test enable of $(LP_TEST_GATE) was not changed"; exit 1; }
	@diff $(LP_SRC)/rtl/$(LP_TEST_GATE_FILE) $(1)/rtl/$(LP_TEST_GATE_FILE) | grep '^>'
	$(call lp_monitor_run,$(1),$(1)/rtl/*.v,sustained,$(LP_BENCH_FILES) $(LP_MONITOR) $(GATE_MONITOR),$(3))
	@$(call eco2_verdict,$(1)/sustained.log,BENCH FAIL) \
	    || { echo "FAIL: the sustained run passed with the test enable of $(LP_TEST_GATE) at $(2)"; exit 1; }
	@grep -q -F "clock gate sod_tb.dut.$(LP_TEST_GATE_PATH) $(4)" $(1)/sustained.log \
	    || { echo "FAIL: no monitor message names $(LP_TEST_GATE_PATH)"; exit 1; }
	@! grep '^ERROR' $(1)/sustained.log | grep -v -F "clock gate sod_tb.dut.$(LP_TEST_GATE_PATH) " \
	    || { echo "FAIL: the run failed on more than the gate monitor's message on $(LP_TEST_GATE_PATH)"; exit 1; }
	@grep -m1 '^ERROR' $(1)/sustained.log
	@grep -F "$(LP_TEST_GATE_PATH) (register)" $(1)/sustained.log
endef

test-lp-gate-monitor: lp-src
	$(call lp_gate_fault,$(LP_BUILD)/tests/test_enable_inverted,!scan_en,,rose with enable and scan_en low)
	@echo "PASS: the gate monitor refuses the test enable of $(LP_TEST_GATE_PATH) inverted"

test-lp-gate-scan: lp-src
	$(call lp_gate_fault,$(LP_BUILD)/tests/test_enable_low,1'b0,+scan_windows=12,did not rise in a cycle with scan_en high)
	@echo "PASS: the scan_en windows refuse the test enable of $(LP_TEST_GATE_PATH) tied low"

# ----------------------------------------------------------------------------
# Mutants on the new logic
# ----------------------------------------------------------------------------

# Each mutant is applied by sed to a copy of the level's RTL, and the
# registers run of the sign-off list must fail on it.
ECO2_MUTANTS = $(ECO2_TESTS)/mutants

# $(1) mutant, $(2) RTL file, $(3) sed expression
define eco2_mutant
	@rm -rf $(ECO2_MUTANTS)/$(1) && mkdir -p $(ECO2_MUTANTS)/$(1)
	cp -r $(ECO2_SRC)/rtl $(ECO2_MUTANTS)/$(1)/rtl
	sed -i -e '$(3)' $(ECO2_MUTANTS)/$(1)/rtl/$(2)
	@! cmp -s $(ECO2_SRC)/rtl/$(2) $(ECO2_MUTANTS)/$(1)/rtl/$(2) || { echo "FAIL: mutant $(1) changed nothing"; exit 1; }
	@diff $(ECO2_SRC)/rtl/$(2) $(ECO2_MUTANTS)/$(1)/rtl/$(2) | grep '^[<>]'
	$(call lp_monitor_run,$(ECO2_MUTANTS)/$(1),$(ECO2_MUTANTS)/$(1)/rtl/*.v,registers,$(ECO2_BENCH_FILES))
	@$(call eco2_verdict,$(ECO2_MUTANTS)/$(1)/registers.log,BENCH FAIL) \
	    || { echo "FAIL: mutant $(1) survived the registers run"; exit 1; }
	@grep -m2 '^ERROR' $(ECO2_MUTANTS)/$(1)/registers.log
	@echo "PASS: the registers run kills mutant $(1)"
endef

test-eco2-mutants: eco2-mutant-zero-term eco2-mutant-zero-equal eco2-mutant-id-bit0

eco2-mutant-zero-term: eco2-src
	$(call eco2_mutant,zero-term,persistence.v,s/ && static_threshold != 8.d0;/;/)

eco2-mutant-zero-equal: eco2-src
	$(call eco2_mutant,zero-equal,persistence.v,s/\(static_threshold \)!=\( 8.d0\)/\1==\2/)

eco2-mutant-id-bit0: eco2-src
	$(call eco2_mutant,id-bit0,ahb_slave.v,s/\(32.h50D0_000\)3;/\12;/)
