# ============================================================================
# records.mk               Worst paths and risk figures of the final layout
# ============================================================================

# Included after tools/flow.mk, which sets BUILD and FLOW_CPUS.

.PHONY: closure-record closure-reports test-closure-record test-path-record vt-record

RECORD_DIR     ?= $(BUILD)/records
RECORD_COMMIT  ?= $(shell git rev-parse --short HEAD)
RECORD_CPUS    ?= $(FLOW_CPUS)
RECORD_JOBS    ?= 2
RECORD_THREADS ?= 2
RECORD_LAYOUT   = $(BUILD)/final/sod_top.def
RECORD_SPEF     = $(RECORD_DIR)/sod_top.spef
RECORD_SESSION  = taskset -c $(RECORD_CPUS) env RECORD_SPEF=$(RECORD_SPEF) FUNC_SDC=$(FUNC_SDC) RECORD_THREADS=$(RECORD_THREADS) \
                  openroad -no_init -exit

PATH_REPORTS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(RECORD_DIR)/paths_$(mode)_$(corner).rpt))
RISK_REPORTS = $(RECORD_DIR)/risks_func_SS.rpt $(RECORD_DIR)/risks_func_FF.rpt
RECORD_FILES = runs/worst_paths.rst doc/closure_record.rst

record_mode   = $(word 1,$(subst _, ,$(1)))
record_corner = $(word 2,$(subst _, ,$(1)))

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# The layout is taken as it stands and every session runs again. The
# records do not depend on the layout rules, which would rebuild it.
closure-record:
	@test -f $(RECORD_LAYOUT) || { echo "no final layout in $(BUILD)"; exit 1; }
	rm -rf $(RECORD_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(RECORD_JOBS) closure-reports
	python3 scripts/closure_record.py --reports $(RECORD_DIR) --commit $(RECORD_COMMIT) \
	    --worst-paths runs/worst_paths.rst --closure-record doc/closure_record.rst

closure-reports: $(PATH_REPORTS) $(RISK_REPORTS)

$(RECORD_SPEF):
	@mkdir -p $(RECORD_DIR)
	EXTRACT_DEF=$(RECORD_LAYOUT) EXTRACT_SPEF=$@ taskset -c $(RECORD_CPUS) openroad -no_init -exit flow/extract.tcl \
	    > $(RECORD_DIR)/extract.log 2>&1 || { tail -20 $(RECORD_DIR)/extract.log; exit 1; }

$(RECORD_DIR)/paths_%.rpt: $(RECORD_SPEF)
	RECORD_DEF=$(RECORD_LAYOUT) RECORD_MODE=$(call record_mode,$*) RECORD_CORNER=$(call record_corner,$*) \
	    RECORD_REPORT=$@ $(RECORD_SESSION) scripts/path_record.tcl > $(RECORD_DIR)/paths_$*.log 2>&1 \
	    || { rm -f $@; grep -E "^(path_record|Error)|no path found" $(RECORD_DIR)/paths_$*.log; exit 1; }
	@grep "^path_record:" $(RECORD_DIR)/paths_$*.log

$(RECORD_DIR)/risks_%.rpt: $(RECORD_SPEF)
	RECORD_DEF=$(RECORD_LAYOUT) RECORD_MODE=$(call record_mode,$*) RECORD_CORNER=$(call record_corner,$*) \
	    RECORD_REPORT=$@ $(RECORD_SESSION) scripts/risk_record.tcl > $(RECORD_DIR)/risks_$*.log 2>&1 \
	    || { rm -f $@; grep -E "^(risk_record|Error)" $(RECORD_DIR)/risks_$*.log; exit 1; }
	@grep "^risk_record:" $(RECORD_DIR)/risks_$*.log

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# The generator must refuse a set of reports with one group taken out.
test-closure-record:
	@test -f $(RECORD_DIR)/paths_func_SS.rpt || { echo "no reports in $(RECORD_DIR); run make closure-record"; exit 1; }
	@rm -rf $(RECORD_DIR)/tests && mkdir -p $(RECORD_DIR)/tests
	cp $(PATH_REPORTS) $(RISK_REPORTS) $(RECORD_DIR)/tests/
	sed -i -e '/^setup  *sram\.read /d' $(RECORD_DIR)/tests/paths_func_SS.rpt
	@if python3 scripts/closure_record.py --reports $(RECORD_DIR)/tests --commit $(RECORD_COMMIT) \
	        --worst-paths $(RECORD_DIR)/tests/worst_paths.rst --closure-record $(RECORD_DIR)/tests/closure_record.rst \
	        > $(RECORD_DIR)/tests/missing_group.log 2>&1; then \
	    echo "FAIL: closure_record.py accepted reports without the sram.read group"; exit 1; \
	fi
	@grep -q "no setup row for group sram.read" $(RECORD_DIR)/tests/missing_group.log \
	    || { echo "FAIL: the missing group was not named"; cat $(RECORD_DIR)/tests/missing_group.log; exit 1; }
	@cat $(RECORD_DIR)/tests/missing_group.log
	@echo "PASS: closure_record.py refused reports without the sram.read group"

# A layout whose SRAM clock pins are left open has no SRAM path, and the
# path record must name both SRAM groups and fail.
test-path-record: $(RECORD_SPEF)
	@mkdir -p $(RECORD_DIR)/tests
	sed -e 's/ ( [^ ]*\.u_macro clk )//g' $(RECORD_LAYOUT) > $(RECORD_DIR)/tests/open_sram_clock.def
	@if RECORD_DEF=$(RECORD_DIR)/tests/open_sram_clock.def RECORD_MODE=func RECORD_CORNER=SS \
	        RECORD_REPORT=$(RECORD_DIR)/tests/open_sram_clock.rpt $(RECORD_SESSION) scripts/path_record.tcl \
	        > $(RECORD_DIR)/tests/open_sram_clock.log 2>&1; then \
	    echo "FAIL: path_record.tcl accepted a layout without SRAM clocks"; exit 1; \
	fi
	@grep -q "sram.read .*no path found" $(RECORD_DIR)/tests/open_sram_clock.log \
	    && grep -q "sram.write .*no path found" $(RECORD_DIR)/tests/open_sram_clock.log \
	    || { echo "FAIL: the empty SRAM groups were not named"; tail -20 $(RECORD_DIR)/tests/open_sram_clock.log; exit 1; }
	@grep -E "no path found|^path_record:" $(RECORD_DIR)/tests/open_sram_clock.log
	@echo "PASS: path_record.tcl refused a layout without SRAM clocks"

# ----------------------------------------------------------------------------
# Revision 1.1
# ----------------------------------------------------------------------------

# Slack of the paths that the revision touches, on the 1.0 layout and on the
# revision's, in each mode at SS and FF, one session each, side by side.
ECO_RECORD_RUNS = $(foreach layout,before after,$(foreach mode,func shift,$(foreach corner,SS FF,$(layout)_$(mode)_$(corner))))

.PHONY: eco-record
eco-record:
	@test -f build/sod/final/sod_top.def -a -f build/sod_eco1/final/sod_top.def || { echo "build both layouts first"; exit 1; }
	@rm -rf build/sod_eco1/records && mkdir -p build/sod_eco1/records
	for layout in sod sod_eco1; do \
	    EXTRACT_DEF=build/$$layout/final/sod_top.def EXTRACT_SPEF=build/sod_eco1/records/$$layout.spef \
	        taskset -c $(RECORD_CPUS) openroad -no_init -exit flow/extract.tcl > build/sod_eco1/records/extract_$$layout.log 2>&1 & \
	done; wait
	@status=0; pids=""; \
	for run in $(ECO_RECORD_RUNS); do \
	    set -- $$(echo $$run | tr _ ' '); \
	    layout=$$( [ $$1 = before ] && echo sod || echo sod_eco1 ); \
	    RECORD_DEF=build/$$layout/final/sod_top.def RECORD_SPEF=build/sod_eco1/records/$$layout.spef \
	    RECORD_MODE=$$2 RECORD_CORNER=$$3 RECORD_NEW_BITS=$$( [ $$1 = after ] && echo 1 || echo 0 ) \
	    RECORD_REPORT=build/sod_eco1/records/eco_paths_$$run.rpt RECORD_THREADS=$(RECORD_THREADS) \
	        taskset -c $(RECORD_CPUS) openroad -no_init -exit scripts/eco_paths.tcl \
	        > build/sod_eco1/records/eco_paths_$$run.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(ECO_RECORD_RUNS); do \
	    grep -q "^eco_paths:" build/sod_eco1/records/eco_paths_$$run.log || { echo "FAIL session $$run"; status=1; }; \
	    echo "## $$run"; cat build/sod_eco1/records/eco_paths_$$run.rpt; \
	done > build/sod_eco1/records/eco_paths.rpt; \
	cat build/sod_eco1/records/eco_paths.rpt; exit $$status

# The run record of the change, from the stage's reports and the sessions above
.PHONY: eco-run-record
eco-run-record:
	python3 scripts/eco_record.py --before build/sod/final/sod_top.def --after build/sod_eco1/final/sod_top.def \
	    --cells build/sod_eco1/reports/eco_cells.rpt --paths build/sod_eco1/records/eco_paths.rpt \
	    --clocks-before build/sod/reports/clocks.rpt --clocks-after build/sod_eco1/reports/clocks.rpt \
	    --commit $(RECORD_COMMIT) --out runs/eco1_change.rst

# Picture of the revision's layout with its new cells (red) and the spares it
# uses (blue) marked, kept under 300 kB
.PHONY: eco-picture
eco-picture:
	klayout -zz -r scripts/eco_image.py -rd gds=build/sod_eco1/final/sod_top.gds \
	    -rd cells=build/sod_eco1/reports/eco_cells.rpt -rd png=runs/layout_eco1.png \
	    -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
	@ls -l runs/layout_eco1.png

# ----------------------------------------------------------------------------
# Placed layout
# ----------------------------------------------------------------------------

# Worst path of every group on the placed layout at SS, with ideal clocks
# and estimated wires, as the grade's first placement was judged.
.PHONY: placement-record
placement-record: $(BUILD)/6_place.odb
	@mkdir -p $(BUILD)/records_place
	RECORD_DEF=$(PLACED_DEF) RECORD_SPEF= RECORD_MODE=func RECORD_CORNER=SS \
	    RECORD_REPORT=$(BUILD)/records_place/paths_func_SS.rpt FUNC_SDC=$(FUNC_SDC) RECORD_THREADS=$(RECORD_THREADS) \
	    taskset -c $(RECORD_CPUS) openroad -no_init -exit scripts/path_record.tcl \
	    > $(BUILD)/records_place/paths_func_SS.log 2>&1 \
	    || { grep -E "^(path_record|Error)|no path found" $(BUILD)/records_place/paths_func_SS.log; exit 1; }
	@sed -n '5,20p' $(BUILD)/records_place/paths_func_SS.rpt

# Threshold flavours on the paths named in the closure plan and by unit, on
# the final layout at SS
.PHONY: vt-record
vt-record: $(RECORD_SPEF)
	RECORD_DEF=$(RECORD_LAYOUT) RECORD_MODE=func RECORD_CORNER=SS RECORD_REPORT=$(RECORD_DIR)/vt_paths.rpt \
	    $(RECORD_SESSION) scripts/vt_paths.tcl > $(RECORD_DIR)/vt_paths.log 2>&1 \
	    || { grep -E "^(vt_paths|Error)" $(RECORD_DIR)/vt_paths.log; exit 1; }
	@cat $(RECORD_DIR)/vt_paths.rpt
