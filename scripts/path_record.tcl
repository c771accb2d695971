# ============================================================================
# path_record.tcl          Worst path of each group, split by cause
# ============================================================================
# openroad -no_init -exit scripts/path_record.tcl, with the RECORD_ variables
# of record_session.tcl and RECORD_REPORT set

source scripts/record_session.tcl
set report_file $env(RECORD_REPORT)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set budgets {state {state_*} luma {luma_*} stream {class_* tile_*} ahb {ahb_*}}
if {$mode eq "shift"} {
    lappend budgets scan {scan_in* scan_out*}
}

set macros [get_cells -filter "ref_name == $sram_macro" *]
set macro_clock_pins [get_pins -of_objects $macros -filter "name == clk"]
set macro_input_pins [get_pins -of_objects $macros -filter "direction == input && name != clk"]

proc without {pins skipped} {
    set skip {}
    foreach pin $skipped {
        dict set skip $pin 1
    }
    return [lmap pin $pins { if {[dict exists $skip $pin]} continue; set pin }]
}

set groups {}
dict for {budget patterns} $budgets {
    dict set groups in.$budget [list -from [get_ports -filter "direction == input" $patterns]]
}

# The clock gate's enable check belongs with the registers of its clock.
set gates [get_cells -filter "ref_name =~ ICG*" *]
foreach clock {core_clk hclk} {
    set launch [all_registers -clock $clock -edge_triggered -clock_pins]
    set capture [all_registers -clock $clock -data_pins]
    foreach gate $gates {
        if {[get_full_name [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks]] eq $clock} {
            lappend capture {*}[get_pins -of_objects $gate -filter "direction == input && name != CLK"]
        }
    }
    dict set groups reg.$clock [list -from [without $launch $macro_clock_pins] -to [without $capture $macro_input_pins]]
}
dict for {budget patterns} $budgets {
    dict set groups out.$budget [list -to [get_ports -filter "direction == output" $patterns]]
}
dict set groups sram.read  [list -from $macro_clock_pins]
dict set groups sram.write [list -to $macro_input_pins]

# The crossings are bounded by set_max_delay and cut for hold.
set crossings {}
dict set crossings cross.core_clk.hclk [list -from [get_clocks core_clk] -to [get_clocks hclk]]
dict set crossings cross.hclk.core_clk [list -from [get_clocks hclk] -to [get_clocks core_clk]]

# ----------------------------------------------------------------------------
# Worst paths with the derates
# ----------------------------------------------------------------------------

set found {}
set missing {}
foreach check $checks {
    set side [dict get $side_of $check]
    set searched $groups
    if {$check eq "setup"} {
        set searched [dict merge $groups $crossings]
    }
    dict for {group arguments} $searched {
        set path [worst_path $side {*}$arguments]
        if {![dict size $path]} {
            lappend missing $check $group
            continue
        }
        dict set found $check $group $path
    }
}

# ----------------------------------------------------------------------------
# Same paths without the derates
# ----------------------------------------------------------------------------

# Cell, wire and skew are given as the libraries and the extraction have
# them. The rest of the slack, with the common-path credit, is the derate.
unset_timing_derate
set rows {}
dict for {check paths} $found {
    dict for {group path} $paths {
        set plain [same_path $path]
        if {![dict size $plain]} {
            error "the $check path of $group was not found again without the derates"
        }
        set cell [dict get $plain cell]
        set wire [dict get $plain wire]
        set skew [dict get $plain skew]
        set limit [dict get $path limit]
        if {$check eq "setup"} {
            set derate [expr {$limit + $skew - $cell - $wire - [dict get $path slack]}]
        } else {
            set derate [expr {$cell + $wire - $skew - $limit - [dict get $path slack]}]
        }
        lappend rows [list $check $group $path $cell $wire $skew $derate]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "path_record  $mode  $corner"
lappend lines "layout       $def_file"
lappend lines "parasitics   $spef_file"
lappend lines ""
lappend lines [format "%-6s %-20s %9s %9s %9s %9s %9s %9s %6s  %s" \
    check group slack limit cell wire skew derate depth "startpoint endpoint"]
foreach row $rows {
    lassign $row check group path cell wire skew derate
    lappend lines [format "%-6s %-20s %9s %9s %9s %9s %9s %9s %6d  %s %s" \
        $check $group [ps [dict get $path slack]] [ps [dict get $path limit]] [ps $cell] [ps $wire] \
        [ps $skew] [ps $derate] [dict get $path depth] [dict get $path startpoint] [lindex [dict get $path data] end 2]]
}
foreach {check group} $missing {
    lappend lines [format "%-6s %-20s %9s  no path found" $check $group none]
}

foreach row $rows {
    lassign $row check group path
    lappend lines ""
    lappend lines "path  $check  $group  [dict get $path launch_clock] [dict get $path capture_clock]"
    lappend lines [format "%10s %10s  %-4s  %s" incr time step pin]
    foreach point [dict get $path data] {
        lassign $point incr time pin cell fanout edge
        lappend lines [format "%10s %10s  %-4s  %s %s %s" [ps $incr] [ps $time] [expr {$fanout eq "" ? "wire" : "cell"}] \
            $edge $pin ($cell)]
    }
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 [expr {[llength $rows] + [llength $missing] / 2 + 4}]] \n]

if {[llength $missing]} {
    puts "path_record: [expr {[llength $missing] / 2}] groups found no path in $mode at $corner"
    exit 1
}
puts "path_record: [llength $rows] groups in $mode at $corner written to $report_file"
