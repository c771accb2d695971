# ============================================================================
# risk_record.tcl          Figures of the state ports, line stores, ranking
# ============================================================================
# openroad -no_init -exit scripts/risk_record.tcl, with the RECORD_ variables
# of record_session.tcl and RECORD_REPORT set

source scripts/record_session.tcl
set report_file $env(RECORD_REPORT)
if {$mode ne "func"} {
    error "the risks are recorded in the functional mode only"
}
set side [dict get $side_of [lindex $checks 0]]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set lines {}
lappend lines "risk_record  $mode  $corner  [lindex $checks 0]"
lappend lines "layout       $def_file"
lappend lines "parasitics   $spef_file"

proc db_inst {name} {
    return [sta::sta_to_db_inst [get_cells $name]]
}

proc instance_of {pin} {
    return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

# Gap in um between two boxes, zero where they overlap.
proc gap {box other} {
    global dbu
    set dx [expr {max(0, [$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
    set dy [expr {max(0, [$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
    return [expr {hypot($dx, $dy) / $dbu}]
}

proc centre {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set macros [get_cells -filter "ref_name == $sram_macro" *]
set macro_boxes {}
foreach macro $macros {
    dict set macro_boxes [get_full_name $macro] [[db_inst $macro] getBBox]
}

# ----------------------------------------------------------------------------
# State ports
# ----------------------------------------------------------------------------

lappend lines "" "# state ports: port direction pin_to_flop_ps slack_ps flop cells macro_gap_um nearest_macro"
set ports [concat [get_ports -filter "direction == input" state_*] [get_ports -filter "direction == output" state_*]]
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set path [worst_path $side -from $port]
    } else {
        set path [worst_path $side -to $port]
    }
    if {![dict size $path]} {
        error "no timed path at state port $name"
    }
    set data [dict get $path data]
    lassign [lindex $data 0] first_incr first_time
    set last_time [lindex $data end 1]
    if {$direction eq "input"} {
        set flop [instance_of [lindex $data end 2]]
        set pin_to_flop [expr {$last_time - $first_time}]
    } else {
        set flop [dict get $path startpoint]
        set pin_to_flop [expr {$last_time - $first_time + $first_incr}]
    }

    set cells {}
    foreach point $data {
        set pin [lindex $point 2]
        if {[string first / $pin] > 0} {
            dict set cells [instance_of $pin] 1
        }
    }
    set nearest {}
    set nearest_gap 1e9
    foreach cell [dict keys $cells] {
        set box [[db_inst $cell] getBBox]
        dict for {macro macro_box} $macro_boxes {
            set distance [gap $box $macro_box]
            if {$distance < $nearest_gap} {
                set nearest_gap $distance
                set nearest $macro
            }
        }
    }
    lappend lines [format "state_port  %-20s %-6s %7.1f %7.1f  %s %d %.1f %s" $name $direction $pin_to_flop \
        [dict get $path slack] $flop [dict size $cells] $nearest_gap $nearest]
}

# Pins of the west edge, north to south
lappend lines "" "# west edge: pin y_um"
set die_west [[$block getDieArea] xMin]
set west {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] == $die_west} {
        lappend west [list [$bterm getName] [lindex [centre $box] 1]]
    }
}
foreach pin [lsort -real -decreasing -index 1 $west] {
    lappend lines [format "west_pin  %-20s %8.3f" {*}$pin]
}

# ----------------------------------------------------------------------------
# Line-store reads
# ----------------------------------------------------------------------------

lappend lines "" "# line-store reads: bank slack_ps sram_ps select_ps wire_ps depth capture distance_um"
foreach bank [lsort [lmap macro $macros { get_full_name $macro }]] {
    if {![string match u_line_buffer.* $bank]} {
        continue
    }
    set path [worst_path $side -from [get_pins $bank/clk]]
    if {![dict size $path]} {
        error "no read path from $bank"
    }
    set data [dict get $path data]
    lassign [lindex $data 0] sram_delay time read_pin
    set capture [instance_of [lindex $data end 2]]

    # Manhattan distance from the read pin to the capturing register
    set pin_box [[[db_inst $bank] findITerm [lindex [split $read_pin /] end]] getBBox]
    lassign [centre $pin_box] x0 y0
    lassign [centre [[db_inst $capture] getBBox]] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lines [format "read_path  %-36s %7.1f %7.1f %7.1f %7.1f %3d  %s %.1f" $bank [dict get $path slack] \
        $sram_delay [expr {[dict get $path cell] - $sram_delay}] [dict get $path wire] [dict get $path depth] \
        [lindex $data end 2] $distance]
}

# Clock arrivals are the mean of early and late, as the port budgets take them.
lappend lines "" "# SRAM clock branch: macro arrival_ps register_mean_ps offset_ps"
proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set macro_names {}
foreach macro $macros {
    dict set macro_names [get_full_name $macro] 1
}
set arrivals {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![dict exists $macro_names [instance_of [get_full_name $pin]]]} {
        lappend arrivals [clock_arrival $pin]
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach macro [lsort [dict keys $macro_names]] {
    set arrival [clock_arrival [get_pins $macro/clk]]
    lappend lines [format "branch  %-36s %7.1f %7.1f %7.1f" $macro $arrival $register_mean [expr {$register_mean - $arrival}]]
}

# ----------------------------------------------------------------------------
# Mode ranking
# ----------------------------------------------------------------------------

lappend lines "" "# mixture products: product registers slack_ps depth cell_ps wire_ps startpoint endpoint"
set products {
    square        e3_square
    limit         e3_limit
    weight_square e6_weight_square
    cross_low     e7_low
    cross_high    e7_high
    cross_sum     e8_product
}
foreach mixture {long short} {
    foreach {product prefix} $products {
        set registers [get_cells u_mixture_path.u_${mixture}_term.${prefix}*]
        set path [worst_path $side -to [get_pins -of_objects $registers -filter "name == D"]]
        if {![dict size $path]} {
            error "no path to the $mixture-term $product registers"
        }
        lappend lines [format "product  %-20s %4d %7.1f %3d %7.1f %6.1f  %s %s" $mixture.$product [llength $registers] \
            [dict get $path slack] [dict get $path depth] [dict get $path cell] [dict get $path wire] \
            [dict get $path startpoint] [lindex [dict get $path data] end 2]]
    }
}

set registers [lsearch -all -inline -glob [lmap cell [all_registers -cells] { get_full_name $cell }] u_mixture_path.*]
set path [worst_path $side -to [get_pins -of_objects [get_cells $registers] -filter "name == D"]]
lappend lines [format "product  %-20s %4d %7.1f %3d %7.1f %6.1f  %s %s" any [llength $registers] \
    [dict get $path slack] [dict get $path depth] [dict get $path cell] [dict get $path wire] \
    [dict get $path startpoint] [lindex [dict get $path data] end 2]]

# Each register of the mixture with the logic ahead of it, by stage
lappend lines "" "# mixture Vt mix: stage registers lvt slvt"
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set counted {}
set stages {}
foreach cell [get_cells u_mixture_path.*] {
    set name [get_full_name $cell]
    if {![dict exists $registers $name]} {
        continue
    }
    if {[regexp {^u_mixture_path\.u_(long|short)_term\.(e\d+)_} $name -> mixture edge]} {
        set stage $mixture.$edge
    } elseif {[string match u_mixture_path.u_persistence.* $name]} {
        set stage persistence
    } else {
        set stage lines
    }
    dict lappend stages $stage $cell
}
dict for {stage cells} $stages {
    set count [dict create registers [llength $cells] L 0 SL 0]
    set logic {}
    foreach cell [get_fanin -to [get_pins -of_objects $cells -filter "name == D"] -flat -only_cells] {
        set name [get_full_name $cell]
        if {![dict exists $registers $name] && ![dict exists $counted $name]} {
            dict set counted $name 1
            lappend logic $cell
        }
    }
    foreach cell [concat $cells $logic] {
        if {[regexp {_(L|SL)$} [get_property $cell ref_name] -> flavour]} {
            dict incr count $flavour
        }
    }
    lappend lines [format "vt_stage  %-16s %5d %6d %6d" $stage [dict get $count registers] [dict get $count L] [dict get $count SL]]
}

# Whole block, as the layout check counts it
set instances 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" \
            || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        continue
    }
    incr instances
    if {[string match *_SL $master_name]} {
        incr slvt
    }
}
lappend lines [format "vt_block  %d %d %.2f" $instances $slvt [expr {100.0 * $slvt / $instances}]]

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "risk_record: $mode at $corner written to $report_file"
