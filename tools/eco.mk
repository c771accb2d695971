# ============================================================================
# eco.mk                   Revision 1.1 change on the routed 1.0 layout
# ============================================================================

# Included after tools/flow.mk. The 1.0 build stays in SOD_BUILD; the
# revision has a folder of its own, whatever BUILD says.

SOD_BUILD  ?= build/sod
ECO_BUILD  ?= build/sod_eco1
ECO_SRC     = $(ECO_BUILD)/src
ECO_PATCH  ?= eco/sod_eco1.patch
ECO_STAMPS  = $(ECO_BUILD)/stamps
ECO_COPIED  = rtl model tests tb design.json
ECO_LAYPNR  = $(PINNED) env BUILD_DIR=$(ECO_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=tools/hooks laypnr -exit

.PHONY: eco-src eco-synth eco-base eco eco-gds eco-equivalence test-eco-equivalence

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The mended 1.0 copy is copied with the frozen design description, which
# the revision's patch expects, and patched; the copy's design description
# and bench name the copy's own files and cases. The patch brings its case
# files as the model stood before the mends, so the copy's generator writes
# every case again from the copy's model.
eco-src: $(ECO_SRC)/design.json

# Where PREPARED is set (make ci's lanes), the copy is only read.
ifeq ($(PREPARED),)
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.md5
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(addprefix $(SOD_SRC)/,$(filter-out design.json,$(ECO_COPIED))) design.json $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --forward --batch -s < $(abspath $(ECO_PATCH))
	@test -z "$$(find $(ECO_SRC) -name '*.rej')" || { echo "the patch left rejects"; exit 1; }
	@grep -c "build/sod_eco1/src/" $@ > /dev/null || { echo "$@ does not name the patched copy"; exit 1; }
	python3 $(ECO_SRC)/tests/cases/generate.py > $(ECO_BUILD)/cases.log 2>&1 || { tail $(ECO_BUILD)/cases.log; exit 1; }
	touch $@

$(ECO_STAMPS)/src.md5: sod-src FORCE
	$(call content_stamp,$(ECO_PATCH) $(SOD_MENDS) $(shell find $(ECO_COPIED) -type f | sort),)
endif

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The revision's netlist is the 1.0 one changed by hand; this one is the
# reference that sign-off compares it with.
eco-synth: eco-src
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v | sort | tr '\n' ' ')"

# ----------------------------------------------------------------------------
# Change on the routed database
# ----------------------------------------------------------------------------

eco-base:
	$(MAKE) --no-print-directory route BUILD=$(SOD_BUILD)

eco: $(ECO_BUILD)/final/sod_top.def

# With BUILD set to the revision's folder (its own checks), the 1.0 rules
# name the same files; the checks then take them as built (-o).
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

$(ECO_BUILD)/final/sod_top.def: $(ECO_STAMPS)/eco.md5
	@mkdir -p $(ECO_BUILD)
	ECO_START=$(SOD_BUILD)/8_route.odb $(ECO_LAYPNR) flow/eco1.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	@grep -E "^eco:|DRT-0199|ANT-000" $(ECO_BUILD)/eco.log | tail -4

$(ECO_STAMPS)/eco.md5: eco-base FORCE
	$(call content_stamp,$(SOD_BUILD)/8_route.odb flow/eco1.tcl flow/eco_queries.tcl $(LAYOUT_COMMON),$(THREADS))

eco-gds: $(ECO_BUILD)/final/sod_top.gds

$(ECO_BUILD)/final/sod_top.gds: $(ECO_BUILD)/final/sod_top.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd kit=$(KIT) \
	    > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/gds.log

endif

# ----------------------------------------------------------------------------
# Equivalence of the revision's netlist with the patched RTL
# ----------------------------------------------------------------------------

ECO_EQ_DIR = $(ECO_BUILD)/eqcheck

# An ECO's netlist, written from its database, against its patched RTL:
#   $(1) folder of the run, $(2) build folder of the layout, $(3) RTL
#   folder, $(4) netlist file name, $(5) synthesis stages for hints (or none)
define eco_equivalence_run
	@rm -rf $(1) && mkdir -p $(1)/ref $(1)/net $(1)/lib
	cp $(EQ_LIBS) $(1)/lib/
	$(if $(5),cp -r $(5) $(1)/ref/stages)
	$(GATESYN) ref --top sod_top -G LT_MODES=$(LT_MODES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v \
	    $$(ls $(3)/*.v | sort)
	EQUIVALENCE_NETLIST=$(1)/net/$(4) $(PINNED) env BUILD_DIR=$(2) FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_HOOKS=tools/hooks laypnr -exit flow/eco1_netlist.tcl > $(1)/netlist.log 2>&1
	$(call eqcheck_job,net/$(4),$(if $(5),hints: ['ref/stages']),$(1)/job.yaml)
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

eco-equivalence: $(ECO_EQ_DIR)/pass

ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
$(ECO_EQ_DIR)/pass: $(ECO_BUILD)/final/sod_top.def eco-src flow/eco1_netlist.tcl tools/eco.mk
	$(call eco_equivalence_run,$(ECO_EQ_DIR),$(ECO_BUILD),$(ECO_SRC)/rtl,sod_eco1.v,)
	touch $@
endif

# The revision's netlist against the 1.0 RTL must be refused, at hrdata[0].
test-eco-equivalence: $(ECO_EQ_DIR)/pass
	@rm -rf $(ECO_EQ_DIR)_old && mkdir -p $(ECO_EQ_DIR)_old/ref
	cp -r $(ECO_EQ_DIR)/lib $(ECO_EQ_DIR)/net $(ECO_EQ_DIR)/job.yaml $(ECO_EQ_DIR)_old/
	$(GATESYN) ref --top sod_top -G LT_MODES=$(LT_MODES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(ECO_EQ_DIR)_old/ref/findings.txt -o $(ECO_EQ_DIR)_old/ref/ref.v $(RTL_FILES)
	@if cd $$(realpath $(ECO_EQ_DIR)_old) && $(EQCHECK) --config job.yaml > run.log 2>&1; then \
	    echo "FAIL: eqcheck took the revision's netlist for the 1.0 RTL"; exit 1; \
	fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(ECO_EQ_DIR)_old/run.log || { echo "FAIL: no difference was reported"; exit 1; }
	@grep -m1 "Found difference" $(ECO_EQ_DIR)_old/run.log
	@echo "PASS: the revision's netlist differs from the 1.0 RTL"
