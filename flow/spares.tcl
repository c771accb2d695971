# ============================================================================
# spares.tcl               Spare-cell groups for metal-only changes
# ============================================================================

source flow/stage.tcl
open_stage 5_scan_stitch

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Group contents
# The kit has no mux cell: AO22x1 with one of the group's inverters on its
# select makes the 2-input mux.
set group_cells {
    tielo   TIELOx1_ASAP7_75t_L
    inv0    INVx2_ASAP7_75t_L
    inv1    INVx2_ASAP7_75t_L
    buf0    BUFx2_ASAP7_75t_L
    buf1    BUFx2_ASAP7_75t_L
    nand2   NAND2x1_ASAP7_75t_L
    nor2    NOR2x1_ASAP7_75t_L
    aoi21   AOI21x1_ASAP7_75t_L
    oai21   OAI21x1_ASAP7_75t_L
    mux2    AO22x1_ASAP7_75t_L
    dff     DFFHQNx1_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Grid over the logic regions
# ----------------------------------------------------------------------------

# Region bounds from the floorplan (um from the die origin); the macro rows,
# the tile column and their halos hold no group.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

if {$floorplan_style eq "stacked"} {
    # Stacked: the regions lie between the macro rows, found from the line
    # stores' macros. Groups go by area: two rows of five in the south region,
    # two of four in the centre band, two beside row 1 east of its end, and
    # three in the north strip, with the AHB group on hclk.
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {u_store([01])_bank} [$inst getName] -> store]} {
            continue
        }
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $rows $store]} {
            lassign [dict get $rows $store] x0 y0 x1 y1
            set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                           [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set rows $store $edges
    }
    if {[dict size $rows] != 2} {
        error "the line stores' macro rows were not found"
    }
    set halo 2.0
    lassign [lmap edge [dict get $rows 1] { expr {$edge / double($dbu)} }] row1_x0 row1_y0 row1_x1 row1_y1
    lassign [lmap edge [dict get $rows 0] { expr {$edge / double($dbu)} }] row0_x0 row0_y0 row0_x1 row0_y1
    set south_y1 [expr {$row1_y0 - $halo}]
    set band_y0  [expr {$row1_y1 + $halo}]
    set band_y1  [expr {$row0_y0 - $halo}]
    set north_y0 [expr {$row0_y1 + $halo}]
    set side_x0  [expr {$row1_x1 + 5.0 + $halo}]

    set sites {}
    set index 0
    foreach row {0.25 0.75} {
        foreach column {0.1 0.3 0.5 0.7 0.9} {
            set x [expr {$core_x0 + $column * ($core_x1 - $core_x0)}]
            set y [expr {$core_y0 + $row * ($south_y1 - $core_y0)}]
            lappend sites [list [format south%02d $index] $x $y core_clk]
            incr index
        }
    }
    set index 0
    foreach row {0.3 0.7} {
        foreach column {0.125 0.375 0.625 0.875} {
            set x [expr {$core_x0 + $column * ($core_x1 - $core_x0)}]
            set y [expr {$band_y0 + $row * ($band_y1 - $band_y0)}]
            lappend sites [list [format centre%02d $index] $x $y core_clk]
            incr index
        }
    }
    set index 0
    foreach row {0.3 0.7} {
        set x [expr {($side_x0 + $core_x1) / 2.0}]
        set y [expr {$row1_y0 + $row * ($row1_y1 - $row1_y0)}]
        lappend sites [list [format side%02d $index] $x $y core_clk]
        incr index
    }
    set index 0
    foreach column {0.2 0.5 0.8} {
        set x [expr {$core_x0 + $column * ($core_x1 - $core_x0)}]
        set y [expr {($north_y0 + $core_y1) / 2.0}]
        lappend sites [list [format north%02d $index] $x $y core_clk]
        incr index
    }

} elseif {$floorplan_style eq "compact"} {
    # Compact: the regions are found from the macros. The 23 core_clk groups
    # go to the west region, the centre band (less the tile macro) and the
    # east strip by area, each on a grid over its region that skips the tile
    # macro and its halo, with the AHB group on hclk.
    set halo 2.0
    set row_x0 1e12
    set band_y0 $core_y0
    set band_y1 $core_y1
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[regexp {u_store([01])_bank} $name -> store]} {
            set row_x0 [expr {min($row_x0, [$box xMin] / double($dbu) - $halo)}]
            if {$store == 1} {
                set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu) + $halo)}]
            } else {
                set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu) - $halo)}]
            }
        } elseif {[string match *u_tile_ram* $name]} {
            set tile [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double($dbu)} }]
            lassign $tile tile_x0 tile_y0 tile_x1 tile_y1
            set tile [list [expr {$tile_x0 - $halo}] [expr {$tile_y0 - $halo}] [expr {$tile_x1 + $halo}] [expr {$tile_y1 + $halo}]]
        }
    }
    set east_x0 [expr {$core_x1 - 10.0}]
    set regions [list \
        west   [list $core_x0 $core_y0 $row_x0 $core_y1] \
        centre [list $row_x0 $band_y0 $east_x0 $band_y1] \
        east   [list $east_x0 $core_y0 $core_x1 $core_y1]]

    # Largest remainder of each region's share of the 23 groups
    lassign $tile tile_x0 tile_y0 tile_x1 tile_y1
    set areas {}
    dict for {region box} $regions {
        lassign $box x0 y0 x1 y1
        set area [expr {($x1 - $x0) * ($y1 - $y0)}]
        if {$region eq "centre"} {
            set area [expr {$area - ($tile_x1 - $tile_x0) * ($tile_y1 - $tile_y0)}]
        }
        dict set areas $region $area
    }
    set total [tcl::mathop::+ {*}[dict values $areas]]
    set counts {}
    set left 23
    set remainders {}
    dict for {region area} $areas {
        set share [expr {23.0 * $area / $total}]
        dict set counts $region [expr {int($share)}]
        incr left -[expr {int($share)}]
        lappend remainders [list $region [expr {$share - int($share)}]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
        dict incr counts [lindex $entry 0]
    }

    set sites {}
    dict for {region box} $regions {
        lassign $box x0 y0 x1 y1
        set count [dict get $counts $region]
        set columns [expr {max(1, round(sqrt($count * ($x1 - $x0) / ($y1 - $y0))))}]
        set rows [expr {int(ceil($count / double($columns)))}]
        while 1 {
            set points {}
            for {set row 0} {$row < $rows} {incr row} {
                for {set column 0} {$column < $columns} {incr column} {
                    set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
                    set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
                    if {$x > $tile_x0 && $x < $tile_x1 && $y > $tile_y0 && $y < $tile_y1} {
                        continue
                    }
                    lappend points [list $x $y]
                }
            }
            if {[llength $points] >= $count} {
                break
            }
            incr columns
        }
        set index 0
        foreach point [lrange $points 0 [expr {$count - 1}]] {
            lappend sites [list [format %s%02d $region $index] {*}$point core_clk]
            incr index
        }
    }
    puts "spares: [join [lmap {region count} $counts { format "%s %d" $region $count }] {, }] groups on core_clk"

} else {
    set west_x1  [expr {$core_x0 + 42.0}]
    set band_y0  [expr {$core_y0 + 44.0}]
    set band_y1  [expr {$core_y1 - 44.0}]
    set band_x1  [expr {$core_x0 + 146.6}]
    set east_x0  [expr {$core_x1 - 10.0}]

    # {name x y clock}: two columns of five in the west region, five columns of
    # two in the centre band, three in the east strip, and one in the AHB corner
    # on hclk.
    set sites {}
    set index 0
    foreach column {0.25 0.75} {
        foreach row {0.1 0.3 0.5 0.7 0.9} {
            set x [expr {$core_x0 + $column * ($west_x1 - $core_x0)}]
            set y [expr {$core_y0 + $row * ($core_y1 - $core_y0)}]
            lappend sites [list [format west%02d $index] $x $y core_clk]
            incr index
        }
    }
    set index 0
    foreach column {0.1 0.3 0.5 0.7 0.9} {
        foreach row {0.3 0.7} {
            set x [expr {$west_x1 + $column * ($band_x1 - $west_x1)}]
            set y [expr {$band_y0 + $row * ($band_y1 - $band_y0)}]
            lappend sites [list [format centre%02d $index] $x $y core_clk]
            incr index
        }
    }
    set index 0
    foreach row {0.15 0.5 0.85} {
        set x [expr {($east_x0 + $core_x1) / 2.0}]
        set y [expr {$core_y0 + $row * ($core_y1 - $core_y0)}]
        lappend sites [list [format east%02d $index] $x $y core_clk]
        incr index
    }
}

# The AHB group sits at the centre of the hclk registers.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![llength [$clock_net getBTerms]]} {
        continue
    }
    if {[[lindex [$clock_net getBTerms] 0] getName] ne "hclk"} {
        continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
}
if {!$count} {
    error "no hclk register found for the AHB spare group"
}
lappend sites [list ahb00 [expr {$sum_x / $count}] [expr {$sum_y / $count}] hclk]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Inputs hang on the group's tie cell and outputs stay open. The gates are
# dont_touch so that repair keeps them; the flop is left free, since the tree
# builder stops on a dont_touch sink, and its clock pin is on the region's
# clock so that a register taken into use needs no clock wiring.
set spare_cells 0
foreach site $sites {
    lassign $site group x y clock
    set tie_net [odb::dbNet_create $block spare_${group}_lo]
    set column 0
    foreach {kind master_name} $group_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ne "CLK"} {
                $iterm connect $tie_net
            }
        }
        if {$kind eq "tielo"} {
            [$inst findITerm L] connect $tie_net
        }
        if {$kind eq "dff"} {
            [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        }

        # Side by side on the grid point; the legalization after repair settles
        # them among the placed cells.
        set width [$master getWidth]
        $inst setLocation [expr {round($x * $dbu) + $column}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set column [expr {$column + $width}]
        if {$kind ne "dff"} {
            $inst setDoNotTouch 1
        }
        incr spare_cells
    }
    $tie_net setDoNotTouch 1
}
global_connect
puts "spares: [llength $sites] groups, $spare_cells cells"

save_stage 5_spares
