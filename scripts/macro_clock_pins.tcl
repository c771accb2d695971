# ============================================================================
# macro_clock_pins.tcl     Transition at each SRAM clock pin
# ============================================================================
# openroad -no_init -exit scripts/macro_clock_pins.tcl, with the RECORD_*
# variables of scripts/record_session.tcl set

source scripts/record_session.tcl

set pins [get_pins *u_macro/clk]
if {![llength $pins]} {
    puts "FAIL no SRAM clock pin in $def_file"
    exit 1
}
foreach pin $pins {
    puts [format "macro_clock %-45s %6.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}
