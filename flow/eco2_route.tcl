# ============================================================================
# eco2_route.tcl           Route of revision 1.4's changed nets alone
# ============================================================================

# The router also moves neighbours and clock trunks of the nets that it is
# given, whatever their wire type. In this scratch session every other net
# is made special with its wires as special wires, which the router keeps
# as they are, so that only the changed nets get wires.

source flow/stage.tcl
set eco_dir $build_dir/eco

source flow/kit_lef.tcl
read_def $eco_dir/patched.def

set block [ord::get_db_block]
set changed {}
set channel [open $eco_dir/changed_nets.txt r]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set changed $name 1
}
close $channel

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# A via's shape is its box where it stands, so its origin is that box less
# the via's own box about its origin.
proc hold_wire {net} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set own [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$own xMin]}] \
                [expr {[$shape yMin] - [$own yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held 0
set held_shapes 0
set left {}
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr held_shapes [hold_wire $net]
        incr held
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend left [$net getName]
    }
}
if {[llength $left]} {
    error "[llength $left] unrouted nets outside the change: [lrange $left 0 9]"
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "changed net $name is missing or still has wires"
    }
}
puts "eco_route: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# M2 to M5: the ID read net that the change reroutes runs on M5 today.
set_routing_layers -signal M2-M5
global_route -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "changed net $name was not routed"
    }
}
write_def $eco_dir/routed.def
