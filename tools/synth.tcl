# ============================================================================
# synth.tcl                Synthesis of sod_top at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set kit build/kit
set top sod_top
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 6}]
set lt_modes [expr {[info exists env(LT_MODES)] ? $env(LT_MODES) : 3}]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Withdrawn macros
# ----------------------------------------------------------------------------

# The kit lists shapes that the memory release withdrew. They are refused by
# name in the sources, before any reading, so the message names the shape
# rather than reporting an unknown module.
set channel [open $kit/withdrawn.txt r]
set withdrawn [split [string trim [read $channel]] "\n"]
close $channel

foreach source $sources {
    set channel [open $source r]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    foreach shape $withdrawn {
        if {[regexp "\\m$shape\\M" $text]} {
            puts stderr "Error: withdrawn macro $shape is instantiated in $source; use fakeram_256x64 banks"
            exit 1
        }
    }
}

# ----------------------------------------------------------------------------
# Libraries, slow corner, LVT base with SLVT
# ----------------------------------------------------------------------------

set_thread_count $threads

# The first file sets the time unit (ps), so the SRAM view, in ns, comes last.
foreach flavour {LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $kit/lib/asap7sc7p5t_${family}_${flavour}_SS_nldm_*]
    }
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram_256x64"}]
read_liberty $kit/lib/$sram_macro.lib
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef $kit/lef/$sram_macro.lef

# DFFHQx4 has no scan twin and the asynchronous flop none either. Scan
# and clock-gate cells come only from the RTL wrappers.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN*
    SDF* ICG* DHL* DLL*
}
set_tie_cells -per_port

# ----------------------------------------------------------------------------
# Register policy
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and count so that the sign-off RTL
# check and the equivalence job can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter LT_MODES=$lt_modes {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are instantiated in the clock_gate wrapper; some have enables
# that synthesis can prove constant, and these must survive too.
set_dont_touch [get_cells -hierarchical *u_icg]

# The reset selects of the test mode are kit cells too, and must stay one
# net each so that case analysis on test_mode cuts the raw reset pins.
set_dont_touch [get_cells -hierarchical {*u_invert *u_select}]

# ----------------------------------------------------------------------------
# Synthesize and write
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/sod_top.v
