# Taps, endcaps and the power grid of the slice

# Taps
# Rows stop 1 um short of every macro, and the tap cell also closes each row.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 -halo_width_x 1.0 -halo_width_y 1.0

# Supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
# M1 and M2 rails on the rows, M5 straps across the rows and over the
# macros, and M6 straps along the slice, which are its supply pins.
# The M5 straps stand closer than the M6 straps. At 5.4 um each history
# macro's M4 supply bars crossed only one M5 strap, and the row-end cells
# beside the macros hung on up to 4 um of M1/M2 rail: the drop to them was
# over the slice's share of the static drop.
set strap_pitch 5.4
set m5_pitch 3.6
set strap_offset 0.513
set strap_width 0.288
set strap_spacing 0.096
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The macros' supply pins are M4 bars across their width, which the M5
# straps of the core grid cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every shape of both supplies, the macros' pins among them, must join the grid
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning
