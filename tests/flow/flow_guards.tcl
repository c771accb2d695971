# ============================================================================
# flow_guards.tcl          The stage guards refuse bad layouts
# ============================================================================

source flow/stage.tcl
source flow/kit_lef.tcl
read_def $build_dir/6_place.def
source flow/kit.tcl

proc expect_failure {name script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "ok    $name refused: $message"
    } else {
        puts "FAIL  $name accepted"
        exit 1
    }
}

read_constraints tests/flow/clocks_only.sdc
expect_failure "unconstrained endpoint" {
    check_constrained
}

expect_failure "constraint that matches nothing" {
    read_constraints tests/flow/unmatched.sdc
}

set inst [lindex [[ord::get_db_block] getInsts] 100]
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
    }
}
expect_failure "supply pin on no net" {
    check_supplies
}
puts "flow guards: every bad input refused"
