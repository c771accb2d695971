# ============================================================================
# cts.tcl                  Clock trees, early SRAM branch, timing repair
# ============================================================================

source flow/stage.tcl
open_stage 6_place

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* ICG* DHL* DLL*}

# Every port that switches gets a buffer of its own. The clock ports and the
# test controls, which carry buffer trees, are left out by the command.
buffer_ports -inputs -outputs

# Clock wires are estimated with the resistance of M5 (19 ohm/um), since the
# platform's 51 ohm/um lies far above that of any clock layer.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off the register net
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the register net before the tree is built and
# get a branch of their own from the root. The tree builder balances that
# branch with the registers, and it is moved to an earlier tap below.
set sram_net [odb::dbNet_create $block sram_clk]
$sram_net setSigType CLOCK
set root_net [[$block findBTerm core_clk] getNet]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] sram_clk_root]
[$sram_root findITerm A] connect $root_net
[$sram_root findITerm Y] connect $sram_net
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$sram_root setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
$sram_root setPlacementStatus PLACED
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm clk]
        $clock_pin disconnect
        $clock_pin connect $sram_net
    }
}
global_connect

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# LVT clock cells; core_clk enters at the south pin, hclk at the north-west.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_args [list -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40]
run_hook pre_cts
clock_tree_synthesis {*}$cts_args

set ::clock_tree_built 1
read_sdc constraints/sod_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early SRAM branch
# ----------------------------------------------------------------------------

# Mean of early and late rising arrival at a pin, for one corner.
proc rise_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean arrival over the scan flops of core_clk
proc register_arrival {corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set sum [expr {$sum + [rise_arrival [get_full_name $pin] $corner]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc offset {sram corner} {
    return [expr {[register_arrival $corner] - [rise_arrival "[$sram getName]/clk" $corner]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The offset is sized at FF, where it is smallest, to the SRAM input hold
# of 50 ps. The taps lie one buffer apart (about 30 ps), so the offset
# reached differs from the target, and hold repair pads what is left.
set target_offset 50.0

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

proc mean_offset {srams corner} {
    set sum 0.0
    foreach sram $srams {
        set sum [expr {$sum + [offset $sram $corner]}]
    }
    return [expr {$sum / [llength $srams]}]
}

# Loads of a net, other than its driver
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Whether a buffer clocks SRAMs and nothing else
proc sram_only {buffer} {
    foreach iterm [loads [[$buffer findITerm Y] getNet]] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {![string match BUF* [[$inst getMaster] getName]] || ![sram_only $inst]} {
            return 0
        }
    }
    return 1
}

# The top of an SRAM branch is its first buffer that clocks SRAMs alone; the
# builder may make more than one such branch. Below a top it may lay a chain
# of single loads for delay, down to the branch point, the first buffer
# that fans out.
proc branch_top {sram} {
    set top [driver [[$sram findITerm clk] getNet]]
    while {1} {
        set above [driver [[$top findITerm A] getNet]]
        if {$above eq "" || ![string match BUF* [[$above getMaster] getName]] || ![sram_only $above]} {
            return $top
        }
        set top $above
    }
}

set groups {}
foreach sram $srams {
    dict lappend groups [branch_top $sram] $sram
}

set taps {}
dict for {top members} $groups {
    set branch $top
    while {[llength [loads [[$branch findITerm Y] getNet]]] == 1} {
        set next [[lindex [loads [[$branch findITerm Y] getNet]] 0] getInst]
        if {[[$next getMaster] isBlock]} {
            break
        }
        set branch $next
    }

    # Candidate taps, from the branch point's own input up to the root net
    set input [$branch findITerm A]
    set chain {}
    set net [$input getNet]
    while {$net ne "NULL"} {
        lappend chain $net
        set above [driver $net]
        if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
            break
        }
        set net [[$above findITerm A] getNet]
    }

    # The branch point goes on the tap that brings the mean FF offset of its
    # SRAMs nearest the target; the buffers it skips are removed.
    set tap [lindex $chain 0]
    set gap [expr {abs([mean_offset $members fast] - $target_offset)}]
    foreach net [lrange $chain 1 end] {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set new_gap [expr {abs([mean_offset $members fast] - $target_offset)}]
        if {$new_gap < $gap} {
            set gap $new_gap
            set tap $net
        }
    }
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    foreach net $chain {
        if {$net eq $tap} {
            break
        }
        if {![llength [loads $net]]} {
            set skipped [driver $net]
            odb::dbInst_destroy $skipped
            odb::dbNet_destroy $net
        }
    }
    foreach sram $members {
        dict set taps $sram [$tap getName]
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock input buffers
# ----------------------------------------------------------------------------

# The clock ports carry the SDC's BUFx2 drive, which cannot move the wire to
# the roots of the trees within the clock-path transition limit (180 ps at
# SS on core_clk). A strong buffer at each clock pin takes that wire; it
# delays the register trees and the SRAM branch alike.
foreach port {core_clk hclk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name ${port}_input -net_name ${port}_input
}

# The SRAM branch starts at the root of the trees, about 140 um from the
# core_clk pin; a wire that long needs a repeater to keep its edge within
# the limit.
repair_clock_nets -max_wire_length 70
estimate_parasitics -placement

set report [open $report_dir/sram_branch.rpt w]
puts $report [format "registers_ps  slow %.1f  fast %.1f" [register_arrival slow] [register_arrival fast]]
puts $report [format "%-40s %-28s %9s %9s %9s" sram tap "ss_ps" "ff_ps" "ff_over_ss"]
dict for {sram tap} $taps {
    set slow [offset $sram slow]
    set fast [offset $sram fast]
    puts $report [format "%-40s %-28s %9.1f %9.1f %9.2f" [$sram getName] $tap $slow $fast [expr {$fast / $slow}]]
}
close $report

# ----------------------------------------------------------------------------
# Timing repair with the tree in place
# ----------------------------------------------------------------------------

# Port budgets follow the tree through at_mean_arrival, so the constraints
# are read again now that the clocks are propagated.
read_sdc constraints/sod_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 7_cts_before_repair

# Electrical repair to the SDC's transition limits, test nets included
unset_case_analysis [get_ports {scan_en test_mode}]
report_test_nets 7_cts before
repair_design -slew_margin 10 -cap_margin 10
report_test_nets 7_cts after
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts

# Hold buffers and the SRAM input hold at FF
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
set sram_inputs {}
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend sram_inputs [get_pins [pin_name $iterm]]
        }
    }
}
set sram_path [find_timing_paths -path_delay min -to $sram_inputs -group_path_count 1]
set summary [open $report_dir/7_cts.summary.rpt w]
puts $summary [format "hold_buffers          %d" $hold_buffers]
puts $summary [format "sram_hold_slack_ff_ps %.1f" [get_property $sram_path slack]]
puts $summary [format "sram_hold_endpoint    %s" [get_full_name [get_property $sram_path endpoint]]]
close $summary

save_stage 7_cts 1
