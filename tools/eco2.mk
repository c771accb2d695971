# ============================================================================
# eco2.mk                  Revision 1.4 stages on the low-power layout
# ============================================================================

# Included after flow/eco2.mk. The low-power build stays in LP_BUILD; the
# revision has a folder of its own, whatever BUILD says.

ECO2_LAYPNR = $(PINNED) env BUILD_DIR=$(ECO2_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=tools/hooks laypnr -exit
ECO2_STAGES = flow/eco2.tcl flow/eco_queries.tcl flow/eco2_route.tcl flow/eco_splice.py flow/eco_prl.py \
              flow/eco2_final.tcl

.PHONY: eco2-synth eco2-base eco2 eco2-gds eco2-equivalence test-eco2-equivalence views-eco2 test-eco2-route-guard

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The reference that sign-off compares the changed netlist with
eco2-synth: eco2-src
	$(MAKE) --no-print-directory synth BUILD=$(ECO2_BUILD) RTL_FILES="$$(ls $(ECO2_SRC)/rtl/*.v | sort | tr '\n' ' ')"

# ----------------------------------------------------------------------------
# Change on the routed database
# ----------------------------------------------------------------------------

eco2-base: lp-src
	$(MAKE) --no-print-directory route $(LP)

eco2: $(ECO2_BUILD)/final/sod_top.def

# With BUILD set to the revision's folder (its own checks), the rules of the
# block name the same files; the checks then take them as built (-o).
ifneq ($(abspath $(BUILD)),$(abspath $(ECO2_BUILD)))

# The netlist change and the patched DEF, the route of the changed nets
# alone, their wiring spliced in with short parallel runs lengthened, then
# the database, netlist and SPEF
$(ECO2_BUILD)/final/sod_top.def: $(ECO2_STAMPS)/eco.md5
	@rm -rf $(ECO2_BUILD)/eco $(ECO2_BUILD)/final && mkdir -p $(ECO2_BUILD)/eco $(ECO2_BUILD)/final
	ECO_START=$(LP_BUILD)/8_route.odb $(ECO2_LAYPNR) flow/eco2.tcl > $(ECO2_BUILD)/eco.log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/eco.log; exit 1; }
	@grep "^eco:" $(ECO2_BUILD)/eco.log
	$(ECO2_LAYPNR) flow/eco2_route.tcl > $(ECO2_BUILD)/eco_route.log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/eco_route.log; exit 1; }
	@grep -E "^eco_route:|DRT-0199" $(ECO2_BUILD)/eco_route.log | tail -2
	@test ! -s $(ECO2_BUILD)/reports/eco_route_drc.rpt || { echo "the route of the changed nets left violations"; exit 1; }
	python3 flow/eco_splice.py $(ECO2_BUILD)/eco/patched.def $(ECO2_BUILD)/eco/routed.def \
	    $(ECO2_BUILD)/eco/changed_nets.txt $(ECO2_BUILD)/eco/spliced.def
	python3 flow/eco_prl.py $(ECO2_BUILD)/eco/spliced.def $(ECO2_BUILD)/eco/changed_nets.txt \
	    $(ECO2_BUILD)/final/sod_top.def.next | tee $(ECO2_BUILD)/eco/prl.log
	mv $(ECO2_BUILD)/final/sod_top.def.next $(ECO2_BUILD)/final/sod_top.def
	$(ECO2_LAYPNR) flow/eco2_final.tcl > $(ECO2_BUILD)/eco_final.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO2_BUILD)/eco_final.log; exit 1; }
	@grep "^eco_final:" $(ECO2_BUILD)/eco_final.log

$(ECO2_STAMPS)/eco.md5: eco2-base FORCE
	$(call content_stamp,$(LP_BUILD)/8_route.odb $(ECO2_STAGES) $(LAYOUT_COMMON),$(THREADS))

# Streamed from the DEF's own folder, where the kit's layer file finds the
# LEFs.
eco2-gds: $(ECO2_BUILD)/final/sod_top.gds

$(ECO2_BUILD)/final/sod_top.gds: $(ECO2_BUILD)/final/sod_top.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd kit=$(KIT) \
	    > $(ECO2_BUILD)/gds.log 2>&1 || { tail -20 $(ECO2_BUILD)/gds.log; exit 1; }
	@tail -1 $(ECO2_BUILD)/gds.log

endif

# ----------------------------------------------------------------------------
# Equivalence of the changed netlist with the patched RTL
# ----------------------------------------------------------------------------

# The stages of the patched copy's synthesis serve as hints. With those of
# the low-power synthesis, from which the layout comes, eqcheck found no
# relation between the registers (INCONCLUSIVE) after 11 minutes.
ECO2_EQ_DIR = $(ECO2_BUILD)/eqcheck

eco2-equivalence: $(ECO2_EQ_DIR)/pass

ifneq ($(abspath $(BUILD)),$(abspath $(ECO2_BUILD)))
$(ECO2_EQ_DIR)/pass: $(ECO2_BUILD)/final/sod_top.def eco2-synth flow/eco1_netlist.tcl tools/eco.mk tools/eco2.mk
	$(call eco_equivalence_run,$(ECO2_EQ_DIR),$(ECO2_BUILD),$(ECO2_SRC)/rtl,sod_eco2.v,$(ECO2_BUILD)/synth/stages)
	touch $@
endif

# The changed netlist against the low-power RTL, with the hints of its own
# synthesis, must be refused.
test-eco2-equivalence: $(ECO2_EQ_DIR)/pass
	@rm -rf $(ECO2_EQ_DIR)_old && mkdir -p $(ECO2_EQ_DIR)_old/ref
	cp -r $(ECO2_EQ_DIR)/lib $(ECO2_EQ_DIR)/net $(ECO2_EQ_DIR)/job.yaml $(ECO2_EQ_DIR)_old/
	cp -r $(LP_BUILD)/synth/stages $(ECO2_EQ_DIR)_old/ref/stages
	$(GATESYN) ref --top sod_top -G LT_MODES=$(LT_MODES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(ECO2_EQ_DIR)_old/ref/findings.txt -o $(ECO2_EQ_DIR)_old/ref/ref.v \
	    $$(ls $(LP_SRC)/rtl/*.v | sort)
	@if cd $$(realpath $(ECO2_EQ_DIR)_old) && $(EQCHECK) --config job.yaml > run.log 2>&1; then \
	    echo "FAIL: eqcheck took the revision's netlist for the low-power RTL"; exit 1; \
	fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(ECO2_EQ_DIR)_old/run.log || { echo "FAIL: no difference was reported"; exit 1; }
	@grep -m1 "Found difference" $(ECO2_EQ_DIR)_old/run.log
	@echo "PASS: the revision's netlist differs from the low-power RTL"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Views that -o would leave stale are removed first.
views-eco2: eco2 eco2-gds
	rm -rf $(ECO2_BUILD)/views
	$(MAKE) --no-print-directory views $(ECO2_LAYOUT) VIEW_DB=$(ECO2_BUILD)/8_eco.odb

# A patched DEF in which a net outside the change lost its wiring must stop
# the route session, which would otherwise route that net as well.
ECO2_ROUTE_TEST = $(ECO2_BUILD)/tests/route_guard

test-eco2-route-guard:
	@test -f $(ECO2_BUILD)/eco/patched.def || { echo "FAIL: make eco2 first"; exit 1; }
	@rm -rf $(ECO2_ROUTE_TEST) && mkdir -p $(ECO2_ROUTE_TEST)/eco
	python3 tests/flow/bad_splice.py unrouted $(ECO2_BUILD)/eco/patched.def $(ECO2_ROUTE_TEST)/eco/patched.def _00001_
	cp $(ECO2_BUILD)/eco/changed_nets.txt $(ECO2_ROUTE_TEST)/eco/
	@if $(PINNED) env BUILD_DIR=$(ECO2_ROUTE_TEST) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=tools/hooks laypnr -exit \
	        flow/eco2_route.tcl > $(ECO2_ROUTE_TEST)/route.log 2>&1; then \
	    echo "FAIL: the route session took a patched DEF with an unrouted net outside the change"; exit 1; \
	fi
	@grep -m1 "unrouted nets outside the change" $(ECO2_ROUTE_TEST)/route.log \
	    || { tail -5 $(ECO2_ROUTE_TEST)/route.log; exit 1; }
	@echo "PASS: the route session refuses an unrouted net outside the change"
