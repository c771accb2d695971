# ============================================================================
# eco2_records.mk          Records of revision 1.4 against sod_lp
# ============================================================================

# Included after flow/eco2.mk and flow/lp.mk. Every rule reads the two
# layouts as they stand in build/ and never rebuilds them.

ECO2_RECORDS     = $(ECO2_BUILD)/records
ECO2_RECORD_CPUS ?= 0-3
ECO2_PINNED      = taskset -c $(ECO2_RECORD_CPUS)
LP_FINAL         = $(LP_BUILD)/final/sod_top
ECO2_FINAL       = $(ECO2_BUILD)/final/sod_top
ECO2_MASKS       = M1,V1,M2,V2,M3,V3,M4,V4,M5
DRC_DECK         = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
BAD_GDS          = $(PYTHON_EXE) tests/layout/bad_gds.py
ECO2_SIGNOFF     ?= $(SIGNOFF_OUT)/sod_eco2/report.json

.PHONY: eco2-mask-layers test-eco2-mask-layers eco2-drc-windows test-eco2-drc-windows \
        eco2-record eco2-sessions test-eco2-paths eco2-layout-checks eco2-run-record test-eco2-run-record eco2-picture

define need_layouts
	@test -n "$(PYTHON_EXE)" || { echo "FAIL: PYTHON_EXE names no Python with KLayout's module"; exit 1; }
	@for file in $(LP_FINAL).def $(LP_FINAL).gds $(ECO2_FINAL).def $(ECO2_FINAL).gds; do \
	    test -f $$file || { echo "FAIL no $$file; build sod_lp and make eco2 eco2-gds first"; exit 1; }; \
	done
	@mkdir -p $(ECO2_RECORDS)/tests
endef

# ----------------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------------

eco2-mask-layers:
	$(need_layouts)
	$(ECO2_PINNED) $(PYTHON_EXE) scripts/gds_layers.py --expect $(ECO2_MASKS) \
	    --report $(ECO2_RECORDS)/mask_layers.rpt $(LP_FINAL).gds $(ECO2_FINAL).gds

# A copy of the revision's GDS with one square on M7 must fail on M7.
test-eco2-mask-layers:
	$(need_layouts)
	$(ECO2_PINNED) $(BAD_GDS) extra-shape $(ECO2_FINAL).gds $(ECO2_RECORDS)/tests/extra_m7.gds 70/0
	@if $(ECO2_PINNED) $(PYTHON_EXE) scripts/gds_layers.py --expect $(ECO2_MASKS) \
	        $(LP_FINAL).gds $(ECO2_RECORDS)/tests/extra_m7.gds > $(ECO2_RECORDS)/tests/extra_m7.log 2>&1; then \
	    echo "FAIL: gds_layers.py accepted a GDS with a shape added on M7"; exit 1; \
	fi
	@grep -qx "FAIL layer M7 changed and is not expected to" $(ECO2_RECORDS)/tests/extra_m7.log \
	    || { echo "FAIL: the changed M7 was not named"; tail -5 $(ECO2_RECORDS)/tests/extra_m7.log; exit 1; }
	@grep -E "^(M7 |FAIL)" $(ECO2_RECORDS)/tests/extra_m7.log
	@echo "PASS: gds_layers.py refused the GDS with a shape added on M7"

# ----------------------------------------------------------------------------
# DRC on every changed window
# ----------------------------------------------------------------------------

eco2-drc-windows:
	$(need_layouts)
	$(ECO2_PINNED) $(PYTHON_EXE) scripts/drc_changed_windows.py --base $(LP_FINAL).gds --revision $(ECO2_FINAL).gds \
	    --deck $(DRC_DECK) --work $(ECO2_RECORDS)/drc_windows --jobs 4 --report $(ECO2_RECORDS)/drc_windows.rpt

# A stub of M3 10 nm from a changed M3 wire must give new markers.
test-eco2-drc-windows:
	$(need_layouts)
	$(ECO2_PINNED) $(BAD_GDS) short-against $(ECO2_FINAL).gds $(ECO2_RECORDS)/tests/m3_stub.gds $(LP_FINAL).gds 30/0
	@if $(ECO2_PINNED) $(PYTHON_EXE) scripts/drc_changed_windows.py --base $(LP_FINAL).gds \
	        --revision $(ECO2_RECORDS)/tests/m3_stub.gds --deck $(DRC_DECK) --work $(ECO2_RECORDS)/tests/drc_windows \
	        --jobs 4 > $(ECO2_RECORDS)/tests/m3_stub.log 2>&1; then \
	    echo "FAIL: drc_changed_windows.py accepted a GDS with an M3 stub beside a changed wire"; exit 1; \
	fi
	@grep -q "^    new M3\." $(ECO2_RECORDS)/tests/m3_stub.log \
	    || { echo "FAIL: no new M3 marker was named"; tail -5 $(ECO2_RECORDS)/tests/m3_stub.log; exit 1; }
	@grep -E "^    new |^FAIL" $(ECO2_RECORDS)/tests/m3_stub.log
	@echo "PASS: drc_changed_windows.py refused the GDS with an M3 stub"

# ----------------------------------------------------------------------------
# Paths, clocks and Vt on both layouts
# ----------------------------------------------------------------------------

# One mode and corner a session, each layout with the SPEF extracted from
# its own DEF
ECO2_RECORD_RUNS = $(foreach layout,before after,$(foreach mode,func shift,$(foreach corner,SS FF,$(layout)_$(mode)_$(corner))))

eco2-record:
	$(need_layouts)
	rm -f $(ECO2_RECORDS)/*.spef $(ECO2_RECORDS)/paths_*.rpt
	$(MAKE) --no-print-directory -j 4 eco2-sessions
	$(MAKE) --no-print-directory eco2-layout-checks

eco2-sessions: $(foreach run,$(ECO2_RECORD_RUNS),$(ECO2_RECORDS)/paths_$(run).rpt)
	@for run in $(ECO2_RECORD_RUNS); do echo "## $$run"; cat $(ECO2_RECORDS)/paths_$$run.rpt; done \
	    > $(ECO2_RECORDS)/eco2_paths.rpt
	cat $(ECO2_RECORDS)/eco2_paths.rpt

$(ECO2_RECORDS)/%.spef:
	@mkdir -p $(ECO2_RECORDS)
	EXTRACT_DEF=build/$*/final/sod_top.def EXTRACT_SPEF=$@ $(ECO2_PINNED) openroad -no_init -exit flow/extract.tcl \
	    > $(ECO2_RECORDS)/extract_$*.log 2>&1 || { rm -f $@; tail -20 $(ECO2_RECORDS)/extract_$*.log; exit 1; }

# $(1) before or after, $(2) its layout
define eco2_session_rule
$$(ECO2_RECORDS)/paths_$(1)_%.rpt: $$(ECO2_RECORDS)/$(2).spef
	RECORD_DEF=build/$(2)/final/sod_top.def RECORD_SPEF=$$< \
	    RECORD_MODE=$$(word 1,$$(subst _, ,$$*)) RECORD_CORNER=$$(word 2,$$(subst _, ,$$*)) RECORD_REPORT=$$@ \
	    RECORD_THREADS=1 $$(ECO2_PINNED) openroad -no_init -exit scripts/eco2_paths.tcl \
	    > $$(ECO2_RECORDS)/paths_$(1)_$$*.log 2>&1 \
	    || { rm -f $$@; grep -E "^(eco2_paths|Error)" $$(ECO2_RECORDS)/paths_$(1)_$$*.log; exit 1; }
	@grep "^eco2_paths:" $$(ECO2_RECORDS)/paths_$(1)_$$*.log
endef
$(eval $(call eco2_session_rule,before,sod_lp))
$(eval $(call eco2_session_rule,after,sod_eco2))
.SECONDARY: $(ECO2_RECORDS)/sod_lp.spef $(ECO2_RECORDS)/sod_eco2.spef

# A layout whose code registers are renamed has none to time, and the
# session must stop on that group.
test-eco2-paths: $(ECO2_RECORDS)/sod_eco2.spef
	@mkdir -p $(ECO2_RECORDS)/tests
	sed -e 's/u_persistence\.code_q/u_persistence.code_renamed/g' $(ECO2_FINAL).def > $(ECO2_RECORDS)/tests/no_code.def
	@if RECORD_DEF=$(ECO2_RECORDS)/tests/no_code.def RECORD_SPEF=$< RECORD_MODE=func RECORD_CORNER=SS \
	        RECORD_REPORT=$(ECO2_RECORDS)/tests/no_code.rpt RECORD_THREADS=1 \
	        $(ECO2_PINNED) openroad -no_init -exit scripts/eco2_paths.tcl > $(ECO2_RECORDS)/tests/no_code.log 2>&1; then \
	    echo "FAIL: eco2_paths.tcl accepted a layout without code registers"; exit 1; \
	fi
	@grep "found 0 registers of the group code" $(ECO2_RECORDS)/tests/no_code.log \
	    || { echo "FAIL: the empty group was not named"; tail -5 $(ECO2_RECORDS)/tests/no_code.log; exit 1; }
	@echo "PASS: eco2_paths.tcl refused a layout without code registers"

# The block's own checks with each level's variables. Their output is kept
# whatever their verdict, and a failing check fails the record.
LP_RECORD_LAYOUT = $(LP) -o $(LP_FINAL).def -o $(LP_FINAL).gds

eco2-layout-checks:
	@status=0; \
	for check in check-clocks check-clock-slew check-vt-share; do \
	    $(ECO2_PINNED) $(MAKE) --no-print-directory $$check $(LP_RECORD_LAYOUT) \
	        > $(ECO2_RECORDS)/$${check}_sod_lp.txt 2>&1 || status=1; \
	    $(ECO2_PINNED) $(MAKE) --no-print-directory $$check $(ECO2_LAYOUT) \
	        > $(ECO2_RECORDS)/$${check}_sod_eco2.txt 2>&1 || status=1; \
	done; \
	for file in $(ECO2_RECORDS)/check-*_sod_*.txt; do echo "## $$file"; grep -v "^make" $$file; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Run record and picture
# ----------------------------------------------------------------------------

eco2-run-record:
	$(PYTHON_EXE) scripts/eco2_record.py --records $(ECO2_RECORDS) --before $(LP_FINAL).def --after $(ECO2_FINAL).def \
	    --reports $(ECO2_BUILD)/reports --changed-nets $(ECO2_BUILD)/eco/changed_nets.txt \
	    --signoff-csv runs/signoff.csv --signoff-report $(ECO2_SIGNOFF) \
	    --commit $(RECORD_COMMIT) --out runs/eco2_change.rst

# A panel for every window that the change crosses, with the used spares
# (blue), added wiring (red) and removed wiring (orange) over M1 to M5 in
# grey, under 300 kB
eco2-picture:
	$(need_layouts)
	rm -f runs/layout_eco2.png
	$(ECO2_PINNED) $(PYTHON_EXE) scripts/eco2_image.py --base $(LP_FINAL).gds --base-def $(LP_FINAL).def \
	    --revision $(ECO2_FINAL).gds --revision-def $(ECO2_FINAL).def --spares $(ECO2_BUILD)/reports/eco_cells.rpt \
	    --changed-nets $(ECO2_BUILD)/eco/changed_nets.txt --png runs/layout_eco2.png > $(ECO2_RECORDS)/picture.log 2>&1 \
	    || { cat $(ECO2_RECORDS)/picture.log; exit 1; }
	@grep "^eco2_image:" $(ECO2_RECORDS)/picture.log
	@size=$$(stat -c %s runs/layout_eco2.png); echo "runs/layout_eco2.png $$size bytes"; \
	    test $$size -lt 300000 || { echo "FAIL: the picture is over 300 kB"; exit 1; }

# A list of changed nets with one net left out must stop the record.
test-eco2-run-record:
	@mkdir -p $(ECO2_RECORDS)/tests
	sed -e '/^_08971_$$/d' $(ECO2_BUILD)/eco/changed_nets.txt > $(ECO2_RECORDS)/tests/changed_nets_short.txt
	@if $(PYTHON_EXE) scripts/eco2_record.py --records $(ECO2_RECORDS) --before $(LP_FINAL).def --after $(ECO2_FINAL).def \
	        --reports $(ECO2_BUILD)/reports --changed-nets $(ECO2_RECORDS)/tests/changed_nets_short.txt \
	        --signoff-csv runs/signoff.csv --signoff-report $(ECO2_SIGNOFF) \
	        --commit $(RECORD_COMMIT) --out $(ECO2_RECORDS)/tests/eco2_change.rst > $(ECO2_RECORDS)/tests/short_list.log 2>&1; then \
	    echo "FAIL: eco2_record.py accepted a list of changed nets without _08971_"; exit 1; \
	fi
	@grep -q "differ beyond the listed nets" $(ECO2_RECORDS)/tests/short_list.log \
	    && grep -qF 'Nets that differ outside the list: ``_08971_``' $(ECO2_RECORDS)/tests/eco2_change.rst \
	    || { echo "FAIL: the unlisted net was not named"; cat $(ECO2_RECORDS)/tests/short_list.log; exit 1; }
	@cat $(ECO2_RECORDS)/tests/short_list.log
	@echo "PASS: eco2_record.py refused the list without _08971_"
