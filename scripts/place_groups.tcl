# ============================================================================
# place_groups.tcl         Worst setup slack by endpoint group, placed
# ============================================================================
# openroad -no_init -exit scripts/place_groups.tcl, with GROUPS_DEF set to a
# placed DEF; setup at SS on placement parasitics, ideal clocks

source flow/kit_lef.tcl
read_def $env(GROUPS_DEF)
source flow/kit.tcl
read_sdc constraints/sod_func.sdc
estimate_parasitics -placement

# Endpoint groups: name and instance patterns of the registers or macros
set groups {
    "state and luma pin registers" {u_stream_input.*}
    "mixture registers"            {u_mixture_path.*}
    "line buffer registers"        {u_line_buffer.*}
    "edge compare registers"       {u_edge_compare.*}
    "class output registers"       {u_class_output.*}
    "tile statistics registers"    {u_tile_stats.*}
    "stream output registers"      {u_stream_output.*}
    "frame control registers"      {u_frame_control.*}
    "AHB and settings registers"   {u_ahb_slave.* u_settings_sync.*}
}

proc worst {pins} {
    sta::redirect_string_begin
    report_checks -to $pins -path_delay max -corner slow -digits 1 -format summary
    set text [sta::redirect_string_end]
    set best ""
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+\S+.*\s([-0-9.]+)$} $line -> start slack]} {
            if {$best eq "" || $slack < [lindex $best 1]} {
                set best [list $start $slack]
            }
        }
    }
    return $best
}

foreach {name patterns} $groups {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells $pattern] {
            if {[string match *DF* [get_property $cell ref_name]]} {
                lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && name != CLK"]
            }
        }
    }
    set result [expr {[llength $pins] ? [worst $pins] : ""}]
    if {$result eq ""} {
        puts "FAIL no timed endpoint in group $name"
        exit 1
    }
    puts [format "group %-32s %8.1f ps  from %s" $name [lindex $result 1] [lindex $result 0]]
}

foreach {name pattern} {"line store 0 inputs (north row)" *u_store0_bank*u_macro "line store 1 inputs (south row)" *u_store1_bank*u_macro "tile macro inputs" *u_tile_ram.u_macro} {
    set pins [get_pins -of_objects [get_cells $pattern] -filter "direction == input && name != clk"]
    set result [worst $pins]
    puts [format "group %-32s %8.1f ps  from %s" $name [lindex $result 1] [lindex $result 0]]
}
set result [worst [all_outputs]]
puts [format "group %-32s %8.1f ps  from %s" "output ports" [lindex $result 1] [lindex $result 0]]
