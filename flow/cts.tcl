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

# Setup repair may take a port's buffer into a rebuffered tree and leave
# logic on the pin. A grade that keeps the port buffers marks the nets
# between the pins and their buffers dont_touch.
if {$keep_port_buffers} {
    set kept 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set driver [[lindex [$net getITerms] 0] getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            $net setDoNotTouch 1
            incr kept
        }
    }
    puts "cts: $kept port nets kept dont_touch"
}

# Clock wires are estimated with the resistance of M5 (19 ohm/um), since the
# platform's 51 ohm/um lies far above that of any clock layer.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off the register net
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the register net before the tree is built, so
# that the builder neither clocks nor balances them; their branch is built
# by hand below. Where a clock gate drives the macro, its clock pin leaves
# instead, and the gate is sized to drive the macro's 25 fF clock pin.
set srams {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        set gate ""
        foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} {
            [$inst findITerm clk] disconnect
        } else {
            [$gate findITerm CLK] disconnect
            $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
            dict set sram_gates $inst $gate
        }
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# LVT clock cells; core_clk enters at the south pin, hclk at the north-west.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_args [list -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40]
if {$cts_buffer_distance > 0} {
    lappend cts_args -distance_between_buffers $cts_buffer_distance
}
run_hook pre_cts
clock_tree_synthesis {*}$cts_args

# Chains again along the tree, so that a flop's scan input comes from a flop
# on its own or a sibling leaf; links across the tree took most hold buffers.
source flow/scan_reorder.tcl
reorder_scan_chains

set ::clock_tree_built 1
read_sdc $func_sdc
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

# ----------------------------------------------------------------------------
# Clock input buffers
# ----------------------------------------------------------------------------

# The clock ports carry the SDC's BUFx2 drive, which cannot move the wire to
# the roots of the trees within the clock-path transition limit (180 ps at
# SS on core_clk). A strong buffer at each clock pin takes that wire.
foreach port {core_clk hclk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name ${port}_input -net_name ${port}_input
}

# Buffers between core_clk's input buffer and its register tree delay the
# registers alone, so that the SRAM branch can tap ahead of them where the
# macros' clock gates take the lead that the input buffer leaves.
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
for {set stage 0} {$stage < $register_root_buffers} {incr stage} {
    set input_buffer [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
    insert_buffer -net [[$input_buffer findITerm Y] getNet] -buffer_cell BUFx12f_ASAP7_75t_L \
        -location $root_place -buffer_name core_clk_register_root$stage -net_name core_clk_register_root$stage
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------

# A trunk buffer drives a buffer for each macro row and one for the tile
# macro, and each of these a leaf for every macro of its row, beside its
# clock pin (at the macros' north-west corners in R0, so at the top of
# the north row). The builder's own branch for eleven sinks was four levels
# deep and zigzagged across the die, which left the SRAMs no earlier than
# the registers.
proc pin_centre {iterms} {
    set dbu [[ord::get_db_block] getDefUnits]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc place_buffer {name master net_in net_out location} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $net_in
    [$inst findITerm Y] connect $net_out
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    return $inst
}

# A locked spot for a leaf near a pin: on a row within 2 um of the pin's
# height, in the free stretch nearest the pin between the macros' placement blockages.
# The pin channels are about 1 um wide and full of bank-select cells, so the
# legalizer would move an unlocked leaf tens of um away; a locked one makes
# the channel's cells give way instead.
proc locked_spot {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set width [[$inst getMaster] getWidth]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set best ""
    set best_distance 1e12
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_distance [expr {$target_y < [$box yMin] ? [$box yMin] - $target_y : \
            ($target_y >= [$box yMax] ? $target_y - [$box yMax] : 0)}]
        if {$row_distance > 2 * $dbu} {
            continue
        }
        set site [[$row getSite] getWidth]
        set free [list [list [$box xMin] [$box xMax]]]
        set obstacles [lmap blockage [$block getBlockages] { $blockage getBBox }]
        foreach other [$block getInsts] {
            if {[$other getPlacementStatus] in {FIRM LOCKED COVER} || [$other isFixed]} {
                lappend obstacles [$other getBBox]
            }
        }
        foreach area $obstacles {
            if {[$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} {
                continue
            }
            set next {}
            foreach span $free {
                lassign $span low high
                if {[$area xMax] <= $low || [$area xMin] >= $high} {
                    lappend next $span
                    continue
                }
                if {[$area xMin] > $low} {
                    lappend next [list $low [$area xMin]]
                }
                if {[$area xMax] < $high} {
                    lappend next [list [$area xMax] $high]
                }
            }
            set free $next
        }
        foreach span $free {
            lassign $span low high
            set origin [$box xMin]
            set left [expr {$origin + int(ceil(($low - $origin) / double($site))) * $site}]
            set right [expr {$origin + int(floor(($high - $width - $origin) / double($site))) * $site}]
            if {$right < $left} {
                continue
            }
            set place [expr {$origin + round(($target_x - $width / 2 - $origin) / double($site)) * $site}]
            set place [expr {min(max($place, $left), $right)}]
            set distance [expr {abs($place + $width / 2 - $target_x) + $row_distance}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $place [$box yMin] [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "no free spot for [$inst getName] near $x $y"
    }
    lassign $best place_x place_y orient
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus LOCKED
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc mean_place {places} {
    set x 0.0
    set y 0.0
    foreach place $places {
        set x [expr {$x + [lindex $place 0] / [llength $places]}]
        set y [expr {$y + [lindex $place 1] / [llength $places]}]
    }
    return [list $x $y]
}

# Centre band between the macro rows' blockages, from the floorplan; the
# stacked and compact floorplans find it between the two line stores' macros.
set band_low  [expr {2.16 + 44.0 + 0.5}]
set band_high [expr {2.16 + 125.28 - 44.0 - 0.5}]
if {$floorplan_style in {stacked compact}} {
    set row1_top 0
    set row0_bottom 1e12
    foreach sram $srams {
        set box [$sram getBBox]
        if {[string match *u_store1_* [$sram getName]]} {
            set row1_top [expr {max($row1_top, [$box yMax])}]
        } elseif {[string match *u_store0_* [$sram getName]]} {
            set row0_bottom [expr {min($row0_bottom, [$box yMin])}]
        }
    }
    set band_low  [expr {$row1_top / double($dbu) + 2.0 + 0.5}]
    set band_high [expr {$row0_bottom / double($dbu) - 2.0 - 0.5}]
}

# Height of a row's gates and row buffer: in the band, level with the pins.
# Row 0's clock pins lie at the far (north) end of its channels, where the
# 44 um channel wire from a gate in the band took bank 4's pin to 60.4 ps
# at SS on the first routed pass of the stacked floorplan, so there the
# gates and row buffer stand at the channels' north mouths, in the north
# strip, beside the pins.
proc branch_height {row y} {
    global floorplan_style band_low band_high row0_top
    if {$floorplan_style eq "stacked" && $row in {north tile}} {
        return [expr {max($y, $row0_top)}]
    }
    return [expr {min(max($y, $band_low), $band_high)}]
}
if {$floorplan_style eq "stacked"} {
    set row0_top 0
    foreach sram $srams {
        if {![string match *u_store1_* [$sram getName]]} {
            set row0_top [expr {max($row0_top, [[$sram getBBox] yMax])}]
        }
    }
    set row0_top [expr {$row0_top / double($dbu) + 2.0 + 0.5}]
}
set trunk_net [clock_net sram_clk]
set row_places {}
foreach {row pattern} {north *u_store0_* south *u_store1_* tile *u_tile_ram*} {
    set pins {}
    foreach sram $srams {
        if {[string match $pattern [$sram getName]]} {
            set iterm [$sram findITerm clk]
            lappend pins [list {*}[pin_centre [list $iterm]] $iterm]
        }
    }
    if {![llength $pins]} {
        error "no SRAM matches $pattern"
    }

    # One leaf a macro, locked beside its clock pin; a macro's clock pin
    # takes 25 fF. A macro's clock gate takes the leaf's place, at the mouth
    # of the pin's channel on the centre band, since the 1 um between the
    # halos takes no ICG of 2.6 um.
    set row_net [clock_net sram_clk_$row]
    set leaf_places {}
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin x y iterm
        lappend leaf_places [list $x $y]
        if {[dict exists $sram_gates [$iterm getInst]]} {
            set gate [dict get $sram_gates [$iterm getInst]]
            [$gate findITerm CLK] connect $row_net
            locked_spot $gate $x [branch_height $row $y]
            continue
        }
        set sram [[$iterm getInst] getName]
        set name [string map {. _} [lindex [split $sram .] end-1]]
        set leaf_net [clock_net sram_clk_$name]
        $iterm connect $leaf_net
        set leaf [place_buffer sram_clk_leaf_$name BUFx8_ASAP7_75t_L $row_net $leaf_net [list $x $y]]
        locked_spot $leaf $x $y
    }

    # The row buffer stands in the centre band, level with its leaves.
    lassign [mean_place $leaf_places] row_x row_y
    set row_place [list $row_x [branch_height $row $row_y]]
    lappend row_places $row_place
    place_buffer sram_clk_row_$row $sram_row_buffer $trunk_net $row_net $row_place
}
set leaf_places $row_places

# The trunk sits at the centre of the leaves and first takes the register
# tree's net whose driver lies nearest to it.
set trunk_x 0.0
set trunk_y 0.0
foreach place $leaf_places {
    set trunk_x [expr {$trunk_x + [lindex $place 0] / [llength $leaf_places]}]
    set trunk_y [expr {$trunk_y + [lindex $place 1] / [llength $leaf_places]}]
}
# In the stacked floorplan the register tree's root stands at the east
# pin, from which any tap's wire to a trunk at the leaves' centre would be
# 60 um or more and take a repeater after the search below. The trunk
# stands beside the root instead, so that its wires to the row buffers are
# the long ones, repeated before the search, and the offset it finds holds.
# Another style may set sram_trunk_beside_root for the same reason.
if {$floorplan_style eq "stacked" || $sram_trunk_beside_root} {
    lassign $root_place root_x root_y
    set trunk_x [expr {$root_x - 6.0}]
    set trunk_y [expr {min(max($root_y, $band_low), $band_high)}]
}
set nearest ""
set nearest_distance 1e9
foreach inst [$block getInsts] {
    if {![string match clkbuf_*_core_clk [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
    if {$distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
    }
}
if {$nearest eq ""} {
    error "the core_clk tree has no buffer to tap"
}
set trunk [place_buffer sram_clk_trunk BUFx16f_ASAP7_75t_L [[$nearest findITerm Y] getNet] $trunk_net \
    [list $trunk_x $trunk_y]]
global_connect
estimate_parasitics -placement

# The offset is sized at FF, where it is smallest, to the SRAM input hold
# of 50 ps. The trunk moves up the register tree from its first tap, one
# buffer (about 15 ps at FF) a step, to the net that brings the mean FF offset
# nearest that target; hold repair pads what is left.
set target_offset 50.0

proc mean_offset {srams corner} {
    set sum 0.0
    foreach sram $srams {
        set sum [expr {$sum + [offset $sram $corner]}]
    }
    return [expr {$sum / [llength $srams]}]
}

set input [$trunk findITerm A]
set chain {}
set net [$input getNet]
while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    lappend chain $net
    set above [driver $net]
    if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
        break
    }
    set net [[$above findITerm A] getNet]
}

# In the stacked floorplan the wire from the trunk in the band to row 0's
# buffer in the north strip crosses the row, and its repeaters took about
# 25 ps of the offset chosen without them, so they go in ahead of the
# search.
if {$floorplan_style eq "stacked"} {
    repair_clock_nets -max_wire_length 70
    estimate_parasitics -placement
}

set tap [lindex $chain 0]
set gap [expr {abs([mean_offset $srams fast] - $target_offset)}]
puts [format "sram branch: tap %s, mean FF offset %.1f ps" [$tap getName] [expr {$target_offset - $gap}]]
foreach net [lrange $chain 1 end] {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set new_gap [expr {abs([mean_offset $srams fast] - $target_offset)}]
    puts [format "sram branch: tap %s, mean FF offset %.1f ps" [$net getName] [mean_offset $srams fast]]
    if {$new_gap < $gap} {
        set gap $new_gap
        set tap $net
    }
}
$input disconnect
$input connect $tap
set taps {}
foreach sram $srams {
    dict set taps $sram [$tap getName]
}

# The wire from the tap to the trunk can be long; a repeater keeps its edge
# within the limit.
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
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 7_cts_before_repair
trace_hold "7_cts: tree built, placement estimate"

# Electrical repair to the SDC's transition limits, test nets included
unset_case_analysis [get_ports {scan_en test_mode}]
report_test_nets 7_cts before
repair_design -slew_margin 10 -cap_margin 10
report_test_nets 7_cts after
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin 5

# Hold repair may use the kit's delay cells, which give one cell the delay
# of a string of buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 {*}[hold_setup_guard]
set_dont_use $hold_cells
trace_hold "7_cts: after hold repair"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts
trace_hold "7_cts: final"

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
