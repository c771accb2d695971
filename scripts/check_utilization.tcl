# ============================================================================
# check_utilization.tcl    Utilization of the layout against the outline
# ============================================================================
# openroad -no_init -exit scripts/check_utilization.tcl, with CHECK_DEF set

set def_file $env(CHECK_DEF)
source flow/kit_lef.tcl
read_def $def_file

# Cells, taps and macros over the core; filler and decap cells are left out.
set target_util 54.0
set tolerance   2.0

set block [ord::get_db_block]
set core  [$block getCoreArea]
set used  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set util [expr {100.0 * $used / $core_area}]
set dbu [$block getDefUnits]

puts [format "core_um2      %.1f" [expr {$core_area / $dbu / $dbu}]]
puts [format "used_um2      %.1f" [expr {$used / $dbu / $dbu}]]
puts [format "utilization   %.2f%%" $util]
if {abs($util - $target_util) > $tolerance} {
    puts [format "FAIL  utilization %.2f%% is outside %.0f +/- %.0f%% in %s" $util $target_util $tolerance $def_file]
    exit 1
}
puts [format "ok    utilization %.2f%% within %.0f +/- %.0f%%" $util $target_util $tolerance]
