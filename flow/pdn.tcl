# ============================================================================
# pdn.tcl                  Power grid from M1 rails to the M8/M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# The upper straps carry the SRAM current sideways to the bumps. M9 has
# 0.4 ohm a square, so a 1.6 um strap takes 0.25 ohm/um: at a 20 um pitch
# the first routed pass dropped 3.2% (VDD) and 4.5% (VSS) under the south
# macro row, so M8 and M9 repeat every 8 um and M7 every 10.8 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M9 break the cut spacing rules of the
# deck, so these connections get explicit cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the M5 straps cross their M4 supply bars
define_pdn_grid -name sram -macro -cells [list $sram_macro] -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The platform gives M8 and M9 no resistance, which stops drop analysis;
# these values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
