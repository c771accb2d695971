# ============================================================================
# eco1.tcl                 Revision 1.1 change on the routed 1.0 layout
# ============================================================================

source flow/stage.tcl
set clock_tree_built 1
set start_db [expr {[info exists env(ECO_START)] ? $env(ECO_START) : "build/sod/8_route.odb"}]
read_db $start_db
source flow/kit.tcl
read_constraints constraints/sod_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set final_dir $build_dir/final
file mkdir $final_dir

# New instances and nets, and every net whose pins change, for the reports
# and the reroute
set added_cells {}
set used_spares {}
set touched_nets {}
set opened_nets {}

source flow/eco_queries.tcl

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# A new cell with {pin net} pairs; the net of the output pin is made here.
proc new_cell {name master_name connections purpose} {
    global db block added_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added_cells [list $name $master_name $purpose]
    return $inst
}

# Spare gates by function: each entry gives the spare kind and the way its
# pins take the function's inputs a and b.
set spare_forms {
    NAND2 {nand2 {A a B b} oai21 {A1 a A2 a B b}}
    NOR2  {nor2 {A a B b} aoi21 {A1 a A2 a B b}}
    OR2   {mux2 {A1 a A2 a B1 b B2 b}}
    INV   {inv0 {A a} inv1 {A a}}
}
set new_forms {
    NAND2 {NAND2x1_ASAP7_75t_L {A a B b}}
    NOR2  {NOR2x1_ASAP7_75t_L {A a B b}}
    OR2   {OR2x2_ASAP7_75t_L {A a B b}}
    INV   {INVx1_ASAP7_75t_L {A a}}
}

set spare_reach_um 25.0

# A gate of the given function near the loads; a spare where one is in
# reach, else a new cell. Returns the output net.
proc gate {function a b name x y purpose} {
    global spare_forms new_forms used_spares
    set output [new_net $name]
    set best {}
    foreach {kind pins} [dict get $spare_forms $function] {
        set candidates [free_spares $kind $x $y]
        if {[llength $candidates] && (![llength $best] || [lindex $candidates 0 0] < [lindex $best 0])} {
            set best [list [lindex $candidates 0 0] [lindex $candidates 0 1] $pins]
        }
    }
    if {[llength $best]} {
        lassign $best distance inst pins
        $inst setDoNotTouch 0
        set tie_net [[lindex [input_iterms $inst] 0] getNet]
        $tie_net setDoNotTouch 0
        foreach {pin input} $pins {
            move_pin [$inst findITerm $pin] [set $input]
        }
        $tie_net setDoNotTouch 1
        [output_iterm $inst] connect $output
        $inst setDoNotTouch 1
        touch $output
        lappend used_spares [list [$inst getName] [master_of $inst] $function $purpose]
        return $output
    }
    lassign [dict get $new_forms $function] master pins
    set connections {}
    foreach {pin input} $pins {
        lappend connections $pin [set $input]
    }
    set inst [new_cell eco_$name $master $connections $purpose]
    [output_iterm $inst] connect $output
    touch $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

# ----------------------------------------------------------------------------
# Registers of the option
# ----------------------------------------------------------------------------

# A new bit of a register copies the next-state cells of a sibling bit: the
# cells between the sibling's own QN and its D pin, with the sibling's QN
# and its source net replaced by the new bit's. Enables, selects and resets
# stay shared. Returns a dict of old net name to new net.
proc add_register_bit {name sibling old_source new_source purpose} {
    global db
    set own [pin_net $sibling QN]
    set d_net [pin_net $sibling D]
    set cone [fanin_cells $d_net 4]

    # Cells of the cone on a path from the own QN
    set copied {}
    set changed [list [$own getName] [$old_source getName]]
    set growing 1
    while {$growing} {
        set growing 0
        foreach cell $cone {
            set inst [[ord::get_db_block] findInst $cell]
            if {[lsearch $copied $cell] >= 0} {
                continue
            }
            foreach iterm [input_iterms $inst] {
                if {[lsearch $changed [[$iterm getNet] getName]] >= 0} {
                    lappend copied $cell
                    lappend changed [[[output_iterm $inst] getNet] getName]
                    set growing 1
                    break
                }
            }
        }
    }
    if {![llength $copied]} {
        error "no next-state cell of [$sibling getName] found"
    }

    set flop [new_cell [escaped_name $name] [master_of $sibling] {} $purpose]
    set map [dict create [$own getName] [new_net [escaped_name ${name}_QN]] [$old_source getName] $new_source]
    [$flop findITerm QN] connect [dict get $map [$own getName]]
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [pin_net $sibling $pin]
        touch [pin_net $sibling $pin]
    }
    set index 0
    foreach old_name $copied {
        set old [[ord::get_db_block] findInst $old_name]
        dict set map [[[output_iterm $old] getNet] getName] [new_net [escaped_name ${name}_next${index}_Y]]
        incr index
    }
    set index 0
    foreach old_name $copied {
        set old [[ord::get_db_block] findInst $old_name]
        set connections {}
        foreach iterm [$old getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net_name [$net getName]
            lappend connections [[$iterm getMTerm] getName] \
                [expr {[dict exists $map $net_name] ? [dict get $map $net_name] : $net}]
        }
        new_cell [escaped_name ${name}_next$index] [master_of $old] $connections "next state of $name"
        incr index
    }
    [$flop findITerm D] connect [dict get $map [$d_net getName]]
    set outputs [lmap old_name $copied {[[output_iterm [[ord::get_db_block] findInst $old_name]] getNet] getName}]
    return [list $flop $map $copied $outputs]
}

# The register that drives one input of a flop's next-state cell, through
# any buffers and inverters on the way
proc source_flop {flop} {
    set found {}
    foreach iterm [input_iterms [driver_inst [pin_net $flop D]]] {
        set inst [driver_inst [$iterm getNet]]
        while {$inst ne "NULL" && [is_repeater $inst]} {
            set inst [driver_inst [[lindex [input_iterms $inst] 0] getNet]]
        }
        if {$inst ne "NULL" && $inst ne $flop && [is_register $inst]} {
            lappend found $inst
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "[llength $found] source registers of [$flop getName]"
    }
    return [lindex $found 0]
}

# The new flop follows its sibling in the sibling's chain: it takes the net
# at the next scan input, and that input takes the new flop's QN.
proc insert_in_chain {flop sibling} {
    set net [pin_net $sibling QN]
    set next_si {}
    set pending [list $net]
    while {[llength $pending] && ![llength $next_si]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                set next_si $iterm
                break
            }
            if {[$iterm isInputSignal] && [is_repeater $inst] && ![is_register $inst]} {
                lappend pending [[output_iterm $inst] getNet]
            }
        }
    }
    if {![llength $next_si]} {
        error "[$sibling getName] ends its chain"
    }
    set chain_net [$next_si getNet]
    [$flop findITerm SI] connect $chain_net
    touch $chain_net
    move_pin $next_si [pin_net $flop QN]
    return "[[$next_si getInst] getName]"
}

set stage_flop    [find_one {^u_ahb_slave\.decay_q\[3\]}]
set committed_92  [find_one {^u_settings_sync\.committed\[92\]}]
set pending_92    [find_one {^u_frame_control\.pending\[92\]}]
set active_92     [find_one {^u_frame_control\.active\[92\]}]
set staged_92     [source_flop $committed_92]
if {[source_flop $pending_92] ne $committed_92 || [source_flop $active_92] ne $pending_92} {
    error "bit 92 of the pending or active set does not load from the set before it"
}

# Buffered hwdata[12], as the sibling's next state reads hwdata[11]
proc buffered_port {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[string match BUF* [master_of [$iterm getInst]]]} {
            return [[output_iterm [$iterm getInst]] getNet]
        }
    }
    return $net
}
set hwdata_11 [buffered_port {ahb_hwdata[11]}]
set hwdata_12 [buffered_port {ahb_hwdata[12]}]

lassign [add_register_bit {u_ahb_slave.occlusion_hold_q$_SDFFE_PP0P_} $stage_flop $hwdata_11 $hwdata_12 \
    "PERSISTENCE bit 12 staging register"] stage_new stage_map stage_copied stage_outputs
lassign [add_register_bit {u_settings_sync.committed[93]$_DFFE_PP_} $committed_92 \
    [pin_net $staged_92 QN] [pin_net $stage_new QN] "committed set bit 93"] committed_new committed_map
lassign [add_register_bit {u_frame_control.pending[93]$_DFFE_PP_} $pending_92 \
    [pin_net $committed_92 QN] [pin_net $committed_new QN] "pending set bit 93"] pending_new pending_map
lassign [add_register_bit {u_frame_control.active[93]$_DFFE_PP_} $active_92 \
    [pin_net $pending_92 QN] [pin_net $pending_new QN] "active set bit 93"] active_new active_map

set chain_report {}
foreach {flop sibling} [list $stage_new $stage_flop $committed_new $committed_92 \
                             $pending_new $pending_92 $active_new $active_92] {
    set next [insert_in_chain $flop $sibling]
    lappend chain_report [list [$flop getName] [$sibling getName] $next]
}

# ----------------------------------------------------------------------------
# AHB read data
# ----------------------------------------------------------------------------

# Bits 28 and 30 hold only ID bits, so their D net is the ID read.
set id_read [pin_net [read_register 30] D]
if {[pin_net [read_register 28] D] ne $id_read} {
    error "hrdata bits 28 and 30 have different next states"
}

# The read enable is the one net that the last cells of read bits 0, 1 and
# 12 share, taken back through buffers, since the repair may give some of
# them a buffered copy. Bit 28 holds only ID bits, and synthesis may fold
# the enable into its last cell inverted.
proc before_buffers {net} {
    while {1} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [master_of $driver]]} {
            return $net
        }
        set net [[lindex [input_iterms $driver] 0] getNet]
    }
}
set read_enable {}
foreach bit {0 1 12} {
    set nets [lsort -unique [lmap iterm [input_iterms [driver_inst [pin_net [read_register $bit] D]]] {
        [before_buffers [$iterm getNet]] getName}]]
    if {$bit == 0} {
        set read_enable $nets
        continue
    }
    set common {}
    foreach name $read_enable {
        if {[lsearch -exact $nets $name] >= 0} {
            lappend common $name
        }
    }
    set read_enable $common
}
if {[llength $read_enable] != 1} {
    error "read enable not found: $read_enable"
}
set read_enable [$block findNet [lindex $read_enable 0]]

# The PERSISTENCE select: the partner of decay_next[3] (the next state
# ahead of the reset gate) in its read term
set old_next {}
set stage_last [driver_inst [pin_net $stage_flop D]]
foreach net_name $stage_outputs {
    set net [$block findNet $net_name]
    if {[lsearch [lmap iterm [input_iterms $stage_last] {[$iterm getNet] getName}] $net_name] < 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $inst ne $stage_flop && [lsearch $stage_copied [$inst getName]] < 0} {
            lappend old_next [list $net $iterm [dict get $stage_map $net_name]]
        }
    }
}
if {[llength [lsort -unique [lmap entry $old_next {[[lindex $entry 1] getInst] getName}]]] != 1} {
    error "read terms of decay_q\[3\]: [lmap entry $old_next {[[lindex $entry 1] getInst] getName}]"
}
set old_next [lindex $old_next 0]
lassign $old_next decay_next_old read_term occlusion_next
set group [string index [[$read_term getMTerm] getName] 0]
set select {}
foreach iterm [input_iterms [$read_term getInst]] {
    set pin [[$iterm getMTerm] getName]
    if {[string index $pin 0] eq $group && [$iterm getNet] ne $decay_next_old} {
        lappend select [$iterm getNet]
    }
}
if {[llength [lsort -unique $select]] != 1} {
    error "PERSISTENCE select not found"
}
set persistence_select [lindex $select 0]

set ahb_loads [center_of [read_register 0]]
lassign $ahb_loads ahb_x ahb_y

# Bit 0 drops the ID term and bit 1 takes it.
set bit0 [read_register 0]
set bit0_old [pin_net $bit0 D]
set bit0_inverted [gate INV $bit0_old {} eco_read0_inverted $ahb_x $ahb_y "ID bit 0, old next state inverted"]
set bit0_new [gate NOR2 $bit0_inverted $id_read eco_read0 $ahb_x $ahb_y "ID bit 0 cleared"]
move_pin [$bit0 findITerm D] $bit0_new

set bit1 [read_register 1]
set bit1_new [gate OR2 [pin_net $bit1 D] $id_read eco_read1 $ahb_x $ahb_y "ID bit 1 set"]
move_pin [$bit1 findITerm D] $bit1_new

# Bit 12 reads the option back at PERSISTENCE.
set bit12 [read_register 12]
set bit12_net [new_net eco_read12]
set cell [new_cell eco_read12_option AO31x2_ASAP7_75t_L [list A1 $read_enable A2 $persistence_select \
    A3 $occlusion_next B [pin_net $bit12 D] Y $bit12_net] "PERSISTENCE bit 12 read back"]
move_pin [$bit12 findITerm D] $bit12_net

# ----------------------------------------------------------------------------
# Occlusion hold in the persistence logic
# ----------------------------------------------------------------------------

set long_hit  [pin_net [find_one {^u_mixture_path\.u_long_term\.e10_hit\$}] QN]
set short_hit [pin_net [find_one {^u_mixture_path\.u_short_term\.e10_hit\$}] QN]

# Loads of a decay bit outside its own register: each with its polarity
# (0 on QN, 1 behind an odd count of inverters). The register's hold path
# and scan inputs stay on their nets.
proc persistence_loads {flop} {
    set own [fanin_cells [pin_net $flop D] 3]
    set loads {}
    set pending [list [pin_net $flop QN] 0]
    while {[llength $pending]} {
        set pending [lassign $pending net parity]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            if {[is_repeater $inst] && ![is_register $inst]} {
                set flip [string match INV* [master_of $inst]]
                lappend pending [[output_iterm $inst] getNet] [expr {$parity ^ $flip}]
                continue
            }
            if {[lsearch $own [$inst getName]] >= 0} {
                continue
            }
            if {![string match {u_mixture_path.u_persistence.*} [persistence_sink $inst]]} {
                error "[$inst getName] on [$flop getName] leads outside the persistence logic"
            }
            lappend loads $iterm $parity
        }
    }
    return $loads
}

# The registers that a cell feeds must all be persistence registers; the
# name of one of them is returned.
proc persistence_sink {start} {
    set seen {}
    set pending [list $start]
    set sink ""
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
            if {![string match {u_mixture_path.u_persistence.*} [$inst getName]]} {
                return [$inst getName]
            }
            set sink [$inst getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend pending [$load getInst]
                    }
                }
            }
        }
    }
    return $sink
}

set decay_flops {}
set decay_loads {}
set sum_x 0
set sum_y 0
set count 0
foreach bit {67 68 69 70} {
    set flop [find_one "^u_frame_control\\.active\\\[$bit\\\]"]
    set loads [persistence_loads $flop]
    if {![llength $loads]} {
        error "decay bit $bit feeds no persistence logic"
    }
    lappend decay_flops $bit $flop
    dict set decay_loads $bit $loads
    foreach {iterm parity} $loads {
        lassign [center_of [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
set loads_x [expr {$sum_x / $count}]
set loads_y [expr {$sum_y / $count}]

# hold = occlusion_hold and not lt_hit and not st_hit, from the QN nets
set any_hit [gate NAND2 $long_hit $short_hit eco_any_hit $loads_x $loads_y "long- or short-term hit"]
set hold    [gate NOR2 [pin_net $active_new QN] $any_hit eco_occlusion_hold $loads_x $loads_y \
    "occlusion hold of the pixel"]

# Loads on QN (the decay bit inverted) take QN or hold; loads behind an
# inverter take neither QN nor hold.
set gated_report {}
foreach {bit flop} $decay_flops {
    set qn [pin_net $flop QN]
    set outputs {}
    foreach {iterm parity} [dict get $decay_loads $bit] {
        if {![dict exists $outputs $parity]} {
            lassign [center_of [$iterm getInst]] x y
            set function [expr {$parity ? "NOR2" : "OR2"}]
            set suffix [expr {$parity ? "true" : "inverted"}]
            dict set outputs $parity [gate $function $qn $hold eco_decay${bit}_$suffix $x $y \
                "decay bit [expr {$bit - 67}] gated by the hold ([expr {$parity ? "true" : "inverted"}])"]
        }
        lappend gated_report [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $bit $parity]
        move_pin $iterm [dict get $outputs $parity]
    }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the middle of the pins it connects, not counting
# clock, scan enable and other wide nets, and then to the nearest run of
# fill in a row that is wide enough. The fill there is taken out, so no
# placed cell moves.
proc connected_center {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} {
                continue
            }
            lassign [center_of $cell] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        error "[$inst getName] connects to no placed cell"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [master_of $inst]]
}

# Runs of abutting fill cells: {row_y x_min x_max orientation cells}
proc fill_runs {} {
    set by_row {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] $inst]
    }
    set runs {}
    dict for {y cells} $by_row {
        set run {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 orient inst
            if {[llength $run] && [lindex $run 2] == $x0} {
                lset run 2 $x1
                lset run 4 [concat [lindex $run 4] [list $inst]]
            } else {
                if {[llength $run]} {
                    lappend runs $run
                }
                set run [list $y $x0 $x1 $orient [list $inst]]
            }
        }
        lappend runs $run
    }
    return $runs
}

proc place_in_fill {inst x y} {
    global removed_fill
    set width [[$inst getMaster] getWidth]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step [$site getWidth]
    set best {}
    foreach run [fill_runs] {
        lassign $run row_y x0 x1 orient cells
        if {$x1 - $x0 < $width} {
            continue
        }
        set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set left [expr {$x0 + (($left - $x0) / $step) * $step}]
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $row_y $left $orient $cells]
        }
    }
    if {![llength $best]} {
        error "no free sites for [$inst getName]"
    }
    lassign $best distance row_y left orient cells
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box xMax] > $left && [$box xMin] < $left + $width} {
            odb::dbInst_destroy $cell
            incr removed_fill
        }
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    return $distance
}

set new_insts [lmap entry $added_cells {$block findInst [lindex $entry 0]}]
foreach inst $new_insts {
    $inst setPlacementStatus NONE
}
set targets {}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $new_insts {
        lassign [connected_center $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set targets [$inst getName] [list $x $y]
    }
}
foreach inst $new_insts {
    $inst setPlacementStatus NONE
}
set removed_fill 0
set displacement {}
foreach inst $new_insts {
    lassign [dict get $targets [$inst getName]] x y
    dict set displacement [$inst getName] [expr {[place_in_fill $inst $x $y] / double($dbu)}]
}

set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute of the touched nets
# ----------------------------------------------------------------------------

set touched_nets [lsort -unique $touched_nets]
set opened_nets [lsort -unique $opened_nets]
foreach name $opened_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antenna [check_antennas -report_file $report_dir/eco_antenna.rpt]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db $build_dir/8_eco.odb
write_def $final_dir/sod_top.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $final_dir/sod_top.v
extract_parasitics -ext_model_file build/kit/rcx/rcx_patterns.rules
write_spef $final_dir/sod_top.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_scan_chains $report_dir/scan_chains.rpt

write_spares_used $report_dir/spares_used.txt $used_spares

set channel [open $report_dir/eco_cells.rpt w]
puts $channel [format "%-44s %-22s %8s %8s  %s" instance cell x_um y_um purpose]
foreach entry $added_cells {
    lassign $entry name master purpose
    puts $channel [format "%-44s %-22s %s  %s (%.1f um from its pins' centre)" $name $master \
        [location_um $name] $purpose [dict get $displacement $name]]
}
puts $channel ""
puts $channel [format "%-44s %-22s %8s %8s  %s" "spare used" cell x_um y_um function]
foreach entry $used_spares {
    lassign $entry name master function purpose
    puts $channel [format "%-44s %-22s %s  %s (%s)" $name $master [location_um $name] $function $purpose]
}
puts $channel ""
puts $channel "scan insertion (new flop, after, before)"
foreach entry $chain_report {
    puts $channel "  [join $entry {  }]"
}
puts $channel ""
puts $channel "decay loads moved (pin, bit, behind an inverter)"
foreach entry $gated_report {
    puts $channel "  [join $entry {  }]"
}
puts $channel ""
puts $channel "nets touched [llength $touched_nets]"
foreach name $touched_nets {
    puts $channel "  $name"
}
puts $channel ""
puts $channel "fill cells taken out $removed_fill"
puts $channel "antenna violations $antenna"
close $channel

puts "eco: [llength $added_cells] cells added, [llength $used_spares] spares used,\
 [llength $touched_nets] nets touched, $removed_fill fill cells taken out, $antenna antenna violations"
