# ============================================================================
# check_vt_share.tcl       SLVT share of the layout's instances
# ============================================================================
# openroad -no_init -exit scripts/check_vt_share.tcl, with CHECK_DEF set

set def_file $env(CHECK_DEF)
source flow/kit_lef.tcl
read_def $def_file

# Logic instances only: macros, taps, fillers and decaps are left out.
set slvt_limit 28.0

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" \
            || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "instances     %d" $cells]
puts [format "slvt          %d" $slvt]
puts [format "slvt_share    %.2f%%" $share]
if {$share > $slvt_limit} {
    puts [format "FAIL  SLVT share %.2f%% is over %.0f%% in %s" $share $slvt_limit $def_file]
    exit 1
}
puts [format "ok    SLVT share %.2f%% within %.0f%%" $share $slvt_limit]
