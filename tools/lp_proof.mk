# ============================================================================
# lp_proof.mk              Revision 1.1 RTL against the low-power RTL
# ============================================================================

# Included after tools/flow.mk, tools/eco.mk and flow/lp.mk.

LP_PROOF_DIR ?= build/lp_proof

.PHONY: lp-rtl-proof test-lp-rtl-proof

# ----------------------------------------------------------------------------
# Proof of one copy of the level's RTL
# ----------------------------------------------------------------------------

# The reference is revision 1.1's RTL. The level's RTL is synthesized with
# its clock gates kept, and eqcheck takes a gate in front of registers as
# their load enable. A gate in front of a macro is not taken so, since the
# macro is compared at its pins, and flow/lp_proof_netlist.tcl turns each
# into a select on the macro's ce_in. Only exit 0 passes.
#   $(1) folder of the run, $(2) folder of the level's RTL
define lp_rtl_proof
	@rm -rf $(1) && mkdir -p $(1)/synth $(1)/eqcheck/ref $(1)/eqcheck/net $(1)/eqcheck/lib
	cp $(EQ_LIBS) $(1)/eqcheck/lib/
	$(GATESYN) ref --top sod_top -G LT_MODES=$(LT_MODES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(1)/eqcheck/ref/findings.txt -o $(1)/eqcheck/ref/ref.v \
	    $$(ls $(ECO_SRC)/rtl/*.v | sort)
	LT_MODES=$(LT_MODES) SYNTH_THREADS=$(FLOW_THREADS) \
	    $(GATESYN) tools/synth.tcl $(1)/synth $(FUNC_SDC) $$(ls $(2)/*.v | sort) \
	    > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }
	@grep "PROOF-001.*proved" $(1)/synth/synth.log || { echo "synthesis did not prove its netlist"; exit 1; }
	cp -r $(1)/synth/stages $(1)/eqcheck/ref/stages
	PROOF_NETLIST_IN=$(1)/synth/sod_top.v PROOF_NETLIST_OUT=$(1)/eqcheck/net/sod_lp.v \
	    $(LAYPNR) flow/lp_proof_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
	@grep "lp proof:" $(1)/netlist.log
	$(call eqcheck_job,net/sod_lp.v,hints: ['ref/stages'],$(1)/eqcheck/job.yaml)
endef

lp-rtl-proof: $(KIT)/kit.md5 eco-src lp-src
	$(call lp_rtl_proof,$(LP_PROOF_DIR)/rtl,$(LP_SRC)/rtl)
	cd $$(realpath $(LP_PROOF_DIR)/rtl/eqcheck) && $(EQCHECK) --config job.yaml
	@echo "PASS: the level's RTL equals revision 1.1's with its clock gates as enables"

# ----------------------------------------------------------------------------
# A register gate that blocks the reset
# ----------------------------------------------------------------------------

# The copy of flow/lp.mk whose gate opens on its group's load alone must be
# refused, and the difference must name a register of that group
# (LP_FAULT_GROUP, a pattern of netlist names).
LP_FAULT_GROUP ?= u_ahb_slave\.\(width\|height\|lt_shift\|st_shift\|lt_match\|st_match\|lt_background\|st_background\|static_threshold\|decay\|occlusion_hold\|frame_edge_threshold\|bg_edge_threshold\)_q
LP_FAULT_DIR    = $(LP_PROOF_DIR)/load_only

test-lp-rtl-proof: $(KIT)/kit.md5 eco-src lp-src
	@rm -rf $(LP_FAULT_DIR) && mkdir -p $(LP_FAULT_DIR)
	cp -r $(LP_SRC)/rtl $(LP_FAULT_DIR)/rtl
	$(call lp_load_only_gate,$(LP_FAULT_DIR)/rtl)
	$(call lp_rtl_proof,$(LP_FAULT_DIR)/run,$(LP_FAULT_DIR)/rtl)
	@cd $$(realpath $(LP_FAULT_DIR)/run/eqcheck) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit; }
	@grep -qx 1 $(LP_FAULT_DIR)/run/eqcheck/exit \
	    || { echo "FAIL: the proof ended with exit $$(cat $(LP_FAULT_DIR)/run/eqcheck/exit), not a difference"; exit 1; }
	@grep -m1 "Found difference" $(LP_FAULT_DIR)/run/eqcheck/run.log
	@grep -o '"candidate":"$(LP_FAULT_GROUP)[^"]*"' $(LP_FAULT_DIR)/run/eqcheck/report.json | head -3 | grep . \
	    || { echo "FAIL: the difference names no register of the group behind $(LP_FAULT_GATE)"; exit 1; }
	@echo "PASS: the proof refuses $(LP_FAULT_GATE) opened by its load alone"
