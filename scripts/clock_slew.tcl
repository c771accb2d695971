# ============================================================================
# clock_slew.tcl           Slew at every clock-tree pin, one corner
# ============================================================================
# openroad -no_init -exit scripts/clock_slew.tcl, with SLEW_DEF, SLEW_SPEF,
# SLEW_MODE (func or shift) and SLEW_CORNER (SS, TT or FF) set

set def_file  $env(SLEW_DEF)
set spef_file $env(SLEW_SPEF)
set mode      $env(SLEW_MODE)
set corner    $env(SLEW_CORNER)
set sdc_file  [expr {$mode eq "func" && [info exists env(FUNC_SDC)] ? $env(FUNC_SDC) : "constraints/sod_$mode.sdc"}]
set limit_file [expr {[info exists env(SLEW_LIMITS)] ? $env(SLEW_LIMITS) : "constraints/sod_common.sdc"}]

source flow/kit_lef.tcl
read_def $def_file

# One corner a session, as sign-off times them
foreach flavour {LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob build/kit/lib/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*]
    }
}
read_liberty [expr {$corner eq "FF" ? "build/kit/lib/${sram_macro}_fast.lib" : "build/kit/lib/$sram_macro.lib"}]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------------

set channel [open $limit_file]
set text [read $channel]
close $channel
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $text -> limit]} {
    puts "FAIL no set_max_transition -clock_path in $limit_file"
    exit 1
}

# ----------------------------------------------------------------------------
# Pins of the trees
# ----------------------------------------------------------------------------

# From each clock port through buffers, inverters and the clock pins of
# clock gates, down to the clock pins of registers and macros.
set block [ord::get_db_block]
set pins {}
set pending {}
foreach port {core_clk hclk} {
    lappend pending [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set pins $name 1
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [$master getName]
        set passes [expr {[regexp {^(BUF|INV|CKINV|HB)} $cell] || ([string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK")}]
        if {!$passes} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                dict set pins "[$inst getName]/[[$output getMTerm] getName]" 1
                lappend pending [$output getNet]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

set over {}
set worst_pin ""
set worst 0.0
set count 0
foreach name [dict keys $pins] {
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        puts "FAIL no slew at $name"
        exit 1
    }
    incr count
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        lappend over [list $name $slew]
    }
}
if {!$count} {
    puts "FAIL no clock-tree pin found in $def_file"
    exit 1
}

puts [format "clock_slew %-5s %-2s pins %6d  worst %6.1f ps at %s  limit %.1f ps" \
    $mode $corner $count $worst $worst_pin $limit]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    lassign $entry name slew
    puts [format "FAIL %s %s: %s at %.1f ps, over the -clock_path limit of %.1f ps" $mode $corner $name $slew $limit]
}
exit [expr {[llength $over] ? 1 : 0}]
