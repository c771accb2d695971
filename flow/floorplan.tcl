# ============================================================================
# floorplan.tcl            Outline, macros, pins, taps and power grid
# ============================================================================

source flow/stage.tcl
set netlist [expr {[info exists env(SYNTH_NETLIST)] ? $env(SYNTH_NETLIST) : "$build_dir/synth/sod_top.v"}]

read_lef build/kit/lef/asap7_tech_1x_201209.lef
read_lef build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
source flow/kit.tcl
read_lef build/kit/lef/$sram_macro.lef
read_verilog $netlist
link_design sod_top
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is sized for 54% utilization (cells, taps and macros over the
# core) at an aspect of 1.4 to 1. At RTL freeze the cell area is that of the
# synthesized netlist, grown by what scan, the clock tree and the repairs
# added on the first routed pass (3438.5 to 4085.4 um2, a factor of 1.188).
# Taps take 0.62% of the core. OUTLINE_FROM=netlist derives the core from
# the current netlist, and OUTLINE_FROM=plan from the plan's estimate of
# 5,500 um2; the default is the outline frozen with the RTL.
set target_util    0.54
set aspect         1.4
set cell_growth    1.188
set tap_share      0.0062
set plan_cells_um2 5500.0

set macros {}
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set outline_from [expr {[info exists env(OUTLINE_FROM)] ? $env(OUTLINE_FROM) : "freeze"}]
set sized_cells [expr {$outline_from eq "plan" ? $plan_cells_um2 : $cell_area * $cell_growth}]
set core_area [expr {($sized_cells + $macro_area) / ($target_util - $tap_share)}]

# Rows are 0.27 um and the rail pitch 0.54 um; sites are 0.054 um.
set core_width  [snap [expr {sqrt($core_area * $aspect)}] 0.216]
set core_height [snap [expr {$core_width / $aspect}] 0.54]

# From RTL freeze on, the core is the one derived from the freeze netlist,
# whatever later synthesis runs give, so that the die area goal holds.
if {$outline_from eq "freeze"} {
    set core_width  175.392
    set core_height 125.280
}

# A compact floorplan keeps the rule on its own netlist, with the growth of
# its own first routed pass, and its settings freeze the outline.
if {$floorplan_style eq "compact"} {
    set cell_growth $compact_cell_growth
    set sized_cells [expr {$outline_from eq "plan" ? $plan_cells_um2 : $cell_area * $cell_growth}]
    set core_area   [expr {($sized_cells + $macro_area) / ($target_util - $tap_share)}]
    set core_width  [snap [expr {sqrt($core_area * $aspect)}] 0.216]
    set core_height [snap [expr {$core_width / $aspect}] 0.54]
    if {$outline_from eq "freeze"} {
        set core_width  $compact_core_width
        set core_height $compact_core_height
    }
}

# A stacked floorplan keeps the width its settings give and takes only its
# height from the sized area, in whole rows, up to the rows its settings
# allow; from the level's outline freeze on, the rows are those settings'.
if {$floorplan_style eq "stacked"} {
    set cell_growth $stacked_cell_growth
    set sized_cells [expr {$outline_from eq "plan" ? $plan_cells_um2 : $cell_area * $cell_growth}]
    set core_area   [expr {($sized_cells + $macro_area) / ($target_util - $tap_share)}]
    set core_width  $stacked_core_width
    set derived_rows [expr {int(ceil($core_area / $core_width / 0.27))}]
    set core_rows [expr {$outline_from eq "freeze" ? $stacked_core_rows : min($derived_rows, $stacked_most_rows)}]
    set core_height [expr {$core_rows * 0.27}]
}
set margin      2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source build/kit/openroad/make_tracks.tcl

set outline_file [open $report_dir/outline.rpt w]
puts $outline_file [format "outline_from       %s" $outline_from]
puts $outline_file [format "netlist_cells_um2  %.1f" $cell_area]
puts $outline_file [format "cell_growth        %.3f" $cell_growth]
puts $outline_file [format "sized_cells_um2    %.1f" $sized_cells]
puts $outline_file [format "macro_area_um2     %.1f" $macro_area]
puts $outline_file [format "core_um            %.3f x %.3f" $core_width $core_height]
puts $outline_file [format "netlist_util_pct   %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $outline_file [format "sized_util_pct     %.1f" [expr {100.0 * ($sized_cells + $macro_area) / ($core_width * $core_height) + 100.0 * $tap_share}]]
if {$floorplan_style eq "stacked"} {
    puts $outline_file [format "derived_rows       %d" $derived_rows]
    puts $outline_file [format "core_rows          %d" $core_rows]
}
if {$floorplan_style in {stacked compact}} {
    puts $outline_file [format "die_um             %.3f x %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
    puts $outline_file [format "die_area_um2       %.1f" [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}]]
    puts $outline_file [format "aspect             %.3f" [expr {($core_height + 2 * $margin) / ($core_width + 2 * $margin)}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAMs have their pins on the west edge (R0). Within a row, pairs face
# each other across a channel: MY west of the channel, R0 east of it.
set east_strip   10.0
set halo         2.0
set back_gap     2.0
set channel      5.0
set sram_master  [[ord::get_db] findMaster $sram_macro]
set macro_width  [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]

# Macro origins sit on the M4 track pitch (0.048 um) in y, so the SRAM pins
# line up with the routing tracks, and on the site pitch in x.
proc place_sram {inst x y orient} {
    set name [$inst getName]
    place_macro -macro_name $name -location [list [snap $x 0.054] [snap $y 0.048]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set banks {}
set tile_ram ""
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram_macro} {
        error "unexpected macro [$inst getName] of [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    if {[regexp {u_store([01])_bank([0-4])} $name -> store bank]} {
        dict set banks $store $bank $inst
    } elseif {[string match *u_tile_ram* $name]} {
        set tile_ram $inst
    } else {
        error "macro $name is neither a line-store bank nor the tile macro"
    }
}

# Banks run west to east; the pattern gives each bank its side of a channel.
# Returns the east end of the row, bank 4's channel included.
set row_orient {MY R0 MY R0 MY}
set row_step   [list $channel $back_gap $channel $back_gap]
proc place_bank_row {store x y} {
    global banks row_orient row_step macro_width channel
    for {set bank 0} {$bank < 5} {incr bank} {
        place_sram [dict get $banks $store $bank] $x $y [lindex $row_orient $bank]
        set x [expr {$x + $macro_width}]
        if {$bank < 4} {
            set x [expr {$x + [lindex $row_step $bank]}]
        }
    }
    return [expr {$x + $channel}]
}

if {$floorplan_style eq "stacked"} {
    # Stacked: the regions run from south to north, the south region, macro row
    # 1 (line store 1), the centre band, macro row 0 (line store 0, and the
    # tile macro at its east end, sharing bank 4's pin channel) and the north
    # strip. Each row has cells on both sides, so it takes both halos. The
    # rows start one halo in from the west core edge; what the core's width
    # leaves lies at the east end.
    set row_x0     [expr {$core_x0 + $halo}]
    set row1_y     [expr {$core_y0 + $stacked_south_height + $halo}]
    set row0_y     [expr {$row1_y + $macro_height + 2 * $halo + $stacked_band_height}]
    set north_strip [expr {$core_y1 - ($row0_y + $macro_height + $halo)}]
    set least_north_strip 5.0
    if {$north_strip < $least_north_strip} {
        error [format "core of %.2f um leaves a north strip of %.2f um" $core_height $north_strip]
    }
    set row_y [dict create 0 $row0_y 1 $row1_y]
    puts $outline_file "region             x0 .. x1, y0 .. y1 (um)"
    foreach store {1 0} {
        set row_end [place_bank_row $store $row_x0 [dict get $row_y $store]]
        if {$store == 0} {
            place_sram $tile_ram $row_end $row0_y R0
            set row_end [expr {$row_end + $macro_width + $halo}]
            if {$row_end > $core_x1 + 1e-6} {
                error [format "row 0 with the tile macro ends at %.2f um, east of the core's %.2f um" $row_end $core_x1]
            }
        }
        set y [dict get $row_y $store]
        puts $outline_file [format "macro row %d        %.2f .. %.2f, %.2f .. %.2f" $store [expr {$row_x0 - $halo}] $row_end \
            [expr {$y - $halo}] [expr {$y + $macro_height + $halo}]]
    }
    set band_y0 [expr {$row1_y + $macro_height + $halo}]
    set band_y1 [expr {$row0_y - $halo}]
    puts $outline_file [format "row 0 east margin  %.2f" [expr {$core_x1 - $row_end}]]
    puts $outline_file [format "south region (y)   %.2f .. %.2f" $core_y0 [expr {$row1_y - $halo}]]
    puts $outline_file [format "centre band (y)    %.2f .. %.2f" $band_y0 $band_y1]
    puts $outline_file [format "north strip (y)    %.2f .. %.2f" [expr {$row0_y + $macro_height + $halo}] $core_y1]
    puts $outline_file [format "macro halo         %.1f" $halo]
    puts $outline_file [format "channel            %.1f" $channel]
} else {
    # The rows of five banks lie against the north and south core edges. With
    # fakeram_256x64 the centre band between them is too low for the tile
    # macro with its halos, so that macro stands in a column of its own east
    # of the rows' ends, and the east strip of output registers lies beyond
    # it. The compact floorplan's band holds the tile macro at its east end.
    # The west region takes what is left of the width.
    set row_width [expr {$halo + 5 * $macro_width + 3 * $channel + 2 * $back_gap}]
    set tile_column [expr {$floorplan_style eq "compact" ? 0.0 : $halo + $macro_width}]
    set west_region [expr {$core_width - $row_width - $tile_column - $east_strip}]
    set least_west_region 30.0
    if {$west_region < $least_west_region} {
        error [format "core of %.1f um leaves a west region of %.1f um" $core_width $west_region]
    }

    # Line store 0 against the north core edge, line store 1 against the
    # south, on M4 tracks within the core.
    set row0_y [expr {floor(($core_y1 - $macro_height) / 0.048 + 1e-6) * 0.048}]
    set row_y  [dict create 0 $row0_y 1 $core_y0]
    puts $outline_file "region             x0 .. x1 (um)"
    foreach store {0 1} {
        set row_end [place_bank_row $store [expr {$core_x0 + $west_region + $halo}] [dict get $row_y $store]]
        puts $outline_file [format "macro row %d        %.1f .. %.1f" $store [expr {$core_x0 + $west_region}] $row_end]
    }

    # Tile macro east of the rows, or at the band's east end, vertically
    # centred, pins west towards its logic in the centre band.
    set band_y0 [expr {$core_y0 + $macro_height}]
    set band_y1 [expr {$core_y1 - $macro_height}]
    set tile_x  [expr {$core_x1 - $east_strip - $macro_width}]
    set tile_y  [expr {($core_y0 + $core_y1 - $macro_height) / 2.0}]
    place_sram $tile_ram $tile_x $tile_y R0
    if {$floorplan_style eq "compact"} {
        puts $outline_file [format "tile macro         %.2f .. %.2f, %.2f .. %.2f" [expr {$tile_x - $halo}] [expr {$tile_x + $macro_width}] \
            [expr {$tile_y - $halo}] [expr {$tile_y + $macro_height + $halo}]]
    } else {
        puts $outline_file [format "tile column        %.1f .. %.1f" [expr {$tile_x - $halo}] [expr {$tile_x + $macro_width}]]
    }
    puts $outline_file [format "west region        %.1f .. %.1f" $core_x0 [expr {$core_x0 + $west_region}]]
    puts $outline_file [format "east strip         %.1f .. %.1f" [expr {$core_x1 - $east_strip}] $core_x1]
    puts $outline_file [format "centre band (y)    %.1f .. %.1f" $band_y0 $band_y1]
    puts $outline_file [format "macro halo         %.1f" $halo]
    puts $outline_file [format "channel            %.1f" $channel]
}

# Halos are hard placement blockages around every macro.
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [um $halo], [um $core_x0])}] \
        [expr {max([$box yMin] - [um $halo], [um $core_y0])}] \
        [expr {min([$box xMax] + [um $halo], [um $core_x1])}] \
        [expr {min([$box yMax] + [um $halo], [um $core_y1])}]
    $inst setPlacementStatus LOCKED
}
close $outline_file

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/pins.tcl

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

# The stacked and compact floorplans' rows stop half a channel from each
# macro side, so that the channel strips between the halos take no row, tap
# or cell.
set row_halo_x [expr {$floorplan_style in {stacked compact} ? $channel / 2.0 : $halo}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $row_halo_x -halo_width_y $halo
source flow/pdn.tcl

save_stage 2_floorplan 1
