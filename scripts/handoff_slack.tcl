# ============================================================================
# handoff_slack.tcl        Port-group slack of the routed layout under one
#                          hand-off SDC, one mode and one corner
# ============================================================================
# openroad -no_init -exit scripts/handoff_slack.tcl, with HANDOFF_DEF,
# HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_MODE (func or shift), HANDOFF_CORNER
# (SS, TT or FF), HANDOFF_GROUPS (the group table) and HANDOFF_OUT (the
# facts file to write) set.
#
# The session reads the routed layout, the corner's Liberty alone, the
# views' SPEF and then the hand-off file, and writes tab-separated facts:
#   annotation  listed|open|routed|partial  COUNT  [DRIVER...]
#   group       NAME  DIRECTION  CLOCK  BUDGET_PS  EXPECTED  FOUND  PORT...
#   worst       NAME  setup|hold  SLACK_PS  STARTPOINT  ENDPOINT
#   row         max|min  SLACK_PS  ENDPOINT  STARTPOINT
#   done
# check_handoff_sdc.py judges them; this script judges nothing.

foreach name {DEF SPEF SDC MODE CORNER GROUPS OUT} {
    set [string tolower $name] $env(HANDOFF_$name)
}

# The kit's Liberty gives some cells timing groups from output pins; the
# reader warns on each (STA-1212) and ignores them, as sign-off's sessions
# do. Every other warning stays in the log, where the check fails on it.
suppress_message STA 1212

source flow/kit_lef.tcl
read_def $def

# The sequential cells come from the copies that flow/icg_liberty.py
# writes, whose clock gates pass the clock with SE held at 1 in shift.
foreach flavour {LVT SLVT} {
    read_liberty [glob build/kit_icg/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*]
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [glob build/kit/lib/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*]
    }
}
read_liberty build/kit/lib/$sram_macro.lib
read_spef $spef

# The hand-off file stands alone: clocks, delays with their reference pins,
# drive, load, derates and exceptions.
set ::clock_tree_built 1
read_sdc $sdc

set facts [open $out w]
proc fact {args} { puts $::facts [join $args \t] }
proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Every driver of a routed net must take its parasitics from the SPEF; a
# file of another layout leaves some without. Drivers that the report lists
# with no net, or with a net of one pin and no wire (unused outputs, spare
# cells, unused inputs), have nothing to annotate and are counted apart.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "FAIL report_parasitic_annotation gave no count of unannotated drivers"
    exit 1
}
set block [ord::get_db_block]
set routed {}
set open 0
set seen 0
set section none
foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    incr seen
    # A partly annotated net is a routed net whatever its pins.
    if {$section eq "partial"} { lappend routed $driver; continue }
    # The layout may hold a name with its brackets escaped or plain.
    set term NULL
    foreach name [list $driver [string map {\\\[ \[ \\\] \]} $driver]] {
        set slash [string last / $name]
        if {$slash < 0} {
            set term [$block findBTerm $name]
        } else {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
        }
        if {$term ne "NULL"} break
    }
    if {$term eq "NULL"} {
        puts "FAIL the layout has no driver $driver, which report_parasitic_annotation lists"
        exit 1
    }
    set net [$term getNet]
    if {$net eq "NULL" || ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
        incr open
    } else {
        lappend routed $driver
    }
}
if {$seen != $listed + $partial} {
    puts "FAIL report_parasitic_annotation listed $seen drivers, not [expr {$listed + $partial}]"
    exit 1
}
fact annotation listed $listed
fact annotation open $open
fact annotation routed [llength $routed] {*}[lrange $routed 0 9]
fact annotation partial $partial

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Group table: MODE NAME DIRECTION CLOCK BUDGET_PS EXPECTED PATTERN...
set channel [open $groups]
set lines [split [read $channel] \n]
close $channel

proc worst {name kind ports side} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set best {}
    foreach end $ends {
        set slack [$end slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$best eq ""} {
        fact worst $name $kind none - -
    } else {
        fact worst $name $kind [ps [lindex $best 0]] [lindex $best 1] [lindex $best 2]
    }
}

foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line group_mode name direction clock budget expected
    set patterns [lrange $line 6 end]
    if {$group_mode ne $mode} continue
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    set names [lsort [lmap port $ports { get_full_name $port }]]
    fact group $name $direction $clock $budget $expected [llength $names] {*}$names
    if {![llength $ports]} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    worst $name setup $ports $side
    worst $name hold $ports $side
}

# ----------------------------------------------------------------------------
# Endpoint rows
# ----------------------------------------------------------------------------

# The worst path of each endpoint in each path group, as sign-off records
# them, so that a group's figure can be read from both in the same way.
foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000] {
        fact row $delay [ps [$end slack]] [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]]
    }
}

fact done
close $facts
