# ============================================================================
# extract.tcl              Parasitics of the routed layout for the views
# ============================================================================
# openroad -no_init -exit flow/extract.tcl, with EXTRACT_DEF and EXTRACT_SPEF set

set def_file  $env(EXTRACT_DEF)
set spef_file $env(EXTRACT_SPEF)

source flow/kit_lef.tcl
read_def $def_file

# Via resistance in ohms on the cut layers, as the kit gives it and sign-off
# sets it. The kit's RC script needs Liberty units, which this session lacks.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Same rules and model as sign-off. ASAP7 has one rule set, so this one
# extraction serves the SS, TT and FF views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/kit/rcx/rcx_patterns.rules
write_spef $spef_file

# The writer dates the file. The date is blanked, so that two runs on one
# layout give the same view.
set channel [open $spef_file r]
set text [read $channel]
close $channel
set start [string first "\n*DATE " $text]
if {$start >= 0} {
    set end [string first "\n" $text [expr {$start + 1}]]
    set text [string replace $text [expr {$start + 1}] [expr {$end - 1}] {*DATE ""}]
}
set channel [open $spef_file w]
puts -nonewline $channel $text
close $channel
