# ============================================================================
# record_session.tcl       Final layout timed in one mode and corner
# ============================================================================
# Sourced by path_record.tcl and risk_record.tcl, with RECORD_DEF,
# RECORD_SPEF, RECORD_MODE (func, shift) and RECORD_CORNER (SS, TT, FF) set

set def_file  $env(RECORD_DEF)
set spef_file $env(RECORD_SPEF)
set mode      $env(RECORD_MODE)
set corner    $env(RECORD_CORNER)
set_thread_count [expr {[info exists env(RECORD_THREADS)] ? $env(RECORD_THREADS) : 2}]

if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    error "RECORD_MODE must be func or shift and RECORD_CORNER SS, TT or FF"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source flow/kit_lef.tcl

# One corner a session, as sign-off times them. The SRAM view is the
# typical one at every corner, with the constraints' 10% derate.
#
# The kit's clock gates give their gate-open fall arc the condition
# ENA + !ENA*SE. In shift, SE is held high, the condition is true and the
# timer then drops the unconditional CLK to GCLK arc, which is the only one
# with a rise, so no register behind a gate is clocked. The sequential
# libraries are read from a copy without that condition.
foreach flavour {LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        set library [glob build/kit/lib/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*]
        if {$family ne "SEQ"} {
            read_liberty $library
            continue
        }
        set channel [open $library r]
        set text [read $channel]
        close $channel
        regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*} $text {\1} text
        set channel [file tempfile copy]
        puts -nonewline $channel $text
        close $channel
        read_liberty $copy
        file delete $copy
    }
}
read_liberty build/kit/lib/$sram_macro.lib

read_def $def_file

# A placed layout (RECORD_SPEF empty) has ideal clocks and estimated wires.
set placed [expr {$spef_file eq ""}]
if {$placed} {
    source build/kit/rcx/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef_file
}

# The port budgets count from the mean register clock arrival, which the
# constraints measure on the propagated tree. A speed grade names its own
# functional constraints in FUNC_SDC.
set sdc_file constraints/sod_$mode.sdc
if {$mode eq "func" && [info exists env(FUNC_SDC)]} {
    set sdc_file $env(FUNC_SDC)
}
set ::clock_tree_built [expr {!$placed}]
read_sdc $sdc_file
if {!$placed} {
    set_propagated_clock [all_clocks]
}

# Clock gates that pass no rising edge
sta::redirect_string_begin
report_disabled_edges
set disabled [sta::redirect_string_end]
set closed_gates [regexp -all -inline -line {^\S+ CLK GCLK constant.*$} $disabled]
if {[llength $closed_gates]} {
    error "[llength $closed_gates] clock gates have their CLK to GCLK arc cut by a constant in $mode\
        ([lindex $closed_gates 0]), so the registers behind them are not clocked"
}

# ----------------------------------------------------------------------------
# Checks of the corner
# ----------------------------------------------------------------------------

set checks [dict get {SS {setup} TT {setup hold} FF {hold}} $corner]
set side_of {setup max hold min}

# ----------------------------------------------------------------------------
# Path reading
# ----------------------------------------------------------------------------

# Worst path of a search, read from the timer's expanded report into a
# dict; empty when no path is found. The report holds one path for each
# path group that the search meets.
proc worst_path {side args} {
    sta::redirect_string_begin
    report_checks -path_delay $side {*}$args -format full_clock_expanded -fields {input_pins fanout} -digits 3
    set text [sta::redirect_string_end]
    set worst {}
    set starts [regexp -all -inline -indices {Startpoint: } $text]
    lappend starts [list [string length $text] 0]
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
        set first [lindex $starts $index 0]
        set last [expr {[lindex $starts [expr {$index + 1}] 0] - 1}]
        set path [read_path $side [string range $text $first $last]]
        if {![llength $worst] || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# One path of the report. Pins with a fanout figure drive a net, so their
# step is a cell delay; the steps of the other pins are wire delays.
proc read_path {side text} {
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    regexp {Path Type: (\S+)} $text -> type

    set path [dict create side $side startpoint $start endpoint $end text $text]
    set edges {}
    set phase arrival
    set launch {}
    set capture {}
    set terms {}
    set input_delay 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+data (arrival|required) time} $line -> time which]} {
            if {![dict exists $path $which]} {
                dict set path $which $time
            }
            set phase required
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            dict set path slack $slack
            continue
        }
        if {![regexp {^\s*(\d+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^]\s+)?(.+?)\s*$} $line -> fanout incr time edge what]} {
            continue
        }
        set fanout [string trim $fanout]
        set edge [string trim $edge]
        if {[regexp {^clock (\S+) \((rise|fall) edge\)} $what -> clock]} {
            lappend edges $clock $time
        } elseif {$what in {max_delay min_delay}} {
            lappend edges $what $time
        } elseif {$what eq "clock source latency"} {
            continue
        } elseif {$what eq "input external delay"} {
            set input_delay $incr
            set launch_end [llength $launch]
        } elseif {[regexp {^(\S+) \((\S+)\)$} $what -> pin cell]} {
            set point [list $incr $time $pin $cell $fanout $edge]
            if {$phase eq "arrival"} {
                lappend launch $point
            } else {
                lappend capture $point
            }
        } elseif {$phase eq "required"} {
            lappend terms $what $incr
        }
    }
    if {![dict exists $path slack]} {
        error "no slack in the report of $start to $end"
    }

    # Launch clock path and data path
    set launch_edge 0.0
    set capture_edge 0.0
    if {[llength $edges] == 4} {
        lassign $edges launch_clock launch_edge capture_clock capture_edge
    } elseif {[llength $edges] == 2} {
        lassign $edges capture_clock capture_edge
        set launch_clock none
    } else {
        error "unexpected clock edges in the report of $start to $end: $edges"
    }
    if {[info exists launch_end]} {
        set clock_points [lrange $launch 0 [expr {$launch_end - 1}]]
        set data [lrange $launch $launch_end end]
    } else {
        set at 0
        while {$at < [llength $launch] && [string first $start/ [lindex $launch $at 2]] != 0} {
            incr at
        }
        if {$at == [llength $launch]} {
            error "no clock pin of $start in its report"
        }
        set clock_points [lrange $launch 0 $at]
        set data [lrange $launch [expr {$at + 1}] end]
    }
    set launch_latency [expr {[llength $clock_points] ? [lindex $clock_points end 1] - $launch_edge : 0.0}]
    set capture_latency [expr {[llength $capture] ? [lindex $capture end 1] - $capture_edge : 0.0}]

    # Split of the data path
    set cell 0.0
    set wire 0.0
    set depth -1
    foreach point $data {
        lassign $point incr time pin cell_name fanout
        if {$fanout ne ""} {
            set cell [expr {$cell + $incr}]
            incr depth
        } else {
            set wire [expr {$wire + $incr}]
        }
    }

    set crpr 0.0
    set other 0.0
    foreach {what incr} $terms {
        if {$what eq "clock reconvergence pessimism"} {
            set crpr [expr {$crpr + $incr}]
        } else {
            set other [expr {$other + $incr}]
        }
    }
    set limit [expr {$capture_edge - $launch_edge + $other - $input_delay}]
    set skew [expr {$capture_latency - $launch_latency}]
    if {$side eq "max"} {
        set sum [expr {$limit + $skew + $crpr - $cell - $wire}]
    } else {
        set sum [expr {$cell + $wire - $skew - $crpr - $limit}]
    }
    if {abs($sum - $slack) > 0.05} {
        error [format "path %s to %s: the parts give %.3f, the timer %.3f" $start $end $sum $slack]
    }

    dict set path type $type
    dict set path launch_clock $launch_clock
    dict set path capture_clock $capture_clock
    dict set path limit $limit
    dict set path skew $skew
    dict set path crpr $crpr
    dict set path cell $cell
    dict set path wire $wire
    dict set path depth [expr {max($depth, 0)}]
    dict set path launch_latency $launch_latency
    dict set path capture_latency $capture_latency
    dict set path input_delay $input_delay
    dict set path terms $terms
    dict set path clock_pin [expr {[info exists launch_end] ? "" : [lindex $clock_points end 2]}]
    dict set path data $data
    return $path
}

# The same path again, pinned through every cell that it passes, so that it
# can be read after a change of the derates.
proc same_path {path} {
    set data [dict get $path data]
    set first [lindex $data 0 2]
    set from [expr {[dict get $path clock_pin] ne "" ? [dict get $path clock_pin] : $first}]
    set arguments [list -from [pin_or_port $from]]
    foreach point [lrange $data 1 end-1] {
        lassign $point incr time pin cell fanout edge
        if {$fanout ne ""} {
            lappend arguments [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [pin_or_port $pin]
        }
    }
    lassign [lindex $data end] incr time pin cell fanout edge
    lappend arguments [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] [pin_or_port $pin]
    return [worst_path [dict get $path side] {*}$arguments]
}

proc pin_or_port {name} {
    if {[string first / $name] < 0} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

# Times are read in ps, as the libraries give them.
proc ps {value} {
    return [format %.1f $value]
}
