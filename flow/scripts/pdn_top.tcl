# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails in the columns and channels, M7 straps over the partitions, and M8 and M9 up to
# the bump array. The via pitches keep the cuts apart, as the M6-M7 and M8-M9 defaults
# break the spacing rules.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The drop analysis draws each partition's current from the middle of every one of its
# M6 supply pins. M7 runs at a pitch of 5.5 um, with a VDD strap over the middle of every
# partition (x = 59.0, 114.0 and 169.0 um) and the VSS strap beside it, so that current
# leaves M7 right there instead of running along the thin M6 pins.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.5 -offset 3.338

# M8 and M9 are as thin as M7 (0.4 ohm a square), so they get the widest straps that the
# rules allow, 2.0 um, at 10.8 um.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# The straps up to M6 stop 1 um short of the partitions, as the rows do. Straps that end
# at a partition's edge leave the router no room for the M5 wires into its pins there.
define_pdn_grid -name partitions -voltage_domains CORE -macro -orient {R0 MX} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
