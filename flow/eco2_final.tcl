# ============================================================================
# eco2_final.tcl           Database, netlist and parasitics of revision 1.4
# ============================================================================

source flow/stage.tcl
set final_dir $build_dir/final

source flow/kit_lef.tcl

# The DEF lists the supply pins first and the routed database had them
# last, and the abstract follows the database's order. The DEF is read from
# a copy with the supply pins moved to the end, so that the abstract equals
# the released one.
set channel [open $final_dir/sod_top.def r]
set text [read $channel]
close $channel
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
set head [string first "\n" $text [expr {$start + 1}]]
set supplies {}
set signals {}
set body [string range $text [expr {$head + 1}] $end]
set entries [regexp -all -inline {    - [^;]*;\n} $body]
if {[string length [join $entries ""]] != [string length $body]} {
    error "the PINS section of $final_dir/sod_top.def was not read whole"
}
foreach entry $entries {
    if {[string match "*+ SPECIAL*" $entry]} {
        lappend supplies $entry
    } else {
        lappend signals $entry
    }
}
set channel [open $build_dir/eco/final_read.def w]
puts -nonewline $channel [string range $text 0 $head][join [concat $signals $supplies] ""][string range $text [expr {$end + 1}] end]
close $channel
read_def $build_dir/eco/final_read.def
source flow/kit.tcl
source flow/eco_queries.tcl
set antenna [check_antennas -report_file $report_dir/eco_antenna.rpt]

# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/8_eco.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $final_dir/sod_top.v
extract_parasitics -ext_model_file build/kit/rcx/rcx_patterns.rules
write_spef $final_dir/sod_top.spef
write_scan_chains $report_dir/scan_chains.rpt

puts "eco_final: $antenna antenna violations"
if {$antenna} {
    error "the changed nets break the antenna rule ($antenna violations)"
}
