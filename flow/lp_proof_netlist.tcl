# ============================================================================
# lp_proof_netlist.tcl     Gated macros as enables for the RTL proof
# ============================================================================

set_thread_count 1

source flow/kit_lef.tcl
source flow/kit.tcl
read_verilog $env(PROOF_NETLIST_IN)
link_design sod_top

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# The comparison sees a macro at its pins only, so a gated clock pin cannot
# be matched with the free-running one. Each macro is moved back to the
# gate's own clock, and its ce_in becomes ce & (enable | test_enable). An
# edge that the gate blocks while ce is high then shows as a difference at
# ce_in.
set block [ord::get_db_block]
set select_master [[ord::get_db] findMaster OA21x2_ASAP7_75t_L]
set moved 0

proc gate_driving {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_macro} {
        continue
    }
    set clock_pin [$macro findITerm clk]
    set ce_pin    [$macro findITerm ce_in]
    set gate      [gate_driving [$clock_pin getNet]]

    # A macro behind several gates takes each one's enable in turn
    while {$gate ne ""} {
        set gated_net [$clock_pin getNet]
        set name      [$macro getName]_enable[incr moved]
        set select    [odb::dbInst_create $block $select_master $name]
        set ce_net    [odb::dbNet_create $block ${name}_ce]

        [$select findITerm A1] connect [[$gate findITerm ENA] getNet]
        [$select findITerm A2] connect [[$gate findITerm SE] getNet]
        [$select findITerm B]  connect [$ce_pin getNet]
        [$select findITerm Y]  connect $ce_net
        $ce_pin disconnect
        $ce_pin connect $ce_net

        $clock_pin disconnect
        $clock_pin connect [[$gate findITerm CLK] getNet]
        if {[llength [$gated_net getITerms]] == 1} {
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $gated_net
        }
        set gate [gate_driving [$clock_pin getNet]]
    }
}
puts "lp proof: $moved macro clock gates taken as enables"

# The reference is written without scan_out, so the netlist drops it too
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $env(PROOF_NETLIST_OUT)
