# Cluster power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and M5/M6 straps as in the tile feed the top's own cells. M7 straps run over the whole core and
# land on the tiles' M6 pins. M8 and M9 carry power only, and the M9 straps are the block's supply pins
# under the bumps.
# The rails are doubled on M2, because V1 cuts stacked from bare M1 rails break the deck's corner spacing
# (V1.S.3) next to signal vias.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# M8 and M9 straps are 2 um wide, the deck's widest. At 1.6 um the static drop on VSS was 2.07% (run E2),
# most of it in spreading from the bumps across these two layers.
add_pdn_stripe -grid cluster -layer M8 -width 2.0 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid cluster -layer M9 -width 2.0 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart, below the deck's 45 nm spacing.
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
# The default V8 array breaks the GDS stream's via rules.
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tiles' signal pins are M6 stubs along one side edge (east, or west when mirrored). Without a halo the
# top's M5 and M6 straps ended against that edge between the pins, and detailed routing stopped at 130
# spacing and short violations there (run R1). The halo keeps the top's straps 2 um off both side edges,
# the same keep-out that the rows have, so the pins are reached over free M5 and M6 tracks. M7 is not cut:
# the tiles obstruct M1 to M6 only.
define_pdn_grid -name tiles -macro -cells gup_tile -voltage_domains CORE -orient {R0 MY} -halo {2.0 0 2.0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Banks
# Their supply pins are M4 rails across the full width, so M5 straps cross them every 2.7 um.
define_pdn_grid -name banks -macro -cells fakeram7_2048x39 -voltage_domains CORE -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
