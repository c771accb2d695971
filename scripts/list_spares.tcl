# ============================================================================
# list_spares.tcl          Spare-cell list for metal-only ECOs
# ============================================================================
# openroad -no_init -exit scripts/list_spares.tcl, with SPARES_DEF set

set def_file $env(SPARES_DEF)
set list_file [expr {[info exists env(SPARES_LIST)] ? $env(SPARES_LIST) : ""}]
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64} {
    read_lef build/kit/lef/$lef.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Every group holds these cells, named spare_GROUP_KIND.
set kinds {
    tielo TIELOx1  inv0 INVx2  inv1 INVx2  buf0 BUFx2  buf1 BUFx2  nand2 NAND2x1
    nor2 NOR2x1  aoi21 AOI21x1  oai21 OAI21x1  mux2 AO22x1  dff DFFHQNx1
}
set least_groups 20

# ----------------------------------------------------------------------------
# Spares by group
# ----------------------------------------------------------------------------

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z]+[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
        dict set groups $group $kind $inst
    }
}

set failures {}
set lines {}
lappend lines [format "%-26s %-22s %9s %9s  %s" instance cell x_um y_um "inputs / output"]
foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    foreach {kind cell} $kinds {
        if {![dict exists $members $kind]} {
            lappend failures "group $group has no $kind"
            continue
        }
        set inst [dict get $members $kind]
        set master [[$inst getMaster] getName]
        if {![string match ${cell}_ASAP7_75t_* $master]} {
            lappend failures "[$inst getName] is $master, not $cell"
        }
        if {![$inst isPlaced]} {
            lappend failures "[$inst getName] is not placed"
        }

        # Inputs on the group's tie net (clock pins on a clock), outputs open
        set tie_net "spare_${group}_lo"
        set wiring ""
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
            if {$kind eq "tielo"} {
                if {$net_name ne $tie_net} {
                    lappend failures "[$inst getName]/$pin drives $net_name, not $tie_net"
                }
            } elseif {$pin eq "CLK"} {
                if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                    lappend failures "[$inst getName]/CLK is on $net_name, no clock net"
                }
            } elseif {[$iterm isInputSignal] && $net_name ne $tie_net} {
                lappend failures "[$inst getName]/$pin is on $net_name, not $tie_net"
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                lappend failures "[$inst getName]/$pin drives $net_name"
            }
            append wiring "$pin=$net_name "
        }
        set box [$inst getBBox]
        lappend lines [format "%-26s %-22s %9.3f %9.3f  %s" [$inst getName] $master \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [string trim $wiring]]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set count 0
dict for {group members} $groups {
    incr count [dict size $members]
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *TAPCELL* [$master getName]] && \
            ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
        incr cells
    }
}
if {[dict size $groups] < $least_groups} {
    lappend failures "[dict size $groups] spare groups, fewer than $least_groups"
}
set share [expr {100.0 * $count / max($cells, 1)}]
lappend lines [format "spares: %d groups, %d cells, %.2f%% of %d placed cells" [dict size $groups] $count $share $cells]
foreach failure $failures {
    lappend lines "FAIL $failure"
}
if {$list_file ne ""} {
    set channel [open $list_file w]
    puts $channel [join $lines "\n"]
    close $channel
}
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
