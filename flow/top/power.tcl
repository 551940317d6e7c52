# Power grid: rails and straps in the spine and bands, an M7 to M9 mesh over the whole die

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# The M8 and M9 mesh repeats every 5 um, VDD centred on 2.5 um and VSS on
# 5 um, so that each bump of the 50 um grid has straps of its own rail under
# its pad. M7 repeats every 5 um too: each slice takes its 255 mW through the
# M6 to M7 crossings over it, and at 10 um the drop on VSS inside the slices
# was 2.35%, over the top's 2.0% share. No top signal runs on M7 over the
# slices; the spine's signals still route clean with these straps. The
# offsets of the straps count to their centre lines from the core's corner.
set core_south [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set mesh_pitch 5.0
set mesh_width 1.5
set m7_pitch 5.0
set m7_width 0.544

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}

# Rails and straps of the standard cells
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh over spine and slices
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$mesh_pitch / 2 - $core_south}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$mesh_pitch / 2}]

# Vias
# Above M6 the default via arrays break the cut spacing of the kit's rules,
# so the cuts of V6 and V8 are spread by -cut_pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 straps are their supply pins and join the M7 straps above.
# The spine's straps stop at least 1 um short of the slices, so that the
# wires into the slices' pins on M4 and M6 find no strap ends beside them.
define_pdn_grid -name slices -macro -cells {lme_slice} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# The kit's LEF gives M8 and M9 no resistance, which stops the drop analysis
# of later stages. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source flow/top/bumps.tcl
