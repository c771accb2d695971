# ============================================================================
# handoff.mk               Hand-off SDC held to the constraints signed off
# ============================================================================

# Included after tools/flow.mk and before tools/views.mk, which names the
# sequential Liberty copies below as a prerequisite of the six hand-off SDC
# files (func and shift at SS, TT and FF) of a level, and sets VIEW_DIR.
#
# make handoff-check HANDOFF_LEVEL=LEVEL runs after the level's sign-off
# run in make signoff, with the level's settings: each file is read on the
# routed layout with the views' SPEF, one session a file, mode and corner
# (scripts/handoff_slack.tcl), and scripts/check_handoff_sdc.py holds the
# files and the sessions' slacks to sign-off's record of the same mode and
# corner (build/signoff/LEVEL/timing/MODE/CORNER).

.PHONY: handoff-check test-handoff-check handoff-table release-record test-handoff-tools shift-unconstrained

HANDOFF_LEVEL  ?= sod
HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_RECORD ?= $(SIGNOFF_OUT)/$(HANDOFF_LEVEL)/timing
HANDOFF_GROUPS  = scripts/handoff_groups.txt
HANDOFF_SETS    = func_SS func_TT func_FF shift_SS shift_TT shift_FF

# Sequential Liberty for the hand-off SDC sessions, whose clock gates pass
# the clock with SE held at 1 (flow/icg_liberty.py says why)
ICG_LIB_DIR   = build/kit_icg
ICG_LIB_STAMP = $(ICG_LIB_DIR)/sha256

$(ICG_LIB_STAMP): $(KIT)/kit.md5 flow/icg_liberty.py
	python3 flow/icg_liberty.py $(KIT)/lib $(ICG_LIB_DIR)

# $(call handoff_sessions,VIEWS,SPEF,GROUPS,OUT): the six sessions side by
# side, each on one thread of the pinned cores, each with its status.
define handoff_sessions
rm -rf $(4) && mkdir -p $(4) && \
for set in $(HANDOFF_SETS); do \
    ( HANDOFF_DEF=$(BUILD)/final/sod_top.def HANDOFF_SPEF=$(2) HANDOFF_SDC=$(1)/sod_top_$$set.sdc \
      HANDOFF_MODE=$${set%_*} HANDOFF_CORNER=$${set#*_} HANDOFF_GROUPS=$(3) HANDOFF_OUT=$(4)/$$set.tsv \
      $(PINNED) openroad -threads 1 -no_init -exit scripts/handoff_slack.tcl > $(4)/$$set.log 2>&1; \
      echo $$? > $(4)/$$set.status ) & \
done; wait
endef

# $(call handoff_judge,VIEWS,SESSIONS,GROUPS,TABLE)
handoff_judge = python3 scripts/check_handoff_sdc.py $(HANDOFF_LEVEL) $(1) $(HANDOFF_RECORD) $(2) $(3) $(4)

handoff-check: $(ICG_LIB_STAMP)
	@$(call handoff_sessions,$(VIEW_DIR),$(VIEW_DIR)/sod_top.spef,$(HANDOFF_GROUPS),$(HANDOFF_DIR)/sessions)
	$(call handoff_judge,$(VIEW_DIR),$(HANDOFF_DIR)/sessions,$(HANDOFF_GROUPS),$(HANDOFF_DIR)/table.tsv)

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Run on sod_eco1 after its sign-off run, with sod's views beside it. Each
# case changes one input of a passing check and must fail it with the
# finding named:
#   ss_at_ff     the functional SS file in place of the FF one, read at FF
#   state_725    state_in's maximum delays at 725 ps in the functional SS file
#   other_spef   the views' SPEF of sod, whose nets differ at the ECO
#   misspelt     the state_in group's pattern misspelt as stat_*
HANDOFF_OTHER_SPEF ?= $(BUILD:%_eco1=%)/views/sod_top.spef
HANDOFF_CASES       = $(HANDOFF_DIR)/cases

test-handoff-check: $(ICG_LIB_STAMP)
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@for case in ss_at_ff state_725 other_spef misspelt; do \
	    mkdir -p $(HANDOFF_CASES)/$$case/views && cp $(VIEW_DIR)/sod_top_*_??.sdc $(HANDOFF_CASES)/$$case/views/ \
	        && cp $(HANDOFF_GROUPS) $(HANDOFF_CASES)/$$case/groups.txt || exit 1; \
	done
	cp $(VIEW_DIR)/sod_top_func_SS.sdc $(HANDOFF_CASES)/ss_at_ff/views/sod_top_func_FF.sdc
	sed -i -E '/^set_input_delay 625\.0+ .* -max .*\[get_ports \{state_in_/s/^set_input_delay 625\./set_input_delay 725./' \
	    $(HANDOFF_CASES)/state_725/views/sod_top_func_SS.sdc
	sed -i -E 's/^(func +state_in +input +core_clk +625 +140 +)state_\*/\1stat_*/' $(HANDOFF_CASES)/misspelt/groups.txt
	@grep -q "^set_input_delay 725" $(HANDOFF_CASES)/state_725/views/sod_top_func_SS.sdc \
	    && grep -q "stat_\*" $(HANDOFF_CASES)/misspelt/groups.txt \
	    && test -f $(HANDOFF_OTHER_SPEF) || { echo "FAIL: a failing case of the hand-off SDC check was not made"; exit 1; }
	@status=0; \
	for case in ss_at_ff state_725 other_spef misspelt; do \
	    dir=$(HANDOFF_CASES)/$$case; \
	    spef=$(VIEW_DIR)/sod_top.spef; [ $$case = other_spef ] && spef=$(HANDOFF_OTHER_SPEF); \
	    $(call handoff_sessions,$$dir/views,$$spef,$$dir/groups.txt,$$dir/sessions); \
	    if $(call handoff_judge,$$dir/views,$$dir/sessions,$$dir/groups.txt,$$dir/table.tsv) > $$dir/check.log 2>&1; then \
	        echo "FAIL: the hand-off SDC check passed the case $$case"; status=1; \
	    fi; \
	    grep -m4 "^FAIL " $$dir/check.log; \
	done; \
	grep -q "counts from .* sign-off's from" $(HANDOFF_CASES)/ss_at_ff/check.log \
	    || { echo "FAIL: ss_at_ff did not fail on its reference pins"; status=1; }; \
	grep -q "is 725.0000 ps, the budget of its interface is 625.0000 ps" $(HANDOFF_CASES)/state_725/check.log \
	    && grep -q "group state_in's setup slack" $(HANDOFF_CASES)/state_725/check.log \
	    || { echo "FAIL: state_725 did not fail on its budget and its setup slack"; status=1; }; \
	grep -q "routed nets unannotated" $(HANDOFF_CASES)/other_spef/check.log \
	    || { echo "FAIL: other_spef did not fail on its annotation"; status=1; }; \
	grep -q "group state_in matches 0 ports" $(HANDOFF_CASES)/misspelt/check.log \
	    || { echo "FAIL: misspelt did not fail on its group"; status=1; }; \
	[ $$status = 0 ] && echo "PASS: the hand-off SDC check failed each of its four cases" || exit 1

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# After every level's check: the table of the integration notes, which
# fails when a level, mode, corner or group is missing.
handoff-table:
	python3 scripts/handoff_table.py build/handoff_slack.rst $(HANDOFF_GROUPS) \
	    $(foreach level,$(SIGNOFF_LEVELS),$(level)=$($(level)_folder)/handoff/table.tsv)

# ----------------------------------------------------------------------------
# Release record
# ----------------------------------------------------------------------------

# The sha256 of each level's built LEF and Liberty views beside the
# committed ones, and of each route DEF beside its release value.
release-record:
	python3 scripts/release_record.py build/release_record.txt runs/route_defs.sha256 \
	    $(foreach level,$(SIGNOFF_LEVELS),$(level)=$($(level)_config)=$($(level)_folder))

# Each of the three helpers above must fail once on a bad input: a level
# table without one of its rows, a release list with sod's route DEF value
# rotated by one digit, and sequential Liberty with one clock gate's
# condition gone.
HANDOFF_TOOL_CASES = build/handoff_tool_cases

test-handoff-tools: $(ICG_LIB_STAMP)
	@rm -rf $(HANDOFF_TOOL_CASES) && mkdir -p $(HANDOFF_TOOL_CASES)/seq
	sed '$$d' $(sod_folder)/handoff/table.tsv > $(HANDOFF_TOOL_CASES)/short_table.tsv
	awk '$$2 == "sod" { $$1 = substr($$1, 2) substr($$1, 1, 1) } 1' runs/route_defs.sha256 > $(HANDOFF_TOOL_CASES)/route_defs.sha256
	cp $(KIT)/lib/asap7sc7p5t_SEQ_*_nldm_*.lib $(HANDOFF_TOOL_CASES)/seq/
	python3 -c "import re,sys; p=sys.argv[1]; s=open(p).read(); open(p,'w').write(s.replace('when : \"(ENA) + (!ENA * SE)\";', '', 1))" \
	    $$(ls $(HANDOFF_TOOL_CASES)/seq/asap7sc7p5t_SEQ_LVT_SS_*.lib)
	@status=0; \
	if python3 scripts/handoff_table.py $(HANDOFF_TOOL_CASES)/table.rst $(HANDOFF_GROUPS) sod=$(HANDOFF_TOOL_CASES)/short_table.tsv \
	        > $(HANDOFF_TOOL_CASES)/table.log 2>&1; then echo "FAIL: handoff_table.py passed a short table"; status=1; fi; \
	if python3 scripts/release_record.py $(HANDOFF_TOOL_CASES)/record.txt $(HANDOFF_TOOL_CASES)/route_defs.sha256 \
	        sod=$(sod_config)=$(sod_folder) > $(HANDOFF_TOOL_CASES)/record.log 2>&1; then \
	    echo "FAIL: release_record.py passed a route DEF unlike its release value"; status=1; fi; \
	if python3 flow/icg_liberty.py $(HANDOFF_TOOL_CASES)/seq $(HANDOFF_TOOL_CASES)/seq_out > $(HANDOFF_TOOL_CASES)/icg.log 2>&1; then \
	    echo "FAIL: icg_liberty.py passed a clock gate without its condition"; status=1; fi; \
	grep -h "^FAIL" $(HANDOFF_TOOL_CASES)/table.log $(HANDOFF_TOOL_CASES)/record.log $(HANDOFF_TOOL_CASES)/icg.log | cut -c1-160; \
	grep -q "no row of" $(HANDOFF_TOOL_CASES)/table.log && grep -q "differs from its release value" $(HANDOFF_TOOL_CASES)/record.log \
	    && grep -q "not once from each" $(HANDOFF_TOOL_CASES)/icg.log || { echo "FAIL: a helper did not name its fault"; status=1; }; \
	[ $$status = 0 ] && echo "PASS: handoff_table.py, release_record.py and icg_liberty.py each failed on their bad input" || exit 1

# ----------------------------------------------------------------------------
# Clock gates in shift
# ----------------------------------------------------------------------------

# The shift mode's unconstrained endpoints at SS on a level's layout, with
# the kit's sequential Liberty as it stands and with the copies whose clock
# gates pass the clock (integration notes, section 16.2).
shift-unconstrained: $(ICG_LIB_STAMP)
	@for seq in $(KIT)/lib $(ICG_LIB_DIR); do \
	    printf '%s: ' $$seq; \
	    SHIFT_DEF=$(BUILD)/final/sod_top.def SHIFT_SPEF=$(VIEW_DIR)/sod_top.spef SHIFT_SDC=$(VIEW_DIR)/sod_top_shift_SS.sdc \
	        SHIFT_CORNER=SS SHIFT_SEQ_DIR=$$seq $(PINNED) openroad -threads 1 -no_init -exit scripts/shift_unconstrained.tcl \
	        2>&1 | grep "^unconstrained endpoints" || { echo "no count"; exit 1; }; \
	done
