# ============================================================================
# flow.mk                  Sign-off, checks and pictures of the placed layout
# ============================================================================

# Included after tools/flow.mk, which sets BUILD and the layout stages.

.PHONY: early check-floorplan test-check-floorplan test-flow-guards layout-image gds layout-picture \
        check-utilization check-vt-share check-clocks check-clock-slew check-spares check-layout \
        test-check-utilization test-check-vt-share test-check-clocks test-check-clock-slew \
        test-check-spares test-layout-checks signoff signoff-sod signoff-eco1 signoff-1g10 bump-sources bump-sources-eco1 \
        bump-sources-1g10 bump-sources-lp views-eco1 signoff-lp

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
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/early

# ----------------------------------------------------------------------------
# Floorplan and scan plan
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/6_place.odb
	CHECK_DEF=$(PLACED_DEF) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL) |^check_floorplan" $(BUILD)/check_floorplan.log; exit $$status

# A copy of the placed layout with one bank turned to R180 must fail.
test-check-floorplan: $(BUILD)/6_place.odb
	@mkdir -p $(BUILD)/tests
	sed -e '/u_store0_bank1\.u_macro fakeram_256x64/ s/ N ;$$/ S ;/' $(PLACED_DEF) > $(BUILD)/tests/rotated_macro.def
	@if CHECK_DEF=$(BUILD)/tests/rotated_macro.def $(OPENROAD) scripts/check_floorplan.tcl \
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
# release 1.0 first, then revision 1.1 on the 1.0 routed database, then the
# 1.10 GHz grade and the low-power level, each built from a copy of revision
# 1.1's sources. The project's own checks run even where a build or the
# sign-off command fails, and any failure fails the target.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-sod || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory signoff-1g10 || status=1; \
	$(MAKE) --no-print-directory signoff-lp || status=1; \
	exit $$status

# Release 1.0: synthesis, every layout stage, the GDS and the hand-off views,
# on the kit as its content stamp gives it.
signoff-sod:
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory gds views
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --release --out $(SIGNOFF_OUT)/sod; echo $$? > $(BUILD)/signoff.status
	status=$$(cat $(BUILD)/signoff.status); \
	for check in check-floorplan check-layout scan-sim reset-xcheck; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# Revision 1.1: the patched copy and its synthesis, the change on the 1.0
# routed database, its GDS, equivalence and views. Its own checks read the
# revision's layout, and reset-xcheck the patched RTL.
ECO_CHECKS = check-floorplan check-layout scan-sim

# The sign-off command has a line of its own, which make -n leaves out.
signoff-eco1:
	rm -rf $(ECO_BUILD) && mkdir -p $(ECO_BUILD)
	$(MAKE) --no-print-directory eco-src eco-synth eco eco-gds eco-equivalence views-eco1; echo $$? > $(ECO_BUILD)/build.status
	signoff run signoff/sod_eco1.toml -D build=$(ECO_BUILD) --release --out $(SIGNOFF_OUT)/sod_eco1; echo $$? > $(ECO_BUILD)/signoff.status
	status=0; \
	grep -qx 0 $(ECO_BUILD)/build.status && grep -qx 0 $(ECO_BUILD)/signoff.status || status=1; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_LAYOUT) || status=1; \
	done; \
	$(MAKE) --no-print-directory reset-xcheck DESIGN=$(ECO_BUILD)/src/design.json BENCH_DIR=$(ECO_BUILD)/bench || status=1; \
	exit $$status

# The 1.10 GHz grade: synthesis of the patched copy at the grade's period,
# every layout stage, the GDS and the views, all with the grade's settings
# (flow/grade.mk). Its own checks are those of release 1.0 on its layout,
# and reset-xcheck runs the patched RTL at the grade's period.
GRADE_CHECKS = check-floorplan check-layout scan-sim reset-xcheck

signoff-1g10:
	rm -rf $(GRADE_BUILD) && mkdir -p $(GRADE_BUILD)
	$(MAKE) --no-print-directory eco-src && $(MAKE) --no-print-directory gds views $(GRADE); \
	    echo $$? > $(GRADE_BUILD)/build.status
	signoff run signoff/sod_1g10.toml -D build=$(GRADE_BUILD) --release --out $(SIGNOFF_OUT)/sod_1g10; echo $$? > $(GRADE_BUILD)/signoff.status
	status=0; \
	grep -qx 0 $(GRADE_BUILD)/build.status && grep -qx 0 $(GRADE_BUILD)/signoff.status || status=1; \
	for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(GRADE) || status=1; \
	done; \
	exit $$status

# The low-power level: its patched copy, synthesis, every layout stage, the
# GDS and the views with its settings (flow/lp.mk). Its own checks are those
# of release 1.0 on its layout, and reset-xcheck runs its patched RTL.
LP_CHECKS = check-floorplan check-layout scan-sim reset-xcheck lp-sram-monitor

signoff-lp:
	rm -rf $(LP_BUILD) && mkdir -p $(LP_BUILD)
	$(MAKE) --no-print-directory lp-src && $(MAKE) --no-print-directory gds views $(LP); \
	    echo $$? > $(LP_BUILD)/build.status
	signoff run signoff/sod_lp.toml -D build=$(LP_BUILD) --release --out $(SIGNOFF_OUT)/sod_lp; echo $$? > $(LP_BUILD)/signoff.status
	status=0; \
	grep -qx 0 $(LP_BUILD)/build.status && grep -qx 0 $(LP_BUILD)/signoff.status || status=1; \
	for check in $(LP_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(LP) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Stage guards
# ----------------------------------------------------------------------------

# A constraint on nothing, an untimed endpoint and a loose supply pin must
# each stop the stage that meets them.
test-flow-guards: $(BUILD)/6_place.odb
	BUILD_DIR=$(BUILD) $(OPENROAD) tests/flow/flow_guards.tcl > $(BUILD)/tests/flow_guards.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL) |^flow guards" $(BUILD)/tests/flow_guards.log; exit $$status
