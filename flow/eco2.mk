# ============================================================================
# eco2.mk                  Revision 1.4, metal-only, on the low-power layout
# ============================================================================

# Included after flow/lp.mk. The level's copy is the low-power level's copy
# with eco/sod_eco2.patch on top; its layout is sod_lp's routed database
# changed in metal alone (flow/eco2.tcl).

ECO2_BUILD  = build/sod_eco2
ECO2_SRC    = $(ECO2_BUILD)/src
ECO2_PATCH  = eco/sod_eco2.patch
ECO2_STAMPS = $(ECO2_BUILD)/stamps

.PHONY: eco2-src

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy must name its own files and cases, never the low-power level's or
# revision 1.1's (DR-40). As in revision 1.1's copy, the generator writes
# every case again, the patch's own case from the mended model.
eco2-src: $(ECO2_SRC)/design.json

# Where PREPARED is set (make ci's lanes), the copy is only read.
ifeq ($(PREPARED),)
$(ECO2_SRC)/design.json: $(ECO2_STAMPS)/src.md5
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(addprefix $(LP_SRC)/,$(ECO_COPIED)) $(ECO2_SRC)/
	cd $(ECO2_SRC) && patch -p1 --no-backup-if-mismatch --forward --batch -s < $(abspath $(ECO2_PATCH))
	@test -z "$$(find $(ECO2_SRC) -name '*.rej')" || { echo "the patch left rejects"; exit 1; }
	@! grep -rl -e "build/sod_lp/" -e "build/sod_eco1/" $(ECO2_SRC)/design.json $(ECO2_SRC)/tb \
	    || { echo "the copy above still names another level's copy"; exit 1; }
	python3 $(ECO2_SRC)/tests/cases/generate.py > $(ECO2_BUILD)/cases.log 2>&1 || { tail $(ECO2_BUILD)/cases.log; exit 1; }
	touch $@

$(ECO2_STAMPS)/src.md5: lp-src FORCE
	$(call content_stamp,$(ECO2_PATCH) $(SOD_MENDS) $(LP_SRC)/design.json $(shell find $(ECO_COPIED) -type f | sort),)
endif

# ----------------------------------------------------------------------------
# Checks of the changed layout
# ----------------------------------------------------------------------------

# The level's checks and views run in a make of their own with BUILD set to
# its folder, where its layout files are marked old (-o), so that the rules
# of the block never build them. The settings are the low-power level's.
ECO2_LAYOUT = BUILD=$(ECO2_BUILD) PLACED_DEF=$(ECO2_BUILD)/final/sod_top.def \
              SIGNOFF_CONFIG=signoff/sod_eco2.toml DESIGN=$(ECO2_SRC)/design.json \
              BENCH_DIR=$(ECO2_BUILD)/bench BENCH_PERIOD=0.9615 FLOW_SETTINGS=flow/sod_lp_settings.tcl \
              -o $(ECO2_BUILD)/final/sod_top.def -o $(ECO2_BUILD)/final/sod_top.gds -o $(ECO2_BUILD)/6_place.odb

# ----------------------------------------------------------------------------
# Splice guards
# ----------------------------------------------------------------------------

# A routed DEF in which a changed net has no wiring, and a list that names a
# net whose wiring was held, must each stop the splice; a wire in the way of
# a lengthened end must stop eco_prl.py.
ECO2_SPLICE_TESTS = $(ECO2_BUILD)/tests/splice

.PHONY: test-eco-splice
test-eco-splice:
	@test -f $(ECO2_BUILD)/eco/routed.def || { echo "FAIL: make eco2 first"; exit 1; }
	@rm -rf $(ECO2_SPLICE_TESTS) && mkdir -p $(ECO2_SPLICE_TESTS)
	python3 tests/flow/bad_splice.py unrouted $(ECO2_BUILD)/eco/routed.def $(ECO2_SPLICE_TESTS)/unrouted.def eco_read0
	python3 tests/flow/bad_splice.py held-net $(ECO2_BUILD)/eco/changed_nets.txt $(ECO2_SPLICE_TESTS)/held_net.txt \
	    $(ECO2_BUILD)/eco/patched.def
	@if python3 flow/eco_splice.py $(ECO2_BUILD)/eco/patched.def $(ECO2_SPLICE_TESTS)/unrouted.def \
	        $(ECO2_BUILD)/eco/changed_nets.txt $(ECO2_SPLICE_TESTS)/out.def > $(ECO2_SPLICE_TESTS)/unrouted.log 2>&1; then \
	    echo "FAIL: the splice took a changed net without wiring"; exit 1; \
	fi
	@grep -q "changed net eco_read0 has no wiring" $(ECO2_SPLICE_TESTS)/unrouted.log || { cat $(ECO2_SPLICE_TESTS)/unrouted.log; exit 1; }
	@if python3 flow/eco_splice.py $(ECO2_BUILD)/eco/patched.def $(ECO2_BUILD)/eco/routed.def \
	        $(ECO2_SPLICE_TESTS)/held_net.txt $(ECO2_SPLICE_TESTS)/out.def > $(ECO2_SPLICE_TESTS)/held_net.log 2>&1; then \
	    echo "FAIL: the splice took a listed net whose wiring was held"; exit 1; \
	fi
	@grep -q "changed net [^ ]* \(has no wiring\|still has wiring\)" $(ECO2_SPLICE_TESTS)/held_net.log \
	    || { cat $(ECO2_SPLICE_TESTS)/held_net.log; exit 1; }
	python3 tests/flow/bad_prl.py $(ECO2_BUILD)/eco/prl.log $(ECO2_BUILD)/eco/spliced.def $(ECO2_SPLICE_TESTS)/blocked.def
	@if python3 flow/eco_prl.py $(ECO2_SPLICE_TESTS)/blocked.def $(ECO2_BUILD)/eco/changed_nets.txt \
	        $(ECO2_SPLICE_TESTS)/out.def > $(ECO2_SPLICE_TESTS)/blocked.log 2>&1; then \
	    echo "FAIL: eco_prl.py lengthened a wire into another on its track"; exit 1; \
	fi
	@grep -q "lengthening meets" $(ECO2_SPLICE_TESTS)/blocked.log || { cat $(ECO2_SPLICE_TESTS)/blocked.log; exit 1; }
	@cat $(ECO2_SPLICE_TESTS)/unrouted.log $(ECO2_SPLICE_TESTS)/held_net.log $(ECO2_SPLICE_TESTS)/blocked.log
	@echo "PASS: the splice refuses an unrouted changed net and a held net in its list, and the lengthening a wire in its way"
