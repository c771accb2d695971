# ============================================================================
# flow.mk                  Sign-off, checks and pictures of the placed layout
# ============================================================================

# Included after tools/flow.mk, which sets BUILD and the layout stages.

.PHONY: early early-netlist check-floorplan test-check-floorplan test-flow-guards layout-image gds layout-picture \
        check-utilization check-vt-share check-clocks check-clock-slew check-spares check-layout \
        test-check-utilization test-check-vt-share test-check-clocks test-check-clock-slew \
        test-check-spares test-layout-checks signoff signoff-sod signoff-eco1 signoff-1g10 signoff-lp signoff-eco2 signoff-tall signoff-hd \
        bump-sources bump-sources-eco1 bump-sources-1g10 bump-sources-lp bump-sources-tall bump-sources-hd views-eco1

OPENROAD = openroad -no_init -exit
PLACED_DEF = $(BUILD)/6_place.def
FINAL_DEF  = $(BUILD)/final/sod_top.def
FINAL_GDS  = $(BUILD)/final/sod_top.gds
FINAL_SPEF = $(BUILD)/final/sod_top.spef
BAD_LAYOUT = python3 tests/layout/bad_layout.py

# ----------------------------------------------------------------------------
# Early sign-off on the placed layout
# ----------------------------------------------------------------------------

early: $(BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_J) --early $(PLACED_DEF) --out $(BUILD)/early

# A level that CI does not place is judged on its synthesized netlist, or on
# another level's (EARLY_NETLIST) where both synthesize the same sources
# with the same constraints and settings.
EARLY_NETLIST ?= $(SYNTH_NETLIST)
EARLY_OUT     ?= $(BUILD)/early_netlist

early-netlist: $(EARLY_NETLIST)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_J) --early $(EARLY_NETLIST) --out $(EARLY_OUT)

# ----------------------------------------------------------------------------
# Floorplan and scan plan
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/6_place.odb
	CHECK_DEF=$(PLACED_DEF) CHECK_PLAN=$(FLOOR_PLAN) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL) |^check_floorplan" $(BUILD)/check_floorplan.log; exit $$status

# A copy of the placed layout with one bank turned to R180 must fail.
test-check-floorplan: $(BUILD)/6_place.odb
	@mkdir -p $(BUILD)/tests
	sed -e '/u_store0_bank1\.u_macro $(SRAM_MACRO)/ s/ N ;$$/ S ;/' $(PLACED_DEF) > $(BUILD)/tests/rotated_macro.def
	@if CHECK_DEF=$(BUILD)/tests/rotated_macro.def CHECK_PLAN=$(FLOOR_PLAN) $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(BUILD)/tests/rotated_macro.log 2>&1; then \
	    echo "FAIL: check_floorplan accepted a rotated macro"; exit 1; \
	fi
	@grep -q "u_store0_bank1.u_macro is in orientation R180" $(BUILD)/tests/rotated_macro.log \
	    || { echo "FAIL: the rotated macro was not named"; exit 1; }
	@grep "^FAIL " $(BUILD)/tests/rotated_macro.log
	@echo "PASS: check_floorplan refused the rotated macro"

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

layout-image: $(BUILD)/6_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(BUILD)/6_place.png \
	    $(OPENROAD) flow/image.tcl > $(BUILD)/image.log 2>&1

# The README's picture of the routed layout, kept under 300 kB.
LAYOUT_PNG ?= runs/layout.png

layout-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(LAYOUT_PNG) IMAGE_RESOLUTION=0.3 \
	    $(OPENROAD) flow/image.tcl > $(BUILD)/layout_picture.log 2>&1
	@ls -l $(LAYOUT_PNG)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd kit=$(KIT) \
	    > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@tail -1 $(BUILD)/gds.log

# The bump feed of the static drop analysis, written into the sign-off
# configuration from the M9 straps of the final DEF.
bump-sources: $(FINAL_DEF)
	python3 scripts/bump_sources.py $(FINAL_DEF) $(SIGNOFF_CONFIG)

# Revision 1.1 keeps the 1.0 grid, and its feed comes from its own layout.
bump-sources-eco1:
	python3 scripts/bump_sources.py $(ECO_BUILD)/final/sod_top.def signoff/sod_eco1.toml

# So does the 1.10 GHz grade.
bump-sources-1g10:
	python3 scripts/bump_sources.py $(GRADE_BUILD)/final/sod_top.def signoff/sod_1g10.toml

bump-sources-lp:
	python3 scripts/bump_sources.py $(LP_BUILD)/final/sod_top.def signoff/sod_lp.toml

# The tall slot's bumps sit on the SoC's grid from the die's corner.
bump-sources-tall:
	python3 scripts/bump_sources.py $(TALL_BUILD)/final/sod_top.def signoff/sod_tall.toml --anchor corner

# So do the 1,920-pixel derivative's.
bump-sources-hd:
	SRAM_MACRO=$(HD_MACRO) python3 scripts/bump_sources.py $(HD_BUILD)/final/sod_top.def signoff/sod_hd.toml --anchor corner

# ----------------------------------------------------------------------------
# Revision 1.1 layout
# ----------------------------------------------------------------------------

# The revision's checks and views run in a make of their own with BUILD set
# to its folder. There its layout files are marked old (-o), so that the
# 1.0 rules for the same paths never build them.
ECO_LAYOUT = BUILD=$(ECO_BUILD) PLACED_DEF=$(ECO_BUILD)/final/sod_top.def \
             -o $(ECO_BUILD)/final/sod_top.def -o $(ECO_BUILD)/final/sod_top.gds -o $(ECO_BUILD)/6_place.odb

# Views that -o would leave stale are removed first.
views-eco1: eco eco-gds
	rm -rf $(ECO_BUILD)/views
	$(MAKE) --no-print-directory views $(ECO_LAYOUT) VIEW_DB=$(ECO_BUILD)/8_eco.odb

# ----------------------------------------------------------------------------
# Checks of the routed layout
# ----------------------------------------------------------------------------

check-layout: check-utilization check-vt-share check-clocks check-clock-slew check-spares

check-utilization: $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) $(OPENROAD) scripts/check_utilization.tcl > $(BUILD)/check_utilization.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL) " $(BUILD)/check_utilization.log; exit $$status

check-vt-share: $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) $(OPENROAD) scripts/check_vt_share.tcl > $(BUILD)/check_vt_share.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL) " $(BUILD)/check_vt_share.log; exit $$status

check-clocks: $(FINAL_DEF)
	CLOCK_DEF=$(FINAL_DEF) CLOCK_REPORT=$(BUILD)/reports/clocks.rpt $(OPENROAD) scripts/clock_report.tcl \
	    > $(BUILD)/check_clocks.log 2>&1; status=$$?; cat $(BUILD)/reports/clocks.rpt; exit $$status

# Slew at every clock-tree pin against the SDC's -clock_path limit, in each
# mode at each corner, one session each, six side by side.
CLOCK_SLEW_RUNS = func-SS func-TT func-FF shift-SS shift-TT shift-FF

check-clock-slew: $(FINAL_DEF)
	@mkdir -p $(BUILD)/clock_slew
	@status=0; pids=""; \
	for run in $(CLOCK_SLEW_RUNS); do \
	    SLEW_DEF=$(FINAL_DEF) SLEW_SPEF=$(FINAL_SPEF) SLEW_MODE=$${run%-*} SLEW_CORNER=$${run#*-} \
	        $(OPENROAD) scripts/clock_slew.tcl > $(BUILD)/clock_slew/$$run.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E "^(clock_slew|FAIL) " $(addprefix $(BUILD)/clock_slew/,$(addsuffix .log,$(CLOCK_SLEW_RUNS))); \
	runs=$$(cat $(addprefix $(BUILD)/clock_slew/,$(addsuffix .log,$(CLOCK_SLEW_RUNS))) | grep -c "^clock_slew "); \
	if [ "$$runs" -ne 6 ]; then echo "FAIL only $$runs of 6 clock slew sessions reported"; status=1; fi; \
	exit $$status

# Every spare group complete, tied and placed; the list is for the ECO team.
# An ECO layout lists the spares that it took beside its DEF, and those must
# have left their tie nets.
SPARES_USED ?= $(wildcard $(BUILD)/reports/spares_used.txt)

check-spares: $(FINAL_DEF)
	SPARES_DEF=$(FINAL_DEF) SPARES_LIST=$(BUILD)/reports/spares.rpt SPARES_USED=$(SPARES_USED) \
	    $(OPENROAD) scripts/list_spares.tcl > $(BUILD)/check_spares.log 2>&1; \
	    status=$$?; grep -E "^(spares:|FAIL) " $(BUILD)/check_spares.log; exit $$status

# Each check must refuse a copy of the layout with one fault in it.
test-layout-checks: test-check-utilization test-check-vt-share test-check-clocks test-check-clock-slew \
                    test-check-spares

define expect_failure
	@mkdir -p $(BUILD)/tests
	$(BAD_LAYOUT) $(1) $(FINAL_DEF) $(BUILD)/tests/$(1).def $(5)
	@if $(2)=$(BUILD)/tests/$(1).def $(OPENROAD) $(3) > $(BUILD)/tests/$(1).log 2>&1; then \
	    echo "FAIL: $(3) accepted $(1)"; exit 1; \
	fi
	@grep -q "$(4)" $(BUILD)/tests/$(1).log || { echo "FAIL: $(3) did not say '$(4)'"; exit 1; }
	@grep "^FAIL " $(BUILD)/tests/$(1).log
	@echo "PASS: $(3) refused $(1)"
endef

test-check-utilization: $(FINAL_DEF)
	$(call expect_failure,wide-core,CHECK_DEF,scripts/check_utilization.tcl,is outside 54 +/- 2%)

test-check-vt-share: $(FINAL_DEF)
	$(call expect_failure,all-slvt,CHECK_DEF,scripts/check_vt_share.tcl,SLVT share 100.00% is over 28%)

test-check-clocks: $(FINAL_DEF)
	$(call expect_failure,early-port-register,CLOCK_DEF,scripts/clock_report.tcl,port registers spread)

# A missing spare, a spare taken without a line in the list, and a line for
# a spare that is still tied must each fail, on 1.0 or on an ECO layout.
test-check-spares: $(FINAL_DEF)
	$(call expect_failure,missing-spare,SPARES_USED=$(SPARES_USED) SPARES_DEF,scripts/list_spares.tcl,has no nand2)
	$(call expect_failure,unlisted-spare,SPARES_USED=$(SPARES_USED) SPARES_DEF,scripts/list_spares.tcl,_nand2/A is on ,$(SPARES_USED))
	$(BAD_LAYOUT) tied-spare-listed $(FINAL_DEF) $(BUILD)/tests/tied-spare-listed.txt $(SPARES_USED)
	@if SPARES_DEF=$(FINAL_DEF) SPARES_USED=$(BUILD)/tests/tied-spare-listed.txt $(OPENROAD) scripts/list_spares.tcl \
	        > $(BUILD)/tests/tied-spare-listed.log 2>&1; then \
	    echo "FAIL: scripts/list_spares.tcl accepted tied-spare-listed"; exit 1; \
	fi
	@grep -q "is listed as used but is still tied" $(BUILD)/tests/tied-spare-listed.log \
	    || { echo "FAIL: scripts/list_spares.tcl did not name the tied spare"; exit 1; }
	@grep "^FAIL " $(BUILD)/tests/tied-spare-listed.log
	@echo "PASS: scripts/list_spares.tcl refused tied-spare-listed"

# A clock-path limit of 10 ps, which no tree meets, must fail at SS.
test-check-clock-slew: $(FINAL_DEF)
	@mkdir -p $(BUILD)/tests
	sed 's/-clock_path [0-9.]*/-clock_path 10/' constraints/sod_common.sdc > $(BUILD)/tests/tight_clock_slew.sdc
	@if SLEW_DEF=$(FINAL_DEF) SLEW_SPEF=$(FINAL_SPEF) SLEW_MODE=func SLEW_CORNER=SS \
	        SLEW_LIMITS=$(BUILD)/tests/tight_clock_slew.sdc $(OPENROAD) scripts/clock_slew.tcl \
	        > $(BUILD)/tests/tight_clock_slew.log 2>&1; then \
	    echo "FAIL: clock_slew.tcl accepted a 10 ps limit"; exit 1; \
	fi
	@grep -q "over the -clock_path limit of 10.0 ps" $(BUILD)/tests/tight_clock_slew.log \
	    || { echo "FAIL: clock_slew.tcl did not name a pin over 10 ps"; exit 1; }
	@grep -m3 "^FAIL " $(BUILD)/tests/tight_clock_slew.log
	@echo "PASS: clock_slew.tcl refused a 10 ps limit"

# ----------------------------------------------------------------------------
# Sign-off, outside CI
# ----------------------------------------------------------------------------

# Every level is built again from nothing and judged with the release bars,
# in this order: release 1.0, revision 1.1 on the 1.0 routed database, the
# 1.10 GHz grade and the low-power level, each built from a copy of revision
# 1.1's sources, revision 1.4 on the low-power routed database, and the two
# derivatives of revision 1.4, the tall slot and the 1,920-pixel line
# stores. The project's own checks run even where a build or the sign-off
# command fails, the hand-off SDC check (flow/handoff.mk) last of them, on
# the level's sign-off record, and its failing cases on sod_eco1. After the
# seven levels come the table of the hand-off check, the release record of
# views and route DEFs and the failing cases of their helpers. Any failure
# fails the target.
SIGNOFF_LEVELS = sod sod_eco1 sod_1g10 sod_lp sod_eco2 sod_tall sod_hd

.PHONY: $(addprefix signoff-level-,$(SIGNOFF_LEVELS)) $(addprefix signoff-judge-,$(SIGNOFF_LEVELS))

signoff:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory signoff-level-$$level || status=1; \
	done; \
	for step in handoff-table release-record test-handoff-tools; do \
	    $(MAKE) --no-print-directory $$step || status=1; \
	done; exit $$status

signoff-sod:  signoff-level-sod
signoff-eco1: signoff-level-sod_eco1
signoff-1g10: signoff-level-sod_1g10
signoff-lp:   signoff-level-sod_lp
signoff-eco2: signoff-level-sod_eco2
signoff-tall: signoff-level-sod_tall
signoff-hd:   signoff-level-sod_hd

# Each level names its folder, build targets and sign-off configuration.
# Its own checks in _checks run with the variables in _settings, those in
# _rtl_checks with the variables in _rtl_settings, and _plain_checks with
# none.

# Release 1.0 on the kit as its content stamp gives it
sod_folder  = $(BUILD)
sod_targets = gds views
sod_checks  = check-floorplan check-layout scan-sim reset-xcheck
sod_config  = $(SIGNOFF_CONFIG)

# Revision 1.1 on the 1.0 routed database, with reset-xcheck on the
# patched RTL
sod_eco1_folder       = $(ECO_BUILD)
sod_eco1_targets      = eco-src eco-synth eco eco-gds eco-equivalence views-eco1
sod_eco1_settings     = $(ECO_LAYOUT)
sod_eco1_checks       = check-floorplan check-layout scan-sim
sod_eco1_rtl_checks   = reset-xcheck
sod_eco1_rtl_settings = DESIGN=$(ECO_BUILD)/src/design.json BENCH_DIR=$(ECO_BUILD)/bench
sod_eco1_config       = signoff/sod_eco1.toml

# The 1.10 GHz grade (flow/grade.mk)
sod_1g10_folder   = $(GRADE_BUILD)
sod_1g10_sources  = eco-src
sod_1g10_targets  = gds views $(GRADE)
sod_1g10_settings = $(GRADE)
sod_1g10_checks   = check-floorplan check-layout scan-sim reset-xcheck
sod_1g10_config   = signoff/sod_1g10.toml

# The low-power level (flow/lp.mk)
sod_lp_folder       = $(LP_BUILD)
sod_lp_sources      = lp-src
sod_lp_targets      = gds views $(LP)
sod_lp_settings     = $(LP)
sod_lp_checks       = check-floorplan check-layout scan-sim reset-xcheck lp-sram-monitor
sod_lp_plain_checks = lp-gate-monitor
sod_lp_config       = signoff/sod_lp.toml

# Revision 1.4 on the low-power routed database (flow/eco2.mk)
sod_eco2_folder       = $(ECO2_BUILD)
sod_eco2_targets      = eco2-src eco2-synth eco2 eco2-gds eco2-equivalence views-eco2
sod_eco2_settings     = $(ECO2_LAYOUT)
sod_eco2_checks       = check-floorplan check-layout scan-sim
sod_eco2_rtl_checks   = reset-xcheck
sod_eco2_rtl_settings = DESIGN=$(ECO2_SRC)/design.json BENCH_DIR=$(ECO2_BUILD)/bench
sod_eco2_plain_checks = eco2-sram-monitor eco2-gate-monitor eco2-mask-layers eco2-drc-windows test-eco-splice \
                        test-eco2-route-guard
sod_eco2_config       = signoff/sod_eco2.toml

# The derivative for a tall slot (flow/tall.mk), on revision 1.4's copy,
# which the previous level's folder holds and this one's rule makes again
sod_tall_folder       = $(TALL_BUILD)
sod_tall_sources      = eco2-src
sod_tall_targets      = gds views $(TALL)
sod_tall_settings     = $(TALL)
sod_tall_checks       = check-floorplan check-layout scan-sim reset-xcheck
sod_tall_plain_checks = eco2-sram-monitor eco2-gate-monitor test-check-floorplan-stacked tall-channel-census
sod_tall_config       = signoff/sod_tall.toml

# The derivative with 1,920-pixel line stores (flow/hd.mk), on its own copy
# made from revision 1.4's
sod_hd_folder       = $(HD_BUILD)
sod_hd_sources      = hd-src
sod_hd_targets      = gds views $(HD)
sod_hd_settings     = $(HD)
sod_hd_checks       = check-floorplan check-layout scan-sim reset-xcheck
sod_hd_plain_checks = hd-sram-monitor test-hd-sram-monitor hd-gate-monitor test-hd-bench-on-eco2 \
                      test-check-floorplan-compact hd-channel-census
sod_hd_config       = signoff/sod_hd.toml

# A level built from a copy of the sources makes the copy first, in a make
# of its own, because the rules of the build's make name files of the copy
# that must exist when it starts. The sign-off command has a line of its
# own, which make -n leaves out.
$(addprefix signoff-level-,$(SIGNOFF_LEVELS)): signoff-level-%:
	rm -rf $($*_folder) && mkdir -p $($*_folder)
	$(if $($*_sources),$(MAKE) --no-print-directory $($*_sources) && )$(MAKE) --no-print-directory $($*_targets); \
	    echo $$? > $($*_folder)/build.status
	$(MAKE) --no-print-directory signoff-judge-$*

# The judgement of a level, also on its own for a level built before; a
# build status, where signoff-level wrote one, must be 0.
$(addprefix signoff-judge-,$(SIGNOFF_LEVELS)): signoff-judge-%:
	signoff run $($*_config) -D build=$($*_folder) --release $(SIGNOFF_J) --out $(SIGNOFF_OUT)/$*; echo $$? > $($*_folder)/signoff.status
	status=0; \
	{ test ! -f $($*_folder)/build.status || grep -qx 0 $($*_folder)/build.status; } \
	    && grep -qx 0 $($*_folder)/signoff.status || status=1; \
	for check in $($*_checks); do $(MAKE) --no-print-directory $$check $($*_settings) || status=1; done; \
	for check in $($*_rtl_checks); do $(MAKE) --no-print-directory $$check $($*_rtl_settings) || status=1; done; \
	for check in $($*_plain_checks); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory handoff-check $($*_settings) HANDOFF_LEVEL=$* || status=1; \
	$(if $(filter sod_eco1,$*),$(MAKE) --no-print-directory test-handoff-check $($*_settings) HANDOFF_LEVEL=$* || status=1;) \
	exit $$status

# ----------------------------------------------------------------------------
# Stage guards
# ----------------------------------------------------------------------------

# A constraint on nothing, an untimed endpoint and a loose supply pin must
# each stop the stage that meets them.
test-flow-guards: $(BUILD)/6_place.odb
	@mkdir -p $(BUILD)/tests
	BUILD_DIR=$(BUILD) $(OPENROAD) tests/flow/flow_guards.tcl > $(BUILD)/tests/flow_guards.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL) |^flow guards" $(BUILD)/tests/flow_guards.log; exit $$status
