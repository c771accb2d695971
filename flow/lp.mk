# ============================================================================
# lp.mk                    The low-power implementation (level sod_lp)
# ============================================================================

# Included after tools/flow.mk and tools/eco.mk. The level is a full build,
# synthesis to GDS, of its own copy of the sources: revision 1.1's patched
# copy with eco/sod_lp.patch on top, which adds the clock gates and the
# bench's SRAM clock monitor. It runs the rules of release 1.0 in a make of
# its own, with these settings.

LP_BUILD  = build/sod_lp
LP_SRC    = $(LP_BUILD)/src
LP_PATCH  = eco/sod_lp.patch
LP_STAMPS = $(LP_BUILD)/stamps
LP        = BUILD=$(LP_BUILD) \
            RTL_FILES="$(addprefix $(LP_SRC)/,$(RTL_SOURCES))" \
            SIGNOFF_CONFIG=signoff/sod_lp.toml \
            DESIGN=$(LP_SRC)/design.json \
            BENCH_DIR=$(LP_BUILD)/bench \
            BENCH_PERIOD=0.9615 \
            FLOW_SETTINGS=flow/sod_lp_settings.tcl \
            LAYOUT_PNG=runs/layout_lp.png

.PHONY: lp-src

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

lp-src: $(LP_SRC)/design.json

# Where PREPARED is set (make ci's lanes), the copy is only read.
ifeq ($(PREPARED),)
$(LP_SRC)/design.json: $(LP_STAMPS)/src.md5
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(LP_SRC)/
	cd $(LP_SRC) && patch -p1 --no-backup-if-mismatch --forward --batch -s < $(abspath $(LP_PATCH))
	@test -z "$$(find $(LP_SRC) -name '*.rej')" || { echo "the patch left rejects"; exit 1; }
	@! grep -q "build/sod_eco1/" $@ || { echo "$@ still names revision 1.1's copy"; exit 1; }
	touch $@

$(LP_STAMPS)/src.md5: eco-src FORCE
	$(call content_stamp,$(LP_PATCH) $(SOD_MENDS) $(ECO_SRC)/design.json $(shell find $(ECO_COPIED) -type f | sort),)
endif

# ----------------------------------------------------------------------------
# Rules of the level
# ----------------------------------------------------------------------------

# Any rule of the block for this level: make lp-place, lp-route, ...
lp-%: lp-src
	$(MAKE) --no-print-directory $* $(LP)

# ----------------------------------------------------------------------------
# SRAM clock monitor
# ----------------------------------------------------------------------------

# The monitor watches each macro's clock pin and ce_in inside the design, which
# the sign-off command's bench may not do, so it is left out of the copy's
# bench list and runs here, in the bench of the copy's description, on the
# sustained run. Its last lines give each macro's clock pulses and ce cycles.
LP_MONITOR     = $(LP_SRC)/tb/sod_tb_sram_clock.sv
LP_MONITOR_DIR = $(LP_BUILD)/monitor
LP_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(LP_SRC)/design.json 2>/dev/null)

.PHONY: lp-sram-monitor test-lp-sram-monitor test-lp-reset-gate

# $(1) folder, $(2) RTL files, $(3) bench case (sustained if none), $(4)
# bench and monitor files (this level's bench and SRAM monitor if none),
# $(5) further plusargs; the run's log is $(1)/CASE.log
define lp_monitor_run
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
	    --x-assign unique --x-initial unique --timescale 1ps/1ps -O1 --top-module sod_tb \
	    -Mdir $(1)/obj -o ../sod_tb -j 3 $(2) $(LP_SRC)/tb/models/*.v $(or $(4),$(LP_BENCH_FILES) $(LP_MONITOR)) \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	-$(1)/sod_tb +test=$(or $(3),sustained) +period_ns=0.9615 $(5) > $(1)/$(or $(3),sustained).log 2>&1
endef

lp-sram-monitor: lp-src
	@rm -rf $(LP_MONITOR_DIR) && mkdir -p $(LP_MONITOR_DIR)
	$(call lp_monitor_run,$(LP_MONITOR_DIR),$$(ls $(LP_SRC)/rtl/*.v | sort))
	@grep -v -e '^- ' -e '^$$' $(LP_MONITOR_DIR)/sustained.log | tail -1 | grep -qx 'BENCH PASS' \
	    || { grep -m5 -e ERROR -e FAIL $(LP_MONITOR_DIR)/sustained.log; echo "FAIL: the sustained run with the SRAM clock monitor failed"; exit 1; }
	@grep "^- sram clock" $(LP_MONITOR_DIR)/sustained.log > $(LP_MONITOR_DIR)/pulses.txt; \
	    test $$(wc -l < $(LP_MONITOR_DIR)/pulses.txt) -eq 11 || { echo "FAIL: pulse counts of 11 macros expected"; exit 1; }
	@cat $(LP_MONITOR_DIR)/pulses.txt
	@echo "PASS: every macro clock pulses in exactly its ce cycles"

# A copy of the level's RTL gives the tile RAM a gate with its enable tied
# high, which clocks that macro every cycle as revision 1.1 does. The ports
# do not change, so the sustained run must fail on the monitor alone, and
# its messages must name that macro and no other.
LP_OPEN_GATE  = $(LP_BUILD)/tests/open_gate
LP_OPEN_MACRO = u_tile_stats.u_tile_ram.u_macro
LP_OPEN_LOG   = $(LP_OPEN_GATE)/sustained.log

test-lp-sram-monitor: lp-src
	@rm -rf $(LP_OPEN_GATE) && mkdir -p $(LP_OPEN_GATE)
	cp -r $(LP_SRC)/rtl $(LP_OPEN_GATE)/rtl
	sed -e 's/^module sram_256x64 /module sram_256x64_open /' -e "s/\(\.enable *(\)[^)]*)/\11'b1)/" \
	    $(LP_SRC)/rtl/sram_256x64.v > $(LP_OPEN_GATE)/rtl/sram_256x64_open.v
	sed -i 's/^\( *\)sram_256x64 u_tile_ram /\1sram_256x64_open u_tile_ram /' $(LP_OPEN_GATE)/rtl/tile_stats.v
	@grep -q "\.enable *(1'b1)" $(LP_OPEN_GATE)/rtl/sram_256x64_open.v && grep -q "sram_256x64_open u_tile_ram" $(LP_OPEN_GATE)/rtl/tile_stats.v \
	    || { echo "FAIL: the gate enable of the tile RAM was not tied"; exit 1; }
	$(call lp_monitor_run,$(LP_OPEN_GATE),$(LP_OPEN_GATE)/rtl/*.v)
	@grep -v -e '^- ' -e '^$$' $(LP_OPEN_LOG) | tail -1 | grep -qx 'BENCH FAIL' \
	    || { echo "FAIL: the sustained run passed with the tile RAM gate open"; exit 1; }
	@grep -q "SRAM clock of .*$(LP_OPEN_MACRO) rose with ce_in and scan_en low" $(LP_OPEN_LOG) \
	    || { echo "FAIL: no monitor message names $(LP_OPEN_MACRO)"; exit 1; }
	@! grep "SRAM clock of" $(LP_OPEN_LOG) | grep -v -F "$(LP_OPEN_MACRO) " \
	    || { echo "FAIL: the monitor blamed a macro whose gate is intact"; exit 1; }
	@grep -m1 "SRAM clock of" $(LP_OPEN_LOG)
	@grep -F "$(LP_OPEN_MACRO):" $(LP_OPEN_LOG)
	@echo "PASS: the monitor refuses an open SRAM gate"

# ----------------------------------------------------------------------------
# A register gate that blocks the reset
# ----------------------------------------------------------------------------

# The reset term is taken out of one register gate's enable, which then
# opens on its group's load alone. The RTL proof (tools/lp_proof.mk) and the
# bench's hclk reset case must each refuse such a copy: the staged settings
# then keep a value written before the reset.
LP_FAULT_FILE ?= ahb_slave.v
LP_FAULT_GATE ?= u_staged_gate
LP_RESET_GATE  = $(LP_BUILD)/tests/load_only_gate

# $(1) copy of the level's RTL folder
define lp_load_only_gate
	sed -i -e '/clock_gate $(LP_FAULT_GATE) /,/);/ s/\.enable\( *\)(\(.*[^ |]\) *||\? *h\?rst)/.enable\1(\2)/' \
	    $(1)/$(LP_FAULT_FILE)
	@! cmp -s $(LP_SRC)/rtl/$(LP_FAULT_FILE) $(1)/$(LP_FAULT_FILE) \
	    || { echo "FAIL: no reset term was taken out of $(LP_FAULT_GATE)"; exit 1; }
	@diff $(LP_SRC)/rtl/$(LP_FAULT_FILE) $(1)/$(LP_FAULT_FILE) | grep '^[<>]'
endef

test-lp-reset-gate: lp-src
	@rm -rf $(LP_RESET_GATE) && mkdir -p $(LP_RESET_GATE)
	cp -r $(LP_SRC)/rtl $(LP_RESET_GATE)/rtl
	$(call lp_load_only_gate,$(LP_RESET_GATE)/rtl)
	$(call lp_monitor_run,$(LP_RESET_GATE),$(LP_RESET_GATE)/rtl/*.v,hclk_reset)
	@grep -v -e '^- ' -e '^$$' $(LP_RESET_GATE)/hclk_reset.log | tail -1 | grep -qx 'BENCH FAIL' \
	    || { echo "FAIL: the hclk reset case passed with $(LP_FAULT_GATE) opened by its load alone"; exit 1; }
	@grep -m1 "after hclk reset" $(LP_RESET_GATE)/hclk_reset.log \
	    || { echo "FAIL: no register read after the hclk reset was refused"; exit 1; }
	@echo "PASS: the hclk reset case refuses $(LP_FAULT_GATE) opened by its load alone"
