# ============================================================================
# list_spares.tcl          Spare-cell list for metal-only ECOs
# ============================================================================
# openroad -no_init -exit scripts/list_spares.tcl, with SPARES_DEF set

set def_file $env(SPARES_DEF)
set list_file [expr {[info exists env(SPARES_LIST)] ? $env(SPARES_LIST) : ""}]
set used_file [expr {[info exists env(SPARES_USED)] ? $env(SPARES_USED) : ""}]
source flow/kit_lef.tcl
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

# ----------------------------------------------------------------------------
# Spares taken by an ECO
# ----------------------------------------------------------------------------

# One line per used spare: instance, cell, function.
set failures {}
set used {}
if {$used_file ne ""} {
    set channel [open $used_file]
    foreach line [split [read $channel] "\n"] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(.+)$} $line -> name listed_cell function]} {
            lappend failures "$used_file: '$line' needs instance, cell and function"
        } elseif {![regexp {^spare_([a-z]+[0-9]+)_([a-z0-9]+)$} $name -> group kind] || \
                  ![dict exists $groups $group $kind]} {
            lappend failures "$name is listed as used but is no spare of the layout"
        } elseif {[dict exists $used $name]} {
            lappend failures "$name is listed as used twice"
        } else {
            dict set used $name [list $listed_cell $function]
        }
    }
    close $channel
}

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
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set function ""
        if {[dict exists $used $name]} {
            lassign [dict get $used $name] listed_cell function
            if {$listed_cell ne $master && ![string match ${listed_cell}_ASAP7_75t_* $master]} {
                lappend failures "$name is listed as $listed_cell but is $master"
            }
        } elseif {![string match ${cell}_ASAP7_75t_* $master]} {
            lappend failures "$name is $master, not $cell"
        }
        if {![$inst isPlaced]} {
            lappend failures "$name is not placed"
        }

        # Inputs on the group's tie net (clock pins on a clock), outputs open
        set tie_net "spare_${group}_lo"
        set wiring ""
        set untied {}
        set driving 0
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
                    lappend untied "$name/$pin drives $net_name, not $tie_net"
                }
            } elseif {$pin eq "CLK"} {
                if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                    lappend failures "$name/CLK is on $net_name, no clock net"
                }
            } elseif {[$iterm isInputSignal] && $net_name ne $tie_net} {
                lappend untied "$name/$pin is on $net_name, not $tie_net"
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                lappend untied "$name/$pin drives $net_name"
                set driving 1
            }
            append wiring "$pin=$net_name "
        }

        # A used spare must have left its tie net and drive a load.
        set row [format "%-26s %-22s %9.3f %9.3f  %s" $name $master \
            [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}] \
            [string trim $wiring]]
        if {$function ne ""} {
            if {!$driving || [llength $untied] < 2} {
                lappend failures "$name is listed as used but is still tied"
            }
            append row "  used: $function"
        } else {
            set failures [concat $failures $untied]
            if {[llength $untied] && $used_file ne ""} {
                lappend failures "$name is used but not listed in $used_file"
            }
        }
        lappend lines $row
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
if {$used_file ne ""} {
    lappend lines [format "spares: %d used, as listed in %s" [dict size $used] $used_file]
}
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
