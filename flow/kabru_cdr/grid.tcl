connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 feed the top's rows. M6 runs east to
# west over everything, M7, M8 and M9 carry the current down from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 2.0
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 3.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 1.5
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cuts of V6 to V8 are set apart explicitly, because the generated arrays
# stand closer than the deck's 45 nm (V6, V7) and 57 nm (V8) spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The core grid's M6 straps cross each partition's M5 supply straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $lane_design
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMS
# Turned R90, the SRAMs' M4 rails run north to south under the M6 straps,
# which reach them by stacked V4 and V5. The halo keeps the core grid's M5
# straps off the SRAMs' pins, which are reached from M5 alone.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $ram_master \
  -halo [list $ram_halo $ram_halo $ram_halo $ram_halo]
add_pdn_connect -grid srams -layers {M4 M6}
pdngen
