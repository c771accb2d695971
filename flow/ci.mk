# ============================================================================
# ci.mk                    Continuous integration: sets run in lanes
# ============================================================================

# Included last. make ci first builds, alone, what every lane reads: the
# run-time kit and the level copies. It then starts the lanes side by side.
# A lane is a make of its own, pinned to its own cores, that runs its sets
# one after another; a set runs its parts in order, in makes that follow
# one another, so no two makes ever build one level's folder at once. With
# PREPARED set, no rule of a lane remakes the kit or a copy.

CI_DIR = build/ci

.PHONY: ci ci-prepare test-ci-lane-failure

# ----------------------------------------------------------------------------
# Sets
# ----------------------------------------------------------------------------

# Model self-test, generated cases current, the widths case refusing the
# RTL without each mend, with the dither of release 1.10 and with the frame
# term 159 n, synthesis
# refusing the withdrawn macro (in release 1.0's folder)
CI_PARTS_common = model-test check-cases test-widths-without-tile-mend test-widths-without-dither-mend \
                  test-widths-on-reversed-dither test-widths-on-frame-step-159 test-withdrawn-macro

# Release 1.0's function, coverage and mutants; the mutant proofs have a
# wall-clock bound, so this set runs in a lane whose cores nothing else uses.
CI_PARTS_sod-function = signoff-ci

# Release 1.0 to global placement: the floorplan and scan check and its
# failing case, the stage guards, early sign-off on the placed DEF and the
# placed netlist against the RTL
CI_PARTS_sod-place = place check-floorplan test-check-floorplan test-flow-guards early equivalence

# The 1,920-pixel derivative: function, the bench copy's refusal of
# revision 1.4's RTL, and the same placement set in its compact plan
CI_PARTS_hd-function = signoff-hd-function test-hd-bench-on-eco2
CI_PARTS_hd-place    = place check-floorplan test-check-floorplan-compact early equivalence

# Revision 1.1, on the netlist of its ECO synthesis step
CI_PARTS_eco1 = signoff-eco1-function test-occlusion-on-1.0

# The 1.10 GHz grade, synthesized with its own constraints
CI_PARTS_1g10 = check-grade-files test-check-grade-files signoff-1g10-function

# The low-power level: function, then the SRAM clock monitor and the reset
# case, each with its failing case, in its folder; the RTL proofs, whose
# verdicts have a wall-clock bound, in build/lp_proof
CI_PARTS_lp          = signoff-lp-function
CI_PARTS_lp-monitors = lp-sram-monitor test-lp-sram-monitor test-lp-reset-gate
CI_PARTS_lp-proof    = lp-rtl-proof test-lp-rtl-proof

# Revision 1.4, on the netlist of its ECO synthesis step
CI_PARTS_eco2 = signoff-eco2-function test-eco2-bench-on-lp

# The tall slot synthesizes revision 1.4's copy with the same constraints
# and settings as revision 1.4's ECO synthesis step, so that netlist is
# judged under the tall slot's configuration too.
CI_PARTS_tall = signoff-tall-function

# Early sign-off on a synthesized netlist: each level's variables for the
# netlist's make, or none for a set without one
ECO1_NETLIST = BUILD=$(ECO_BUILD) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
               SIGNOFF_CONFIG=signoff/sod_eco1.toml
ECO2_NETLIST = BUILD=$(ECO2_BUILD) RTL_FILES="$$(ls $(ECO2_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
               SIGNOFF_CONFIG=signoff/sod_eco2.toml

CI_EARLY_eco1 = $(ECO1_NETLIST)
CI_EARLY_1g10 = $(GRADE)
CI_EARLY_lp   = $(LP)
CI_EARLY_eco2 = $(ECO2_NETLIST)
CI_EARLY_tall = $(TALL) EARLY_NETLIST=$(ECO2_BUILD)/synth/sod_top.v EARLY_OUT=$(TALL_BUILD)/early_netlist

# Variables of a set's make: the placement sets build their level's folder
CI_VARS_hd-place = $(HD)

CI_SETS = common sod-function sod-place hd-function hd-place eco1 1g10 lp lp-monitors lp-proof eco2 tall

# A set: its parts in one make, then the synthesis and early sign-off of
# its netlist in a make of the level's variables. The tall slot's netlist is
# revision 1.4's, which its make builds first where the eco2 set has not.
.PHONY: $(addprefix ci-set-,$(CI_SETS))

$(addprefix ci-set-,$(CI_SETS)): ci-set-%:
	$(MAKE) --no-print-directory $(CI_PARTS_$*) $(CI_VARS_$*)
	$(if $(filter tall,$*),$(MAKE) --no-print-directory synth $(ECO2_NETLIST))
	$(if $(CI_EARLY_$*),$(MAKE) --no-print-directory $(if $(filter tall,$*),,synth) early-netlist $(CI_EARLY_$*))

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Cores, threads and sets of each lane, planned from the sets' times alone
# (Chautauqua-SOD verification, section 15). The two placement lanes keep
# six threads on disjoint cores, so that their placed DEFs equal a serial
# run's. Every lane runs one part at a time on cores of its own, so the
# mutant proofs and the equivalence runs, whose verdicts have a wall-clock
# bound, run on cores that nothing else uses. A level's folder is written
# by one lane only: sod_lp's by the function lane, build/lp_proof by the
# first, sod_eco2's by the second (the tall slot's set reads its netlist).
CI_LANES = place-sod place-hd function

CI_CPUS_place-sod    = 0-5
CI_THREADS_place-sod = 6
CI_SETS_place-sod    = common sod-place eco1 lp-proof 1g10

CI_CPUS_place-hd     = 6-11
CI_THREADS_place-hd  = 6
CI_SETS_place-hd     = hd-place hd-function eco2 tall

CI_CPUS_function     = 12-14
CI_THREADS_function  = 3
CI_SETS_function     = sod-function lp lp-monitors

# A lane: every process pinned to the lane's cores, flow tools at the lane's
# threads, sign-off runs on its cores; each set timed, with the peak memory
# of its largest process; a failing set fails the lane after the others ran.
# The lane's log is printed whole when it ends.
define ci_lane
	@mkdir -p $(CI_DIR)
	@status=0; : > $(CI_DIR)/$(1).log; \
	for set in $(3); do \
	    echo "== set $$set on cores $(2) at $(4) threads" >> $(CI_DIR)/$(1).log; \
	    /usr/bin/time -o $(CI_DIR)/$(1).$$set.time -f "%e %M" \
	        taskset -c $(2) $(MAKE) -j1 --no-print-directory ci-set-$$set PREPARED=1 \
	        FLOW_CPUS=$(2) FLOW_THREADS=$(4) SIGNOFF_JOBS=$(4) >> $(CI_DIR)/$(1).log 2>&1 \
	        || { status=1; echo "== set $$set FAILED" >> $(CI_DIR)/$(1).log; }; \
	    echo "== set $$set: $$(tail -1 $(CI_DIR)/$(1).$$set.time | awk '{print $$1 " s, peak " $$2 " kB"}')" \
	        >> $(CI_DIR)/$(1).log; \
	done; \
	cat $(CI_DIR)/$(1).log; grep "^== set .* s, peak" $(CI_DIR)/$(1).log; \
	echo "lane $(1): exit $$status"; exit $$status
endef

.PHONY: $(addprefix ci-lane-,$(CI_LANES))

$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	$(call ci_lane,$*,$(CI_CPUS_$*),$(CI_SETS_$*),$(CI_THREADS_$*))

# ----------------------------------------------------------------------------
# make ci
# ----------------------------------------------------------------------------

# The serial first step: the kit and the five level copies
ci-prepare:
	$(MAKE) --no-print-directory kit sod-src eco-src lp-src eco2-src hd-src

ci: ci-prepare
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(words $(CI_LANES)) --output-sync=target $(addprefix ci-lane-,$(CI_LANES)); \
	status=$$?; echo "make ci: lanes ended with exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Sets alone
# ----------------------------------------------------------------------------

# Each set alone, one after another, on the cores and threads given, for
# the lane plan: make ci-time-sets CI_TIME_CPUS=0-5 CI_TIME_THREADS=6
CI_TIME_CPUS    ?= 0-5
CI_TIME_THREADS ?= 6
CI_TIME_SETS    ?= $(CI_SETS)

.PHONY: ci-time-sets

ci-time-sets: ci-prepare
	$(call ci_lane,alone,$(CI_TIME_CPUS),$(CI_TIME_SETS),$(CI_TIME_THREADS))

# ----------------------------------------------------------------------------
# A failing lane
# ----------------------------------------------------------------------------

# Three lanes side by side, as make ci starts them: one judges revision
# 1.4's netlist under a copy of the tall slot's configuration whose
# functional constraints name a port that the design does not have, the
# other two run the model's self-test and the cases' check. make must fail,
# the failing lane's log must name the port, and the other two must end
# whole and passing.
CI_BAD_DIR = build/ci_bad_lane

.PHONY: ci-set-bad-constraints

CI_PARTS_bad-model = model-test
CI_PARTS_bad-cases = check-cases

ci-set-bad-model ci-set-bad-cases: ci-set-%:
	$(MAKE) --no-print-directory $(CI_PARTS_$*)

ci-set-bad-constraints:
	$(MAKE) --no-print-directory synth $(ECO2_NETLIST)
	@rm -rf $(CI_BAD_DIR)/config && mkdir -p $(CI_BAD_DIR)/config
	{ cat constraints/sod_func.sdc; echo 'set_input_delay 100 -clock core_clk [get_ports luma_in_tspare]'; } \
	    > $(CI_BAD_DIR)/config/sod_func.sdc
	sed 's|"constraints/sod_func.sdc"|"$(CI_BAD_DIR)/config/sod_func.sdc"|' signoff/sod_tall.toml > $(CI_BAD_DIR)/config/sod_tall.toml
	signoff run $(CI_BAD_DIR)/config/sod_tall.toml $(SIGNOFF_J) --early $(ECO2_BUILD)/synth/sod_top.v --out $(CI_BAD_DIR)/early

test-ci-lane-failure: ci-prepare
	@rm -rf $(CI_BAD_DIR) && mkdir -p $(CI_BAD_DIR)
	@if $(MAKE) --no-print-directory -j3 --output-sync=target CI_DIR=$(CI_BAD_DIR) \
	        ci-lane-bad ci-lane-model ci-lane-cases > $(CI_BAD_DIR)/make.log 2>&1; then \
	    echo "FAIL: make passed with a lane whose constraints name a missing port"; exit 1; \
	fi
	@grep -q "luma_in_tspare" $(CI_BAD_DIR)/bad.log || { echo "FAIL: the failing lane's log does not name the port"; exit 1; }
	@grep -qx "lane bad: exit 1" $(CI_BAD_DIR)/make.log || { echo "FAIL: the bad lane did not fail"; exit 1; }
	@grep -qx "lane model: exit 0" $(CI_BAD_DIR)/make.log && grep -qx "lane cases: exit 0" $(CI_BAD_DIR)/make.log \
	    || { echo "FAIL: a good lane did not end whole and passing"; exit 1; }
	@grep -e "luma_in_tspare" -e "^SIGNOFF" $(CI_BAD_DIR)/bad.log | head -3
	@grep "^lane " $(CI_BAD_DIR)/make.log
	@echo "PASS: a failing lane fails make, and the lanes beside it end whole"

CI_CPUS_bad      = 0-5
CI_THREADS_bad   = 6
CI_SETS_bad      = bad-constraints
CI_CPUS_model    = 6-8
CI_THREADS_model = 3
CI_SETS_model    = bad-model
CI_CPUS_cases    = 9-11
CI_THREADS_cases = 3
CI_SETS_cases    = bad-cases

ci-lane-bad ci-lane-model ci-lane-cases: ci-lane-%:
	$(call ci_lane,$*,$(CI_CPUS_$*),$(CI_SETS_$*),$(CI_THREADS_$*))
