# ============================================================================
# vt_paths.tcl             Threshold flavours on paths and by unit
# ============================================================================
# openroad -no_init -exit scripts/vt_paths.tcl, with the RECORD_ variables
# of record_session.tcl (func at SS) and RECORD_REPORT set

source scripts/record_session.tcl
set report_file $env(RECORD_REPORT)
if {$mode ne "func" || $corner ne "SS"} {
    error "vt_paths.tcl reads setup paths in func at SS"
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Register sets named in the plan's closure notes, each with the port or
# registers that start its paths
set sets {
    gradient     {-to u_edge_compare.background_g*}
    mean_update  {-to u_mixture_path.*.e3_mean_up*}
    state_skid   {-from state_out_tready}
}

set lines {}
lappend lines "vt_paths  $mode  $corner"
lappend lines "layout    $def_file"
lappend lines ""
lappend lines [format "%-12s %9s %6s %6s %6s  %s" set slack cells lvt slvt endpoint]
foreach {name search} $sets {
    lassign $search side pattern
    if {[string match *_* $pattern] && [llength [get_ports -quiet $pattern]]} {
        set path [worst_path max -from [get_ports $pattern]]
    } else {
        set pins [get_pins -of_objects [get_cells $pattern] -filter "direction == input && name == D"]
        if {![llength $pins]} {
            error "no register matches $pattern"
        }
        set path [worst_path max -to $pins]
    }
    if {![dict size $path]} {
        error "no path for $name"
    }
    set cells 0
    set slvt 0
    foreach point [dict get $path data] {
        lassign $point incr time pin cell fanout edge
        if {$fanout eq "" || ![string match *_ASAP7_* $cell]} {
            continue
        }
        incr cells
        if {[string match *_SL $cell]} {
            incr slvt
        }
    }
    lappend lines [format "%-12s %9s %6d %6d %6d  %s" $name [ps [dict get $path slack]] $cells \
        [expr {$cells - $slvt}] $slvt [lindex [dict get $path data] end 2]]
}

# ----------------------------------------------------------------------------
# Flavours by unit
# ----------------------------------------------------------------------------

# Fill, taps and macros aside. The netlist is flat: registers keep their
# unit's name, synthesized gates count as logic, and the cells that the
# layout stages added count under their name's prefix (clock, hold, port
# and repair buffers, spares).
set units {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
        continue
    }
    set name [$inst getName]
    if {[string match u_* $name]} {
        set unit "[lindex [split $name .] 0] registers"
    } elseif {[regexp {^_[0-9]+_$} $name]} {
        set unit logic
    } else {
        regexp {^([A-Za-z]+)} $name -> unit
    }
    set unit [string map {" " .} $unit]
    dict incr units "$unit total"
    if {[string match *_SL $master]} {
        dict incr units "$unit slvt"
    }
}
lappend lines ""
lappend lines [format "%-20s %7s %7s %7s" unit cells slvt share]
set all 0
set all_slvt 0
foreach unit [lsort -unique [lmap key [dict keys $units] { lindex $key 0 }]] {
    set total [dict get $units "$unit total"]
    set slvt [expr {[dict exists $units "$unit slvt"] ? [dict get $units "$unit slvt"] : 0}]
    incr all $total
    incr all_slvt $slvt
    lappend lines [format "%-20s %7d %7d %6.1f%%" $unit $total $slvt [expr {100.0 * $slvt / $total}]]
}
lappend lines [format "%-20s %7d %7d %6.1f%%" all $all $all_slvt [expr {100.0 * $all_slvt / $all}]]

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "vt_paths: [llength $sets] path sets and [llength [lsort -unique [lmap key [dict keys $units] { lindex $key 0 }]]] units written to $report_file"
