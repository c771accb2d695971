# ============================================================================
# Makefile                 Build, test and layout of the detector level
# ============================================================================

.DEFAULT_GOAL := all

SIGNOFF_CONFIG = signoff/sod.toml
FLOW_SETTINGS ?= flow/sod_settings.tcl
SIGNOFF_OUT    = build/signoff

# Cores that a sign-off run of CI may use (its lane's), or the command's own
# choice where none are given
SIGNOFF_JOBS ?=
SIGNOFF_J     = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

include flow/sod_src.mk
include tools/flow.mk
include flow/handoff.mk
include tools/views.mk
include flow/flow.mk
include flow/records.mk
include tools/sim.mk
include tools/eco.mk
include flow/grade.mk
include flow/lp.mk
include flow/eco2.mk
include flow/eco2_bench.mk
include tools/eco2.mk
include tools/lp_proof.mk
include flow/eco2_records.mk
include flow/tall.mk
include flow/hd.mk
include flow/hd_bench.mk
include flow/hd_records.mk
include flow/ci.mk

.PHONY: all ci model-test cases check-cases signoff-ci signoff-function signoff-eco1-function signoff-1g10-function \
        signoff-lp-function signoff-eco2-function signoff-tall-function signoff-hd-function test-occlusion-on-1.0 \
        test-widths-without-tile-mend test-widths-without-dither-mend test-widths-on-reversed-dither \
        test-widths-on-frame-step-159

all: gds views

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

model-test:
	python3 tests/model/test_model.py
	python3 tests/model/test_learning.py

cases:
	python3 tests/cases/generate.py

check-cases:
	python3 tests/cases/generate.py --check

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------

signoff-function:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_J) --only lock,design,bench --out $(SIGNOFF_OUT)/function

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_J) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

# Revision 1.1 on its patched copy of the sources
signoff-eco1-function: eco-src
	signoff run signoff/sod_eco1.toml $(SIGNOFF_J) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_function

# The 1.10 GHz grade on the same copy, at its own period
signoff-1g10-function: eco-src
	signoff run signoff/sod_1g10.toml $(SIGNOFF_J) --only lock,design,bench --out $(SIGNOFF_OUT)/1g10_function

# The low-power level on its own patched copy, with the bench's SRAM clock
# monitor
signoff-lp-function: lp-src
	signoff run signoff/sod_lp.toml $(SIGNOFF_J) --only lock,design,bench --out $(SIGNOFF_OUT)/lp_function

# Revision 1.4 on its copy of the low-power level's sources
signoff-eco2-function: eco2-src
	signoff run signoff/sod_eco2.toml $(SIGNOFF_J) --only lock,design,bench --out $(SIGNOFF_OUT)/eco2_function

# The derivative for a tall slot on revision 1.4's copy
signoff-tall-function: eco2-src
	signoff run signoff/sod_tall.toml $(SIGNOFF_J) --only lock,design,bench --out $(SIGNOFF_OUT)/tall_function

# The 1,920-pixel derivative on its own copy
signoff-hd-function: hd-src
	signoff run signoff/sod_hd.toml $(SIGNOFF_J) --only lock,design,bench --out $(SIGNOFF_OUT)/hd_function

# ----------------------------------------------------------------------------
# Widths case without one mend
# ----------------------------------------------------------------------------

MEND_TESTS = build/tests/mends

# A copy of rtl/ in folder $(1) with every mend but $(2), and the bench built
# on it
define bench_without_mend
	@rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/
	cd $(1) && $(foreach mend,$(filter-out %$(2),$(SOD_MENDS)) $(3),patch -p1 --no-backup-if-mismatch --forward --batch -s < $(abspath $(mend)) &&) true
	@test -z "$$(find $(1) -name '*.rej')" || { echo "a mend left rejects"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
	    --x-assign unique --x-initial unique --timescale 1ps/1ps -O1 --top-module sod_tb \
	    -Mdir $(1)/obj -o ../sod_tb -j 3 \
	    $$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' $(1)) \
	    tb/models/*.v \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Without the tile mend the tile macro drops a write-back when two group ends
# of a class row come three cycles apart, so the run must fail on a tile word
# of frame 12 (19x17 at full rate).
test-widths-without-tile-mend:
	$(call bench_without_mend,$(MEND_TESTS)/tile,tile_write_hold.patch)
	-$(MEND_TESTS)/tile/sod_tb +test=widths +period_ns=0.9615 > $(MEND_TESTS)/tile/widths.log 2>&1
	@grep -v -e '^- ' -e '^$$' $(MEND_TESTS)/tile/widths.log | tail -1 | grep -qx 'BENCH FAIL' \
	    || { echo "FAIL: the widths run passed without the tile mend"; exit 1; }
	@grep -q 'tile_out frame 12 beat 0: expected' $(MEND_TESTS)/tile/widths.log \
	    || { echo "FAIL: no tile word of frame 12 was refused"; exit 1; }
	@grep -m2 'tile_out frame 1[2-7]' $(MEND_TESTS)/tile/widths.log | cut -c1-160
	@echo "PASS: the widths case refuses the RTL without the tile mend"

# Without the dither mend every frame of the widths case is refused, and the
# errors of frames 1 to 9 fill the list that the bench prints. The run
# therefore takes the frames of the 64x17 learning chain alone, from a case
# picked out of the widths case, and must refuse their state words.
LEARNING_FRAMES = 64 65 66 67 130 136 141 145 187 39 165

test-widths-without-dither-mend:
	$(call bench_without_mend,$(MEND_TESTS)/dither,dither_frame_order.patch)
	python3 tests/cases/generate.py --pick widths $(LEARNING_FRAMES) --out $(MEND_TESTS)/dither/tests/cases
	-cd $(MEND_TESTS)/dither && ./sod_tb +test=widths +period_ns=0.9615 > widths.log 2>&1
	@grep -v -e '^- ' -e '^$$' $(MEND_TESTS)/dither/widths.log | tail -1 | grep -qx 'BENCH FAIL' \
	    || { echo "FAIL: the learning frames passed without the dither mend"; exit 1; }
	@grep -q -E "state_out frame ($$(echo $(LEARNING_FRAMES) | tr ' ' '|')) beat [0-9]+: expected" \
	    $(MEND_TESTS)/dither/widths.log || { echo "FAIL: no state word of a learning frame was refused"; exit 1; }
	@grep -m3 'state_out frame' $(MEND_TESTS)/dither/widths.log | cut -c1-160
	@echo "PASS: the learning frames refuse the RTL without the dither mend"

# The dither of release 1.10 (tests/cases/reversed_dither.patch over the
# mended RTL) differs from the mended one at every pixel. The run takes the
# last two frames of each alternation chain of the widths case and must
# refuse their state words. The bench runs each frame from its given state
# words, so it shows the dither differing; that the second value of an
# alternating pixel stays long-term foreground under that dither is shown in
# the model alone (tests/model/test_learning.py, scripts/dither_sweep.py).
ALTERNATION_FRAMES = 62 63 53 54

test-widths-on-reversed-dither:
	$(call bench_without_mend,$(MEND_TESTS)/reversed,no-mend-left-out,tests/cases/reversed_dither.patch)
	python3 tests/cases/generate.py --pick widths $(ALTERNATION_FRAMES) --out $(MEND_TESTS)/reversed/tests/cases
	-cd $(MEND_TESTS)/reversed && ./sod_tb +test=widths +period_ns=0.9615 > widths.log 2>&1
	@grep -v -e '^- ' -e '^$$' $(MEND_TESTS)/reversed/widths.log | tail -1 | grep -qx 'BENCH FAIL' \
	    || { echo "FAIL: the alternation frames passed with the dither of release 1.10"; exit 1; }
	@grep -q -E "state_out frame ($$(echo $(ALTERNATION_FRAMES) | tr ' ' '|')) beat [0-9]+: expected" \
	    $(MEND_TESTS)/reversed/widths.log || { echo "FAIL: no state word of an alternation frame was refused"; exit 1; }
	@grep -m3 'state_out frame' $(MEND_TESTS)/reversed/widths.log | cut -c1-160
	@echo "PASS: the alternation frames refuse the dither of release 1.10"

# The frame term 159 n (tests/cases/frame_step_159.patch over the mended
# RTL), whose low five bits follow the frame number's. The run takes the
# last three frames of the widths case's chain in runs of 16 frames and must
# refuse their state words. As above, that a value stays long-term
# foreground under that frame term is shown in the model alone
# (tests/model/test_learning.py, scripts/dither_runs.py).
SIXTEENS_FRAMES = 207 208 209

test-widths-on-frame-step-159:
	$(call bench_without_mend,$(MEND_TESTS)/step159,no-mend-left-out,tests/cases/frame_step_159.patch)
	python3 tests/cases/generate.py --pick widths $(SIXTEENS_FRAMES) --out $(MEND_TESTS)/step159/tests/cases
	-cd $(MEND_TESTS)/step159 && ./sod_tb +test=widths +period_ns=0.9615 > widths.log 2>&1
	@grep -v -e '^- ' -e '^$$' $(MEND_TESTS)/step159/widths.log | tail -1 | grep -qx 'BENCH FAIL' \
	    || { echo "FAIL: the frames in runs of 16 passed with the frame term 159 n"; exit 1; }
	@grep -q -E "state_out frame ($$(echo $(SIXTEENS_FRAMES) | tr ' ' '|')) beat [0-9]+: expected" \
	    $(MEND_TESTS)/step159/widths.log || { echo "FAIL: no state word of a frame in runs of 16 was refused"; exit 1; }
	@grep -m3 'state_out frame' $(MEND_TESTS)/step159/widths.log | cut -c1-160
	@echo "PASS: the frames in runs of 16 refuse the frame term 159 n"

# The patched bench and cases against the 1.0 RTL: the registers run must
# fail on the ID and on the occlusion case with the option set.
OLD_RTL_BENCH = build/sod_eco1/bench_1v0

test-occlusion-on-1.0: eco-src
	@rm -rf $(OLD_RTL_BENCH) && mkdir -p $(OLD_RTL_BENCH)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
	    --x-assign unique --x-initial unique --timescale 1ps/1ps -O1 --top-module sod_tb \
	    -Mdir $(OLD_RTL_BENCH)/obj -o ../sod_tb -j 3 \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/models/*.v \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["files"]))') \
	    > $(OLD_RTL_BENCH)/build.log 2>&1 || { tail -20 $(OLD_RTL_BENCH)/build.log; exit 1; }
	-$(OLD_RTL_BENCH)/sod_tb +test=registers +period_ns=0.9615 > $(OLD_RTL_BENCH)/registers.log 2>&1
	@grep -v -e '^- ' -e '^$$' $(OLD_RTL_BENCH)/registers.log | tail -1 | grep -qx 'BENCH FAIL' \
	    || { echo "FAIL: the registers run passed on the 1.0 RTL"; exit 1; }
	@grep -q 'of case occlusion' $(OLD_RTL_BENCH)/registers.log \
	    || { echo "FAIL: no occlusion case output was refused"; exit 1; }
	@grep -q 'ID: 0x000 read 50d00001' $(OLD_RTL_BENCH)/registers.log \
	    || { echo "FAIL: the 1.0 ID was not refused"; exit 1; }
	@grep -m2 -e 'of case occlusion' -e 'ID: 0x000' $(OLD_RTL_BENCH)/registers.log
	@echo "PASS: the patched bench refuses the 1.0 RTL"
