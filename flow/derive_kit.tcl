#!/usr/bin/env tclsh
# ============================================================================
# derive_kit.tcl           Run-time ASAP7 kit without withdrawn macros
# ============================================================================

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh flow/derive_kit.tcl OUTPUT_DIR ?KIT_DIR?"
    exit 2
}
if {![info exists env(FLOW_HOME)]} {
    puts stderr "derive_kit: FLOW_HOME is not set"
    exit 2
}
set platform [file join $env(FLOW_HOME) platforms asap7]
set kit      [lindex $argv 0]
# The folder that the kit is renamed to, which its own files name
set kit_dir  [lindex $argv end]

# ----------------------------------------------------------------------------
# Release contents
# ----------------------------------------------------------------------------

set withdrawn    {fakeram7_2048x39}
set macros       {fakeram_256x64 fakeram7_128x64}
set flavours     {L SL}
set corners      {SS TT FF}
set lib_families {AO INVBUF OA SEQ SIMPLE}

proc copy_into {source folder} {
    if {![file exists $source]} {
        puts stderr "derive_kit: missing platform file $source"
        exit 1
    }
    file mkdir $folder
    file copy -force $source $folder
    return [file join $folder [file tail $source]]
}

file delete -force $kit
file mkdir $kit

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

copy_into $platform/lef/asap7_tech_1x_201209.lef $kit/lef
foreach flavour $flavours {
    copy_into $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef $kit/lef
}
foreach macro $macros {
    copy_into $platform/lef/$macro.lef $kit/lef
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

foreach flavour $flavours {
    foreach corner $corners {
        foreach family $lib_families {
            set pattern $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_*.lib*
            set found [glob -nocomplain $pattern]
            if {[llength $found] != 1} {
                puts stderr "derive_kit: expected one file for $pattern, found [llength $found]"
                exit 1
            }
            copy_into [lindex $found 0] $kit/lib
        }
    }
}

# The SRAM views ship with one characterized corner only. A timer keeps one
# library of a name, so the fast corner gets a renamed copy of the view.
foreach macro $macros {
    set view [copy_into $platform/lib/NLDM/$macro.lib $kit/lib]
    set channel [open $view r]
    set text [read $channel]
    close $channel
    regsub "library\\s*\\(\\s*$macro\\s*\\)" $text "library(${macro}_fast)" text
    set channel [open $kit/lib/${macro}_fast.lib w]
    puts -nonewline $channel $text
    close $channel
}

# fakeram7_128x64 ships an empty stub only, so its level brings its own model.
copy_into $platform/verilog/fakeram_256x64.v $kit/verilog

# ----------------------------------------------------------------------------
# GDS, layer map, extraction
# ----------------------------------------------------------------------------

foreach flavour $flavours {
    copy_into $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds $kit/gds
}
copy_into $platform/KLayout/asap7.lyp $kit/klayout
copy_into $platform/rcx_patterns.rules $kit/rcx
copy_into $platform/setRC.tcl $kit/rcx
copy_into $platform/drc/asap7.lydrc $kit/klayout
copy_into $platform/openRoad/make_tracks.tcl $kit/openroad

# The technology file names its LEF relative to the platform, so point it at
# the kit's own copy.
set channel [open $platform/KLayout/asap7.lyt r]
set text [read $channel]
close $channel
set tech_lef [file normalize $kit_dir/lef/asap7_tech_1x_201209.lef]
regsub {<lef-files>[^<]*</lef-files>} $text "<lef-files>$tech_lef</lef-files>" text
set channel [open $kit/klayout/asap7.lyt w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Withdrawal check
# ----------------------------------------------------------------------------

set channel [open $kit/withdrawn.txt w]
foreach shape $withdrawn {
    puts $channel $shape
}
close $channel

foreach shape $withdrawn {
    set leaked [glob -nocomplain -directory $kit -types f */*$shape* *$shape*]
    if {[llength $leaked]} {
        puts stderr "derive_kit: withdrawn macro $shape leaked into the kit: $leaked"
        exit 1
    }
}

set count [llength [glob -directory $kit -types f */*]]
puts "derive_kit: $count files in $kit, withdrawn: [join $withdrawn {, }]"
