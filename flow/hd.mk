# ============================================================================
# hd.mk                    Derivative with 1,920-pixel line stores (sod_hd)
# ============================================================================

# Included after flow/tall.mk. The level is a full build, synthesis to GDS,
# of its own copy: revision 1.4's copy with eco/sod_hd.patch on top, which
# sets the line limit, the ID and the 128-word banks, and brings the bench
# copy, the case generator and the macro's behavioural model. The cases are
# written into the copy by its own generator.

HD_BUILD  = build/sod_hd
HD_SRC    = $(HD_BUILD)/src
HD_PATCH  = eco/sod_hd.patch
HD_STAMPS = $(HD_BUILD)/stamps
HD_MACRO  = fakeram7_128x64

.PHONY: hd-src

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

hd-src: $(HD_SRC)/design.json

# Where PREPARED is set (make ci's lanes), the copy is only read.
ifeq ($(PREPARED),)
$(HD_SRC)/design.json: $(HD_STAMPS)/src.md5
	rm -rf $(HD_SRC) && mkdir -p $(HD_SRC)
	cp -r $(addprefix $(ECO2_SRC)/,$(ECO_COPIED)) $(HD_SRC)/
	cd $(HD_SRC) && patch -p1 -E --no-backup-if-mismatch --forward --batch -s < $(abspath $(HD_PATCH))
	@test -z "$$(find $(HD_SRC) -name '*.rej')" || { echo "the patch left rejects"; exit 1; }
	@! grep -rl -e "build/sod_eco2/" -e "build/sod_lp/" -e "build/sod_eco1/" $(HD_SRC)/design.json $(HD_SRC)/tb \
	    || { echo "the copy above still names another level's copy"; exit 1; }
	python3 $(HD_SRC)/tests/cases/generate.py > $(HD_BUILD)/cases.log 2>&1 || { tail $(HD_BUILD)/cases.log; exit 1; }
	touch $@

$(HD_STAMPS)/src.md5: eco2-src FORCE
	$(call content_stamp,$(HD_PATCH) $(SOD_MENDS) $(ECO2_SRC)/design.json $(shell find $(ECO_COPIED) -type f | sort),)
endif

# ----------------------------------------------------------------------------
# Rules of the level
# ----------------------------------------------------------------------------

HD_RTL = $(sort $(patsubst %,$(HD_SRC)/rtl/%,$(filter-out sram_256x64.v,$(notdir $(RTL_SOURCES)))) $(HD_SRC)/rtl/sram_128x64.v)
HD     = BUILD=$(HD_BUILD) \
         RTL_FILES="$(HD_RTL)" \
         SRAM_MACRO=$(HD_MACRO) \
         SRAM_MODEL=$(HD_SRC)/tb/models/$(HD_MACRO).v \
         SIGNOFF_CONFIG=signoff/sod_hd.toml \
         DESIGN=$(HD_SRC)/design.json \
         BENCH_DIR=$(HD_BUILD)/bench \
         BENCH_PERIOD=0.9615 \
         FLOW_SETTINGS=flow/sod_hd_settings.tcl \
         FLOOR_PLAN=compact \
         LAYOUT_PNG=$(HD_BUILD)/layout_plain.png

# Any rule of the block for this level: make hd-place, hd-route, ...
hd-%: hd-src
	$(MAKE) --no-print-directory $* $(HD)

# ----------------------------------------------------------------------------
# Floorplan plan of the derivative
# ----------------------------------------------------------------------------

# Copies of the placed layout with the die 12 um wider, and with the tile
# macro moved 25 um north into line store 0's halo, must each fail the
# compact plan.
HD_PLAN_TESTS = $(HD_BUILD)/tests/plan

.PHONY: test-check-floorplan-compact

test-check-floorplan-compact: $(HD_BUILD)/6_place.odb
	$(call plan_faults,$(HD_BUILD),compact,$(HD_PLAN_TESTS),wide-die:"is over 16900 um2" \
	    tile-north:"is not in the centre band with its halo")

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------

.PHONY: hd-channel-census

# What the SRAM pin channels hold besides their pairs' nets
hd-channel-census:
	@test -f $(HD_BUILD)/final/sod_top.def || { echo "FAIL: make hd-route first"; exit 1; }
	SRAM_MACRO=$(HD_MACRO) python3 scripts/channel_census.py $(HD_BUILD)/final/sod_top.def \
	    | tee $(HD_BUILD)/reports/channel_census.rpt | grep -v "^    "

# ----------------------------------------------------------------------------
# Hold trace
# ----------------------------------------------------------------------------

# The level's flow with its hold trace (flow/sod_hd_trace_settings.tcl), and
# the first trunk-beside-root run without the route stage's new order
# (flow/sod_hd_unfixed_settings.tcl), each in a folder of its own that links
# the level's copy of the sources for sign-off's -D build=:
# make hd-trace-route, hd-unfixed-route, ...
HD_TRACE_BUILD   = build/sod_hd_trace
HD_UNFIXED_BUILD = build/sod_hd_unfixed

# $(1) folder, $(2) settings, $(3) rule
define hd_variant
	@mkdir -p $(1) && ln -sfn $(abspath $(HD_SRC)) $(1)/src
	$(MAKE) --no-print-directory $(3) $(HD) BUILD=$(1) FLOW_SETTINGS=$(2) LAYOUT_PNG=$(1)/layout_plain.png
endef

hd-trace-%: hd-src
	$(call hd_variant,$(HD_TRACE_BUILD),flow/sod_hd_trace_settings.tcl,$*)

hd-unfixed-%: hd-src
	$(call hd_variant,$(HD_UNFIXED_BUILD),flow/sod_hd_unfixed_settings.tcl,$*)
