# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid over the hub, the spine and the strips, M1 rails to M9 pins.
# With M5 at 5.4 um, M8 at 10.8 and M9 at 21.6 the top dropped 1.79% on VDD at
# sign-off, twice its share. The pitches are halved and the memories' halo narrowed,
# which brought an analysis on the same layout to 0.57% (VDD) and 0.71% (VSS).
# Each M7 strap is one minimum-width wire on the middle track of a group of four, VSS
# and VDD in neighbouring groups. pdngen keeps the wide-metal spacing (0.072 um) from the
# blockages on the reserved first tracks, and only the middle track is that far from
# both. The offset counts from the core edge at x = 1.08 um. M9 has a VDD strap every
# 5.4 um, so that one crosses each bank column of every slice (6.08 um wide at the
# slice's west and east edges). At 10.8 um the slices are fed on M8 only where M9
# crosses, and up to 9 um of M8 lay between a bank column and its nearest VDD crossing
# (1.68% in S2 against the slice's 1.2%).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.224 -pitch 2.56 -offset 0.088
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.6 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# The slices bring their own grid up to M8 straps, which are their pins. The top's
# M9 straps cross them, and the top's M5 to M8 straps stop at the slice edge. The
# blockages over the slices are needed because pdngen otherwise runs M7 straps across S1
# to the M6 straps between S0 and S1, on tracks that S0's buses need. They are removed
# again once the grid is built (pdn_release.tcl).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stlf_slice"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name {M5 M6 M7 M8} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
# The east and north halos reach the core edge past S0, S1 and S3, so that pdngen does
# not try to fill the strips of under a micron left there, which hold no rows. S1's
# north edge faces the channel below S0 instead, whose first rail lies 1.19 um above
# it. With the 1.2 um halo that rail got no M5 strap and was fed only from the
# channel's ends (1.11% on VSS), so S1 keeps 0.5 um there.
define_pdn_grid -name slice_channel -macro -instances u_slice1 -voltage_domains CORE \
  -halo {0.5 0.5 1.2 0.5} -obstructions {M5 M6 M7 M8}
add_pdn_connect -grid slice_channel -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name slice -macro -instances {u_slice0 u_slice2 u_slice3} -voltage_domains CORE \
  -halo {0.5 0.5 1.2 1.2} -obstructions {M5 M6 M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch {0.114 0.114}

# descriptor macros, M4 supply pins under the M5 straps
define_pdn_grid -name descriptor -macro -cells fakeram7_128x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid descriptor -layers {M4 M5}
