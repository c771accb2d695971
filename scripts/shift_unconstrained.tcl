# ============================================================================
# shift_unconstrained.tcl  Unconstrained endpoints of the shift mode under one
#                          set of sequential Liberty
# ============================================================================
# openroad -no_init -exit scripts/shift_unconstrained.tcl, with SHIFT_DEF,
# SHIFT_SPEF, SHIFT_SDC (a hand-off shift file of one corner), SHIFT_CORNER
# and SHIFT_SEQ_DIR (the folder of the SEQ Liberty files: build/kit/lib for
# the kit's own, build/kit_icg for the copies of flow/icg_liberty.py) set.
# Prints one line: "unconstrained endpoints: N".

suppress_message STA 1212
source flow/kit_lef.tcl
read_def $env(SHIFT_DEF)
set corner $env(SHIFT_CORNER)
foreach flavour {LVT SLVT} {
    read_liberty [glob $env(SHIFT_SEQ_DIR)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*]
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [glob build/kit/lib/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*]
    }
}
read_liberty build/kit/lib/$sram_macro.lib
read_spef $env(SHIFT_SPEF)
set ::clock_tree_built 1
read_sdc $env(SHIFT_SDC)

# check_setup warns with the count and lists the endpoints; no warning
# means none.
sta::with_output_to_variable text { check_setup -unconstrained_endpoints }
set count 0
regexp {There are (\d+) unconstrained endpoints} $text -> count
puts "unconstrained endpoints: $count"
