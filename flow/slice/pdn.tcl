# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps come in pairs 0.256 um apart on a pitch of 21 times 0.256 um. The first
# centre, 0.6 um into the core, lies on the M7 track midway between two reserved ones,
# and so do all others. The M8 straps and the stacks up to them are built after the
# grid, because the generated via arrays would cover the reserved M6 and M7 tracks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.136 -pitch 5.376 -offset 0.600
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# banks: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M4 M5}
