# ============================================================================
# sod_src.mk               Mended source copy of release 1.0
# ============================================================================

# Included first. rtl/ holds the frozen RTL; every level builds from a copy
# with the mends in eco/ applied. The copy's design description names the
# copy's RTL and the bench and cases in place, which the mends leave alone.
SOD_SRC     = build/sod/src
SOD_STAMPS  = build/sod/stamps
SOD_MENDS   = eco/tile_write_hold.patch eco/dither_frame_order.patch
SOD_COPIED  = rtl model tests tb design.json
RTL_SOURCES = $(sort $(wildcard rtl/*.v rtl/*.sv))

.PHONY: sod-src

sod-src: $(SOD_SRC)/design.json

# Where PREPARED is set (make ci's lanes), the copy is only read.
ifeq ($(PREPARED),)
$(SOD_SRC)/design.json: $(SOD_STAMPS)/src.md5
	rm -rf $(SOD_SRC) && mkdir -p $(SOD_SRC)
	cp -r $(SOD_COPIED) $(SOD_SRC)/
	cd $(SOD_SRC) && $(foreach mend,$(SOD_MENDS),patch -p1 --no-backup-if-mismatch --forward --batch -s < $(abspath $(mend)) &&) true
	@test -z "$$(find $(SOD_SRC) -name '*.rej')" || { echo "a mend left rejects"; exit 1; }
	sed -i 's#"rtl/#"$(SOD_SRC)/rtl/#' $@
	@! grep -q '"rtl/' $@ || { echo "$@ still names a frozen RTL file"; exit 1; }
	touch $@

$(SOD_STAMPS)/src.md5: FORCE
	$(call content_stamp,$(SOD_MENDS) $(shell find $(SOD_COPIED) -type f | sort),)
endif

$(addprefix $(SOD_SRC)/,$(RTL_SOURCES)): $(SOD_SRC)/design.json ;
