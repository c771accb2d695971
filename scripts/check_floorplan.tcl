# ============================================================================
# check_floorplan.tcl      Placed design against the floorplan and scan plan
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DEF set

set def_file $env(CHECK_DEF)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_128x64} {
    read_lef build/kit/lef/$lef.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc pass {message} {
    puts "ok    $message"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# CHECK_PLAN names the plan: "rows" (release 1.0's outline, the default),
# "stacked" (the derivative for a tall slot, whose outline, macro rows and
# pin edges are those of the plan's section on that derivative) or
# "compact" (the 1,920-pixel derivative: 1.0's regions and pin edges on a
# core of its own, with the tile macro in the centre band).
set plan [expr {[info exists env(CHECK_PLAN)] && $env(CHECK_PLAN) ne "" ? $env(CHECK_PLAN) : "rows"}]
if {$plan ni {rows stacked compact}} {
    puts "FAIL  unknown floorplan plan '$plan'"
    exit 1
}

set target_util     54.0
set util_tolerance  6.0
set west_region     30.0

# The stacked plan's outline and regions (um)
set die_width       129.60
set die_height_low  176.58
set die_height_high 179.55
set die_area_limit  23300.0
set least_south     40.0
set band_low        28.0
set band_high       31.0
set least_north     5.0
if {$plan in {stacked compact}} {
    set util_tolerance 2.0
}

# The compact plan's outline (um) and macro
set core_aspect        1.4
set aspect_tolerance   0.01
set compact_area_limit 16900.0
set core_margin        2.16
set planned_macro [expr {$plan eq "compact" ? "fakeram7_128x64" : "fakeram_256x64"}]
set halo            2.0
set macro_orients   {R0 MY}
set bank_orients    {MY R0 MY R0 MY}
set core_chains     14
set hclk_chains     2
set max_chain_flops 450
set top_signal_layer 7

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {$plan eq "stacked"} {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set outline_ok 1
    if {abs($width - $die_width) > 0.0005} {
        fail [format "die is %.3f um wide, planned %.2f" $width $die_width]
        set outline_ok 0
    }
    if {$height < $die_height_low - 0.0005 || $height > $die_height_high + 0.0005} {
        fail [format "die is %.3f um high, planned %.2f to %.2f" $height $die_height_low $die_height_high]
        set outline_ok 0
    }
    if {$width * $height > $die_area_limit} {
        fail [format "die area %.1f um2 is over %.0f um2" [expr {$width * $height}] $die_area_limit]
        set outline_ok 0
    }
    if {$outline_ok} {
        pass [format "die %.2f x %.2f um, %.1f um2, %.3f times as high as wide" $width $height \
            [expr {$width * $height}] [expr {$height / $width}]]
    }
}

if {$plan eq "compact"} {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set aspect [expr {double([$core dx]) / [$core dy]}]
    set outline_ok 1
    if {abs($aspect - $core_aspect) > $aspect_tolerance} {
        fail [format "core is %.3f times as wide as high, planned %.1f" $aspect $core_aspect]
        set outline_ok 0
    }
    if {[$core dx] % round(0.054 * $dbu) || [$core dy] % round(0.27 * $dbu)} {
        fail "core is off the site or row grid"
        set outline_ok 0
    }
    foreach edge [list [expr {$core_x0 - [$die xMin]}] [expr {$core_y0 - [$die yMin]}] \
                       [expr {[$die xMax] - $core_x1}] [expr {[$die yMax] - $core_y1}]] {
        if {$edge != round($core_margin * $dbu)} {
            fail [format "core margin of %.3f um, planned %.2f" [um $edge] $core_margin]
            set outline_ok 0
        }
    }
    if {$width * $height > $compact_area_limit} {
        fail [format "die area %.1f um2 is over %.0f um2" [expr {$width * $height}] $compact_area_limit]
        set outline_ok 0
    }
    if {$outline_ok} {
        pass [format "die %.3f x %.3f um, %.1f um2, core %.3f to 1" $width $height [expr {$width * $height}] $aspect]
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Fillers and decaps of a routed layout are left out, so that the routed
# layout of an ECO can be held to the same target.
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        lappend cells $inst
    }
}
set util [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
if {abs($util - $target_util) > $util_tolerance} {
    fail [format "utilization %.1f%% is outside %.0f +/- %.0f%%" $util $target_util $util_tolerance]
} else {
    pass [format "utilization %.1f%%" $util]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros sit on the M4 track pitch, so a row may stop one pitch short of
# the core edge.
set grid [$tech getManufacturingGrid]
set track_step [expr {round(0.048 * $dbu)}]
set west_edge [expr {$core_x0 + round($west_region * $dbu)}]
set placed_macros 0
set row_boxes {}
foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    incr placed_macros
    if {[[$inst getMaster] getName] ne $planned_macro} {
        fail "$name is a [[$inst getMaster] getName], planned $planned_macro"
    }
    if {$orient ni $macro_orients} {
        fail "$name is in orientation $orient; only R0 and MY are planned"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {$plan in {rows compact} && [$box xMin] < $west_edge} {
        fail "$name lies in the west region"
    }
    set macro_west [expr {[info exists macro_west] ? min($macro_west, [$box xMin]) : [$box xMin]}]
    if {[regexp {u_store([01])_bank([0-4])} $name -> store bank]} {
        set expected [lindex $bank_orients $bank]
        if {$orient ne $expected} {
            fail "$name should be $expected to face its channel, is $orient"
        }
        if {$plan in {rows compact} && $store == 0 && $core_y1 - [$box yMax] > $track_step} {
            fail "$name of line store 0 is not against the north core edge"
        }
        if {$plan in {rows compact} && $store == 1 && [$box yMin] - $core_y0 > $track_step} {
            fail "$name of line store 1 is not against the south core edge"
        }
        dict lappend row_boxes $store [list $bank $box]
    } elseif {[string match *u_tile_ram* $name]} {
        if {$orient ne "R0"} {
            fail "$name should face west (R0), is $orient"
        }
        if {$plan in {rows compact} && ([$box yMin] <= $core_y0 || [$box yMax] >= $core_y1)} {
            fail "$name is not between the macro rows in height"
        }
        set tile_box $box
    } else {
        fail "$name is not a planned macro"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
                && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Stacked: each line store a row of five at one height, row 1 (line store
# 1) above the south region, the centre band between the rows' halos, row 0
# (line store 0) above it with the tile macro at its east end, and the
# north strip above row 0.
set stacked_ok 1
if {$plan eq "stacked"} {
    set row_y {}
    foreach store {0 1} {
        set heights {}
        if {![dict exists $row_boxes $store]} {
            fail "line store $store has no macro"
            set stacked_ok 0
            continue
        }
        foreach entry [dict get $row_boxes $store] {
            lappend heights [[lindex $entry 1] yMin]
        }
        if {[llength [lsort -unique $heights]] != 1} {
            fail "the macros of line store $store stand at [llength [lsort -unique $heights]] heights, planned one row"
            set stacked_ok 0
        }
        dict set row_y $store [lindex $heights 0]
    }
    if {$stacked_ok} {
        set height [[lindex [lindex [dict get $row_boxes 1] 0] 1] getDY]
        set south [um [expr {[dict get $row_y 1] - $core_y0 - round($halo * $dbu)}]]
        set band  [um [expr {[dict get $row_y 0] - [dict get $row_y 1] - $height - 2 * round($halo * $dbu)}]]
        set north [um [expr {$core_y1 - [dict get $row_y 0] - $height - round($halo * $dbu)}]]
        if {$south < $least_south} {
            fail [format "the south region under row 1 is %.2f um high, planned at least %.0f" $south $least_south]
            set stacked_ok 0
        }
        if {$band < $band_low - 0.0005 || $band > $band_high + 0.0005} {
            fail [format "the centre band is %.2f um high, planned %.0f to %.0f" $band $band_low $band_high]
            set stacked_ok 0
        }
        if {$north < $least_north} {
            fail [format "the north strip over row 0 is %.2f um high, planned at least %.0f" $north $least_north]
            set stacked_ok 0
        }
        set bank4 ""
        foreach entry [dict get $row_boxes 0] {
            if {[lindex $entry 0] == 4} {
                set bank4 [lindex $entry 1]
            }
        }
        if {![info exists tile_box] || $bank4 eq ""} {
            fail "row 0 has no bank 4 or no tile macro"
            set stacked_ok 0
        } elseif {[$tile_box yMin] != [dict get $row_y 0] || [$tile_box xMin] < [$bank4 xMax]} {
            fail "the tile macro is not at row 0's east end"
            set stacked_ok 0
        }
    }
}
# Compact: the tile macro stands in the centre band, clear of both rows'
# halos, at the band's east end under the last banks.
set compact_ok 1
if {$plan eq "compact"} {
    set band_low  $core_y0
    set band_high $core_y1
    set row_east  $core_x0
    set bank3_east $core_x0
    foreach store {0 1} {
        if {![dict exists $row_boxes $store]} {
            continue
        }
        foreach entry [dict get $row_boxes $store] {
            lassign $entry bank box
            if {$store == 1} {
                set band_low [expr {max($band_low, [$box yMax] + round($halo * $dbu))}]
            } else {
                set band_high [expr {min($band_high, [$box yMin] - round($halo * $dbu))}]
            }
            set row_east [expr {max($row_east, [$box xMax])}]
            if {$bank == 3} {
                set bank3_east [expr {max($bank3_east, [$box xMax])}]
            }
        }
    }
    if {![info exists tile_box]} {
        fail "no tile macro"
        set compact_ok 0
    } elseif {[$tile_box yMin] - round($halo * $dbu) < $band_low || [$tile_box yMax] + round($halo * $dbu) > $band_high} {
        fail [format "the tile macro (y %.2f .. %.2f) is not in the centre band with its halo (%.2f .. %.2f)" \
            [um [$tile_box yMin]] [um [$tile_box yMax]] [um $band_low] [um $band_high]]
        set compact_ok 0
    } elseif {[$tile_box xMin] < $bank3_east || [$tile_box xMax] > $core_x1 - round(10.0 * $dbu)} {
        fail [format "the tile macro (x %.2f .. %.2f) is not at the band's east end, east of bank 3 and west of the east strip" \
            [um [$tile_box xMin]] [um [$tile_box xMax]]]
        set compact_ok 0
    }
}

if {$placed_macros != 11} {
    fail "$placed_macros macros, 11 planned"
} elseif {$plan eq "compact"} {
    if {$compact_ok} {
        pass [format "11 %s in R0 and MY, rows against the north and south core edges, tile macro in the band (%.2f .. %.2f um)" \
            $planned_macro [um $band_low] [um $band_high]]
    }
} elseif {$plan eq "rows"} {
    pass "11 macros in R0 and MY, rows against the north and south core edges"
} elseif {$stacked_ok} {
    pass [format "11 macros in R0 and MY; south region %.2f, row 1, band %.2f, row 0 with the tile macro at its east end, north strip %.2f um" \
        $south $band $north]
}

# ----------------------------------------------------------------------------
# Halos and keep-outs
# ----------------------------------------------------------------------------

set margin [expr {round($halo * $dbu) - 1}]
set halo_hits 0
set blocked 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr halo_hits
            if {$halo_hits <= 5} {
                fail "[$cell getName] lies in the halo of [$inst getName]"
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] \
                && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            incr blocked
            break
        }
    }
}
if {$blocked != [llength $macros]} {
    fail "[expr {[llength $macros] - $blocked}] macros have no placement blockage over their halo"
}
if {!$halo_hits && $blocked == [llength $macros]} {
    pass [format "no cell within the %.1f um halos, each macro under a blockage" $halo]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set sides {
    state_in_*  west   luma_in_*   west   state_out_* west
    class_out_* east   tile_out_*  east
    ahb_*       north  hclk        north  hresetn     north
    core_clk    south  core_rst_n  south  scan_*      south  test_mode south
}
if {$plan eq "stacked"} {
    set sides {
        state_in_*  south  luma_in_*   south  state_out_* south
        class_out_* north  tile_out_*  north
        ahb_*       west   hclk        west   hresetn     west
        core_clk    east   core_rst_n  east   scan_*      east   test_mode east
    }
}

# North and south pins lie on vertical layers, west and east pins on
# horizontal ones.
proc pin_direction_ok {bterm side} {
    set wanted [expr {$side in {north south} ? "VERTICAL" : "HORIZONTAL"}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getDirection] ne $wanted} {
                return 0
            }
        }
    }
    return 1
}
set span {}
set wrong_side 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set side [pin_side $bterm]
    if {$expected eq ""} {
        fail "port $name has no planned edge"
    } elseif {$side ne $expected} {
        fail "port $name is on the $side edge, planned $expected"
        incr wrong_side
    } elseif {$plan eq "stacked" && ![pin_direction_ok $bterm $side]} {
        fail "port $name on the $side edge is not on a [expr {$side in {north south} ? "vertical" : "horizontal"}] layer"
        incr wrong_side
    }
    foreach group {state_in luma_in state_out} {
        if {[string match ${group}_* $name]} {
            set y [expr {$plan eq "stacked" ? [[$bterm getBBox] xCenter] : [[$bterm getBBox] yCenter]}]
            if {![dict exists $span $group]} {
                dict set span $group [list $y $y]
            }
            lassign [dict get $span $group] low high
            dict set span $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
        }
    }
    if {$plan in {rows compact} && [string match ahb_* $name] && [[$bterm getBBox] xMax] > $macro_west} {
        fail "port $name is north but east of the west region"
    }
}
lassign [dict get $span state_out] out_low out_high
lassign [dict get $span luma_in] luma_low luma_high
lassign [dict get $span state_in] in_low in_high
if {$plan eq "stacked"} {
    if {!($in_high < $luma_low && $luma_high < $out_low)} {
        fail "south edge order is not state_in (west), luma (middle), state_out (east)"
    } elseif {!$wrong_side} {
        pass "ports on their planned edges and layers, south edge ordered state_in, luma, state_out"
    }
} elseif {!($out_high < $luma_low && $luma_high < $in_low)} {
    fail "west edge order is not state_out (lower), luma (middle), state_in (upper)"
} elseif {!$wrong_side} {
    pass "ports on their planned edges, west edge ordered state_out, luma, state_in"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan flops and ports reached from a net, through buffers and inverters.
proc chain_loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

# The clock port that reaches a clock pin, back through the tree and gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

set scan_flops 0
foreach cell $cells {
    if {[string match SDF* [[$cell getMaster] getName]]} {
        incr scan_flops
    }
}

set chained {}
set domain_chains {core_clk 0 hclk 0}
set chain_ok 1
for {set chain 0} {$chain < $core_chains + $hclk_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops {}
    set domains {}
    set end ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain forks or breaks after [llength $flops] flops"
            set chain_ok 0
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {[dict exists $chained [$item getName]]} {
            fail "chain $chain loops at [$item getName]"
            set chain_ok 0
            break
        }
        dict set chained [$item getName] $chain
        lappend flops $item
        dict set domains [clock_port [$item findITerm CLK]] 1
        set net [[$item findITerm QN] getNet]
    }
    if {$end eq ""} {
        continue
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $end"
        set chain_ok 0
    }
    set domain [dict keys $domains]
    set expected [expr {$chain < $core_chains ? "core_clk" : "hclk"}]
    if {$domain ne $expected} {
        fail "chain $chain is clocked by {$domain}, planned $expected"
        set chain_ok 0
    }
    if {[llength $flops] > $max_chain_flops} {
        fail "chain $chain holds [llength $flops] flops, more than $max_chain_flops"
        set chain_ok 0
    }
    if {[llength $flops] && [string match *meta_q* [[lindex $flops end] getName]]} {
        fail "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
        set chain_ok 0
    }
}
if {[dict size $chained] != $scan_flops} {
    fail "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are on no chain"
    set chain_ok 0
}
if {$chain_ok} {
    pass "16 chains ($core_chains core_clk, $hclk_chains hclk) hold all $scan_flops scan flops, none ends on meta_q"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layer_ok 1
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
                fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
                set layer_ok 0
            }
        }
    }
}
# Wire decoder opcodes: path, junction, short, virtual wire, point,
# extended point and rectangle carry a layer; 12 ends the wire.
set wire_steps {0 1 2 3 4 5 8}
set wire_end   12
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $wire_end} {
        if {$opcode in $wire_steps && [[$decoder getLayer] getRoutingLevel] > $top_signal_layer} {
            fail "net [$net getName] is routed on [[$decoder getLayer] getName]"
            set layer_ok 0
            break
        }
    }
}

# The flow's own routing limit
set channel [open flow/stage.tcl r]
set settings [read $channel]
close $channel
if {![regexp -line {^\s*set_routing_layers\s+-signal\s+M\d+-M(\d+)} $settings -> flow_top] || $flow_top > $top_signal_layer} {
    fail "the flow does not keep signals at or below M$top_signal_layer"
    set layer_ok 0
}
if {$layer_ok} {
    pass "signal pins, wires and the flow's routing limit at or below M$top_signal_layer"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures in $def_file"
    exit 1
}
puts "check_floorplan: $def_file matches the floorplan and scan plan"
