# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, tied straight to an M7, M8 and M9 mesh; M9 carries the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# The stacked vias from the rails to M7 are spaced to the deck's V6 rule, which the default arrays broke 48,853 times
# in run 013's layout (V6.S.1-2-3)
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# The default via array between M8 and M9 breaks the layout check, so cuts are spaced wider
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions join the mesh from their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mesquite_port -halo {0 0 0 0}
# Vias from M6 to M7 are spaced to the deck's V6 rule
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Memories get M5 and M6 straps over their M4 supply pins. At a pitch of 5.4 um one M5 strap crossed the 8.36 um register
# files' pins, which then dropped 2.6% (IR check of run 009); at 2.7 um three do.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
