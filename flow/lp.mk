# ============================================================================
# lp.mk                    The low-power implementation (level sod_lp)
# ============================================================================

# Included after tools/flow.mk and tools/eco.mk. The level is a full build,
# synthesis to GDS, of its own copy of the sources: revision 1.1's patched
# copy with eco/sod_lp.patch on top, which adds the clock gates and the
# bench's SRAM clock monitor. It runs the rules of release 1.0 in a make of
# its own, with these settings.

LP_BUILD  = build/sod_lp
LP_SRC    = $(LP_BUILD)/src
LP_PATCH  = eco/sod_lp.patch
LP_STAMPS = $(LP_BUILD)/stamps
LP        = BUILD=$(LP_BUILD) \
            RTL_FILES="$(addprefix $(LP_SRC)/,$(RTL_FILES))" \
            SIGNOFF_CONFIG=signoff/sod_lp.toml \
            DESIGN=$(LP_SRC)/design.json \
            BENCH_DIR=$(LP_BUILD)/bench \
            BENCH_PERIOD=0.9615 \
            FLOW_SETTINGS=flow/sod_lp_settings.tcl \
            LAYOUT_PNG=runs/layout_lp.png \
            VIEW_SDC_WRITTEN=1

.PHONY: lp-src

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

lp-src: $(LP_SRC)/design.json

$(LP_SRC)/design.json: $(LP_STAMPS)/src.md5
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(LP_SRC)/
	cd $(LP_SRC) && patch -p1 --no-backup-if-mismatch --forward --batch -s < $(abspath $(LP_PATCH))
	@test -z "$$(find $(LP_SRC) -name '*.rej')" || { echo "the patch left rejects"; exit 1; }
	@! grep -q "build/sod_eco1/" $@ || { echo "$@ still names revision 1.1's copy"; exit 1; }
	touch $@

$(LP_STAMPS)/src.md5: eco-src FORCE
	$(call content_stamp,$(LP_PATCH) $(ECO_SRC)/design.json $(shell find $(ECO_COPIED) -type f | sort),)

# ----------------------------------------------------------------------------
# Rules of the level
# ----------------------------------------------------------------------------

# Any rule of the block for this level: make lp-place, lp-route, ...
lp-%: lp-src
	$(MAKE) --no-print-directory $* $(LP)
