# ============================================================================
# eco2.tcl                 Revision 1.4 netlist change on the low-power layout
# ============================================================================

source flow/stage.tcl
set start_db [expr {[info exists env(ECO_START)] ? $env(ECO_START) : "build/sod_lp/8_route.odb"}]
read_db $start_db

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# Every net whose pins change, and the spares taken
set used_spares {}
set touched_nets {}
set opened_nets {}

source flow/eco_queries.tcl
set spare_reach_um 25.0

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Spare kinds by function, each with the way its pins take the inputs a, b
# and c. Pins left out stay on the group's tie net, so an AOI21 with B held
# low is a NAND2.
set spare_forms {
    NAND2 {nand2 {A a B b} oai21 {A1 a A2 a B b} aoi21 {A1 a A2 b}}
    NOR2  {nor2 {A a B b} aoi21 {A1 a A2 a B b}}
    OR2   {mux2 {A1 a A2 a B1 b B2 b}}
    GATE  {mux2 {A1 a A2 b B1 a B2 c}}
    INV   {inv0 {A a} inv1 {A a}}
}

# The nearest free spare of the function to a point, wired to a new output
# net. A metal-only change has no new cell to fall back on.
proc spare_gate {function inputs name x y purpose} {
    global spare_forms used_spares dbu
    set best {}
    foreach {kind pins} [dict get $spare_forms $function] {
        set candidates [free_spares $kind $x $y]
        if {[llength $candidates] && (![llength $best] || [lindex $candidates 0 0] < [lindex $best 0])} {
            set best [list [lindex $candidates 0 0] [lindex $candidates 0 1] $pins]
        }
    }
    if {![llength $best]} {
        error "no free $function spare within reach of [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] for $name"
    }
    lassign $best distance inst pins
    set output [new_net $name]
    $inst setDoNotTouch 0
    set tie_net [[lindex [input_iterms $inst] 0] getNet]
    $tie_net setDoNotTouch 0
    foreach {pin input} $pins {
        move_pin [$inst findITerm $pin] [dict get $inputs $input]
    }
    $tie_net setDoNotTouch 1
    [output_iterm $inst] connect $output
    $inst setDoNotTouch 1
    touch $output
    lappend used_spares [list [$inst getName] [master_of $inst] $function $purpose $x $y]
    return $output
}

proc center_of_all {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [center_of $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# ----------------------------------------------------------------------------
# Threshold and compare output
# ----------------------------------------------------------------------------

# static_threshold is bits 59 to 66 of the active set; the registers give QN
# only, so each net carries a threshold bit inverted.
set threshold_flops {}
set threshold_nets {}
for {set bit 59} {$bit <= 66} {incr bit} {
    set flop [find_one "^u_frame_control\\.active\\\[$bit\\\]"]
    lappend threshold_flops $flop
    lappend threshold_nets [pin_net $flop QN]
}
set threshold_names [lmap net $threshold_nets {$net getName}]

# Threshold nets that a net's combinational fan-in reaches
proc reached_thresholds {net depth} {
    global threshold_names
    set found {}
    set pending [list $net $depth]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net depth]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[lsearch -exact $threshold_names [$net getName]] >= 0} {
            lappend found [$net getName]
            continue
        }
        set inst [driver_inst $net]
        if {$inst eq "NULL" || [is_register $inst] || $depth == 0} {
            continue
        }
        foreach iterm [input_iterms $inst] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet] [expr {$depth - 1}]
            }
        }
    }
    return [lsort -unique $found]
}

# The compare output is each input of the code register's next-state cells
# whose fan-in reaches all eight threshold bits. Each copy, if synthesis
# split the compare, is gated on its own.
set code_flops [list [find_one {^u_mixture_path\.u_persistence\.code_q\[0\]}] \
                     [find_one {^u_mixture_path\.u_persistence\.code_q\[1\]}]]
set compare_loads {}
foreach flop $code_flops {
    set next [driver_inst [pin_net $flop D]]
    if {$next eq "NULL" || [is_register $next]} {
        error "[$flop getName] has no next-state cell"
    }
    foreach iterm [input_iterms $next] {
        if {[llength [reached_thresholds [$iterm getNet] 12]] == 8} {
            dict lappend compare_loads [[$iterm getNet] getName] $iterm
        }
    }
}
if {![dict size $compare_loads]} {
    error "no input of the code register's next state reaches all threshold bits"
}
foreach {name loads} $compare_loads {
    puts "eco: compare output $name into [join [lmap iterm $loads {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }]"
}

# ----------------------------------------------------------------------------
# Zero detect
# ----------------------------------------------------------------------------

# Pairs of inverted bits give the OR of two bits (NAND2), pairs of those the
# zero of four (NOR2), inverted to the non-zero of each half.
lassign [center_of_all $threshold_flops] flops_x flops_y
set pairs {}
foreach {low high} $threshold_nets index {0 2 4 6} {
    lappend pairs [spare_gate NAND2 [list a $low b $high] eco_threshold_or$index $flops_x $flops_y \
        "static_threshold bits $index and [expr {$index + 1}] ORed"]
}

set halves {}
foreach {first second} $pairs half {low high} {
    lassign [center_of_all [list [driver_inst $first] [driver_inst $second]]] x y
    set zero [spare_gate NOR2 [list a $first b $second] eco_threshold_${half}_zero $x $y \
        "static_threshold $half half zero"]
    lassign [center_of [driver_inst $zero]] x y
    lappend halves [spare_gate INV [list a $zero] eco_threshold_${half}_set $x $y \
        "static_threshold $half half non-zero"]
}
lassign $halves low_set high_set

# ----------------------------------------------------------------------------
# Gated compare output
# ----------------------------------------------------------------------------

# The compare AND either half set, in one AO22
set gated_report {}
set copy 0
foreach {name loads} $compare_loads {
    set compare [$block findNet $name]
    lassign [center_of_all [concat [list [driver_inst $compare]] [lmap iterm $loads {$iterm getInst}]]] x y
    set gated [spare_gate GATE [list a $compare b $low_set c $high_set] eco_static_gated$copy $x $y "compare output $copy gated by a non-zero threshold"]
    foreach iterm $loads {
        lappend gated_report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name"
        move_pin $iterm $gated
    }
    incr copy
}

# ----------------------------------------------------------------------------
# ID bit 0
# ----------------------------------------------------------------------------

# Bits 28 and 30 hold only ID bits, so their D net is the ID read; bit 0
# takes it in as well.
set id_read [pin_net [read_register 30] D]
if {[pin_net [read_register 28] D] ne $id_read} {
    error "hrdata bits 28 and 30 have different next states"
}
set bit0 [read_register 0]
lassign [center_of $bit0] x y
set bit0_new [spare_gate OR2 [list a [pin_net $bit0 D] b $id_read] eco_read0 $x $y "ID bit 0 set"]
move_pin [$bit0 findITerm D] $bit0_new

# ----------------------------------------------------------------------------
# Patched layout
# ----------------------------------------------------------------------------

# The wires of every net whose pins changed go; the routing stage routes
# those nets again and holds every other wire.
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $eco_dir/patched.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open $eco_dir/changed_nets.txt w]
foreach name $touched_nets {
    puts $channel $name
}
close $channel

write_spares_used $report_dir/spares_used.txt $used_spares

# Each spare with its distance to the point it was chosen for and to the
# farthest cell on its output net
set channel [open $report_dir/eco_cells.rpt w]
puts $channel [format "%-24s %-22s %8s %8s %7s %7s  %s" "spare used" cell x_um y_um from_um load_um function]
foreach entry $used_spares {
    lassign $entry name master function purpose x y
    set inst [$block findInst $name]
    lassign [center_of $inst] cx cy
    set farthest 0
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        lassign [center_of [$iterm getInst]] lx ly
        set farthest [expr {max($farthest, abs($cx - $lx) + abs($cy - $ly))}]
    }
    puts $channel [format "%-24s %-22s %s %7.1f %7.1f  %s (%s)" $name $master [location_um $name] \
        [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}] [expr {$farthest / double($dbu)}] \
        [expr {$function eq "GATE" ? "AND2 of an OR2" : $function}] $purpose]
}
puts $channel ""
puts $channel "compare loads moved (pin, compare net)"
foreach entry $gated_report {
    puts $channel "  $entry"
}
puts $channel ""
puts $channel "nets touched [llength $touched_nets]"
foreach name $touched_nets {
    puts $channel "  $name"
}
close $channel

puts "eco: 0 cells added, [llength $used_spares] spares used, [llength $touched_nets] nets touched"
