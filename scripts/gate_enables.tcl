# ============================================================================
# gate_enables.tcl         Setup and hold at the clock gates' enables
# ============================================================================
# openroad -no_init -exit scripts/gate_enables.tcl, with the RECORD_ variables
# of record_session.tcl set

source scripts/record_session.tcl

# SRAM gates first, then the register gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {![llength $gates]} {
    error "no clock gate in $def_file"
}
foreach kind {sram register} {
    set pins {}
    foreach gate $gates {
        set name [get_full_name $gate]
        set is_sram [string match *u_clock_gate.u_icg $name]
        if {($kind eq "sram") == $is_sram} {
            lappend pins [get_pins $name/ENA]
        }
    }
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1]
        if {![llength $paths]} {
            error "no $side path to the $kind gates' enables"
        }

        # One path for each clock group; the worst is reported
        set path [lindex $paths 0]
        foreach other $paths {
            if {[get_property $other slack] < [get_property $path slack]} {
                set path $other
            }
        }
        puts [format "gate_enables %-5s %-8s %-3s %4d gates  slack %8.1f ps  %s" $mode $kind $side [llength $pins] \
            [ps [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
    }
}
