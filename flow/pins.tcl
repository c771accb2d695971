# ============================================================================
# pins.tcl                 Port placement by edge and interface
# ============================================================================

set die       [$block getDieArea]
set die_w     [expr {[$die dx] / double($dbu)}]
set die_h     [expr {[$die dy] / double($dbu)}]

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc pin_region {patterns edge from to} {
    set names [ports_like $patterns]
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
}

# A level that keeps a released abstract takes every signal pin from it,
# so that the pins never move.
if {$pins_from ne ""} {
    set lef_file [open $pins_from r]
    set text [read $lef_file]
    close $lef_file
    set placed 0
    foreach {match name layer x0 y0 x1 y1} [regexp -all -inline \
            {PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (M[45]) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text] {
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    set signals [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
    if {$placed != $signals} {
        error "$pins_from places $placed of the $signals signal pins"
    }
    puts "pins: $placed signal pins placed as in $pins_from"
    return
}

# A level whose settings give a pin plan takes each interface's edge and
# span from it, in the plan's order.
if {[llength $pin_plan]} {
    foreach {patterns edge from to} $pin_plan {
        pin_region $patterns $edge [expr $from] [expr $to]
    }
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
    return
}

# West: the state streams take the upper and lower thirds, luma the middle,
# beside the pin registers of the west region.
pin_region {state_in_*}  left [expr {0.56 * $die_h}] [expr {$die_h - 2}]
pin_region {luma_in_*}   left [expr {0.45 * $die_h}] [expr {0.55 * $die_h}]
pin_region {state_out_*} left 2 [expr {0.44 * $die_h}]

# East: output streams beside the tile macro in the centre band
pin_region {tile_out_*}  right $band_y0 [expr {$band_y0 + 0.7 * ($band_y1 - $band_y0)}]
pin_region {class_out_*} right [expr {$band_y0 + 0.7 * ($band_y1 - $band_y0)}] $band_y1

# North-west corner: AHB-Lite and its clock and reset
pin_region {ahb_* hclk hresetn} top [expr {$core_x0 + 2}] [expr {$core_x0 + $west_region - 2}]

# South: core clock and reset, test ports
pin_region {core_clk core_rst_n scan_en test_mode scan_in* scan_out*} bottom \
    [expr {$core_x0 + 2}] [expr {$core_x0 + $west_region - 2}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
