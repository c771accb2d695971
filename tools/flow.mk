# ============================================================================
# flow.mk                  Synthesis, layout stages and equivalence rules
# ============================================================================

BUILD     ?= build/sod
KIT       ?= build/kit
RTL_FILES ?= $(addprefix $(SOD_SRC)/,$(RTL_SOURCES))
LT_MODES  ?= 3

# Runs share the machine: six threads, pinned to fixed cores.
FLOW_THREADS ?= 6
FLOW_CPUS    ?= 0-5
PINNED        = taskset -c $(FLOW_CPUS)

GATESYN = $(PINNED) gatesyn
LAYPNR  = $(PINNED) env BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=tools/hooks laypnr -exit
EQCHECK = $(PINNED) eqcheck

# A speed grade names its own functional and view constraints, and may
# name a file of layout settings that the stage scripts read.
FUNC_SDC      ?= constraints/sod_func.sdc
VIEWS_SDC     ?= constraints/sod_views.sdc
FLOW_SETTINGS ?=
FLOOR_PLAN    ?= rows

# SRAM macro of the level, for the stage scripts and checks
SRAM_MACRO    ?= fakeram_256x64
export SRAM_MACRO

SDC_FILES     = constraints/sod_common.sdc $(FUNC_SDC) constraints/sod_shift.sdc
LAYOUT_COMMON = flow/stage.tcl flow/kit.tcl $(SDC_FILES) $(KIT)/kit.md5 $(FLOW_SETTINGS)
SYNTH_NETLIST = $(BUILD)/synth/sod_top.v
HOOKS         = $(sort $(wildcard tools/hooks/*.tcl))
STAMPS        = $(BUILD)/stamps

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: tools-present kit synth floorplan place cts route early equivalence check-floorplan test-withdrawn-macro FORCE

# The installed tools that the rules below and tools/sim.mk call
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp changes only when the content of its inputs (or the settings named
# with them) changes, so stages redo on edits, not on dates. Each writer has
# its own temporary name, so that makes side by side can check one stamp.
define content_stamp
	@mkdir -p $(@D)
	@next=$@.next.$$$$; { md5sum $(1); echo '$(2)'; } | md5sum > $$next; \
	    if cmp -s $$next $@; then rm -f $$next; else mv -f $$next $@; fi
endef

# A stage's stamp also holds the thread count, which changes its result.
THREADS = threads=$(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

kit: $(KIT)/kit.md5

# The kit is written to a folder of its own and renamed into place, so that
# no reader sees it half made. Where PREPARED is set (make ci's lanes, after
# its first step has made the kit), the kit is only read.
ifeq ($(PREPARED),)
$(KIT)/kit.md5: $(KIT).inputs.md5
	rm -rf $(KIT).next
	tclsh flow/derive_kit.tcl $(KIT).next $(KIT)
	cd $(KIT).next && find . -type f ! -name kit.md5 | sort | xargs md5sum > kit.md5
	rm -rf $(KIT) && mv $(KIT).next $(KIT)

# The kit is shared by every build folder, so its stamp sits beside it.
$(KIT).inputs.md5: FORCE
	$(call content_stamp,flow/derive_kit.tcl,$(FLOW_HOME))
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(BUILD)/synth
	LT_MODES=$(LT_MODES) SYNTH_THREADS=$(FLOW_THREADS) \
	    $(GATESYN) tools/synth.tcl $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES) \
	    > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep "FLOW-040" $(BUILD)/synth/synth.log

$(STAMPS)/synth.md5: $(KIT)/kit.md5 $(RTL_FILES) FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(KIT)/kit.md5,LT_MODES=$(LT_MODES) $(THREADS))

# The kit withdraws fakeram7_2048x39; synthesis of a design that still uses
# it must stop and name the shape.
test-withdrawn-macro: $(KIT)/kit.md5
	@mkdir -p $(BUILD)/withdrawn
	@if $(GATESYN) tools/synth.tcl $(BUILD)/withdrawn constraints/sod_func.sdc \
	        tests/cases/withdrawn_macro.v > $(BUILD)/withdrawn/synth.log 2>&1; then \
	    echo "FAIL: synthesis accepted a withdrawn macro"; exit 1; \
	fi
	@grep -q "withdrawn macro fakeram7_2048x39" $(BUILD)/withdrawn/synth.log \
	    || { echo "FAIL: the error does not name fakeram7_2048x39"; cat $(BUILD)/withdrawn/synth.log; exit 1; }
	@grep "withdrawn macro" $(BUILD)/withdrawn/synth.log
	@echo "PASS: synthesis refused the withdrawn macro"

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/3_scan.odb

place: $(BUILD)/6_place.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(LAYPNR) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }

$(STAMPS)/floorplan.md5: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(LAYOUT_COMMON),$(OUTLINE_FROM) $(THREADS))

$(BUILD)/3_scan.odb: $(STAMPS)/scan.md5
	$(LAYPNR) flow/scan_swap.tcl > $(BUILD)/3_scan.log 2>&1 || { tail -20 $(BUILD)/3_scan.log; exit 1; }

$(STAMPS)/scan.md5: $(BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/4_global_place.odb: $(STAMPS)/global_place.md5
	$(LAYPNR) flow/global_place.tcl > $(BUILD)/4_global_place.log 2>&1 || { tail -20 $(BUILD)/4_global_place.log; exit 1; }

$(STAMPS)/global_place.md5: $(BUILD)/3_scan.odb FORCE
	$(call content_stamp,$(BUILD)/3_scan.odb flow/global_place.tcl $(LAYOUT_COMMON),$(PLACE_DENSITY) $(THREADS))

$(BUILD)/5_scan_stitch.odb: $(STAMPS)/scan_stitch.md5
	$(LAYPNR) flow/scan_stitch.tcl > $(BUILD)/5_scan_stitch.log 2>&1 || { tail -20 $(BUILD)/5_scan_stitch.log; exit 1; }

$(STAMPS)/scan_stitch.md5: $(BUILD)/4_global_place.odb FORCE
	$(call content_stamp,$(BUILD)/4_global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/5_spares.odb: $(STAMPS)/spares.md5
	$(LAYPNR) flow/spares.tcl > $(BUILD)/5_spares.log 2>&1 || { tail -20 $(BUILD)/5_spares.log; exit 1; }
	@grep "^spares:" $(BUILD)/5_spares.log

$(STAMPS)/spares.md5: $(BUILD)/5_scan_stitch.odb FORCE
	$(call content_stamp,$(BUILD)/5_scan_stitch.odb flow/spares.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/6_place.odb: $(STAMPS)/place.md5
	$(LAYPNR) flow/repair.tcl > $(BUILD)/6_place.log 2>&1 || { tail -20 $(BUILD)/6_place.log; exit 1; }
	$(LAYPNR) flow/report_place.tcl > $(BUILD)/6_place_report.log 2>&1 || { tail -20 $(BUILD)/6_place_report.log; exit 1; }
	@cat $(BUILD)/reports/6_place.rpt

$(STAMPS)/place.md5: $(BUILD)/5_spares.odb FORCE
	$(call content_stamp,$(BUILD)/5_spares.odb flow/repair.tcl flow/report_place.tcl $(LAYOUT_COMMON),$(THREADS))

cts: $(BUILD)/7_shift.odb

route: $(BUILD)/final/sod_top.def

$(BUILD)/7_cts.odb: $(STAMPS)/cts.md5
	$(LAYPNR) flow/cts.tcl > $(BUILD)/7_cts.log 2>&1 || { tail -20 $(BUILD)/7_cts.log; exit 1; }
	@cat $(BUILD)/reports/sram_branch.rpt $(BUILD)/reports/7_cts.rpt $(BUILD)/reports/7_cts.summary.rpt

$(STAMPS)/cts.md5: $(BUILD)/6_place.odb FORCE
	$(call content_stamp,$(BUILD)/6_place.odb flow/cts.tcl flow/scan_reorder.tcl $(HOOKS) $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/7_shift.odb: $(STAMPS)/shift_hold.md5
	$(LAYPNR) flow/shift_hold.tcl > $(BUILD)/7_shift.log 2>&1 || { tail -20 $(BUILD)/7_shift.log; exit 1; }
	@grep "RSZ-00" $(BUILD)/7_shift.log

$(STAMPS)/shift_hold.md5: $(BUILD)/7_cts.odb FORCE
	$(call content_stamp,$(BUILD)/7_cts.odb flow/shift_hold.tcl $(LAYOUT_COMMON),$(THREADS))

# The route stage also fills the rows and writes the final DEF, netlist and
# SPEF; the router's summary shows how the congestion and DRC passes ended.
$(BUILD)/final/sod_top.def: $(STAMPS)/route.md5
	$(LAYPNR) flow/route.tcl > $(BUILD)/8_route.log 2>&1 || { tail -20 $(BUILD)/8_route.log; exit 1; }
	@grep -E "GRT-0018|DRT-0199" $(BUILD)/8_route.log | tail -2
	@cat $(BUILD)/reports/8_route.rpt $(BUILD)/reports/8_route.summary.rpt

$(STAMPS)/route.md5: $(BUILD)/7_shift.odb FORCE
	$(call content_stamp,$(BUILD)/7_shift.odb flow/route.tcl $(HOOKS) $(LAYOUT_COMMON),$(THREADS))

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
EQ_DIR = $(BUILD)/eqcheck
EQ_LIBS = $(foreach flavour,LVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT)/lib/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*))) \
          $(KIT)/lib/$(SRAM_MACRO).lib

# Job file of an equivalence run: $(1) the netlist under the run's folder,
# $(2) an extra line (or none), $(3) the file
define eqcheck_job
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['$(1)', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'sod_top'"; \
	  echo "verilog_design2_top: 'sod_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'lib/$(notdir $(lib))')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(2),echo "$(2)";) \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(3)
endef

equivalence: $(EQ_DIR)/pass

$(EQ_DIR)/pass: $(STAMPS)/eqcheck.md5
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net $(EQ_DIR)/lib
	cp $(EQ_LIBS) $(EQ_DIR)/lib/
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/ref/stages
	$(GATESYN) ref --top sod_top -G LT_MODES=$(LT_MODES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/ref.v $(RTL_FILES)
	EQUIVALENCE_NETLIST=$(EQ_DIR)/net/sod_place.v $(LAYPNR) flow/equivalence_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	$(call eqcheck_job,net/sod_place.v,hints: ['ref/stages'],$(EQ_DIR)/job.yaml)
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml
	touch $@

$(STAMPS)/eqcheck.md5: $(BUILD)/6_place.odb FORCE
	$(call content_stamp,$(BUILD)/6_place.odb $(RTL_FILES) flow/equivalence_netlist.tcl tools/flow.mk,LT_MODES=$(LT_MODES) $(THREADS))

FORCE:
