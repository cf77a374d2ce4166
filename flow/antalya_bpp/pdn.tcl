read_db $::env(TOP_BUILD)/floorplan/2_2_scan_swap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# rails on M1 and M2, M5 straps down to the rails between the macros, and the top's own mesh of M6
# and M7 over everything; the supply pins are the M7 straps
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default via arrays between M6 and M7 stand 34 nm apart, against the 45 nm that the deck wants
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# partitions, whose M5 straps are their supply pins
define_pdn_grid -name partition -macro -cells bpp_port -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M6}

# memories, whose M4 rails are crossed by M5 straps of their own
define_pdn_grid -name memory -macro -cells {fakeram7_64x256 fakeram7_128x64} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

write_db $::env(TOP_BUILD)/floorplan/2_floorplan.odb
