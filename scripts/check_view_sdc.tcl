# ============================================================================
# check_view_sdc.tcl       Hand-off SDC stands alone
# ============================================================================
# tclsh scripts/check_view_sdc.tcl FILE...

set status 0
foreach file $argv {
    set channel [open $file r]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel

    set sources {}
    set delays 0
    set loose 0
    set number 0
    foreach line [split $text "\n"] {
        incr number
        set line [string trim $line]
        if {[regexp {^source\s} $line]} {
            lappend sources $number
        }
        if {[regexp {^set_(input|output)_delay\s} $line]} {
            incr delays
            if {![regexp {\s-reference_pin\s+\[get_pins \{[^\}]+\}\]} $line]} {
                incr loose
            }
        }
    }

    # A file without port delays would pass the count below unseen.
    if {[llength $sources]} {
        puts "FAIL $file sources another file (command [join $sources {, }])"
        set status 1
    }
    if {$delays == 0} {
        puts "FAIL $file has no port delay"
        set status 1
    } elseif {$loose} {
        puts "FAIL $file: $loose of $delays port delays have no reference pin"
        set status 1
    } elseif {![llength $sources]} {
        puts "ok $file: $delays port delays, each with a reference pin, and no source"
    }
}
exit $status
