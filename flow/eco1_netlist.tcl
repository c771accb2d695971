# ============================================================================
# eco1_netlist.tcl         Revision netlist for the equivalence check
# ============================================================================

source flow/stage.tcl
read_db $build_dir/8_eco.odb

# The RTL ties scan_out low and the layout drives it from the chains, so the
# comparison leaves these ports out on both sides. A kept port buffer's net
# is dont_touch, which would refuse the removal.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        if {[$bterm getNet] ne "NULL"} {
            [$bterm getNet] setDoNotTouch 0
        }
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $env(EQUIVALENCE_NETLIST)
