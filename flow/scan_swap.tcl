# ============================================================================
# scan_swap.tcl            Plain flops replaced by SDFH scan flops
# ============================================================================

source flow/stage.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_en reaches every scan flop now; the chains are stitched after global
# placement, so the SI pins stay open until then.
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Each plain flop is rebuilt under its own name with the scan twin of the
# same drive and threshold, so register names survive for the equivalence
# check.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master_name -> edge drive flavour]} {
        if {[[$inst getMaster] isSequential] && ![string match SDF* $master_name] \
                && ![string match ICG* $master_name] && ![[$inst getMaster] isBlock]} {
            error "no scan twin for [$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"
global_connect

save_stage 3_scan
