# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps are the partition's supply pins, which the top joins from M7. Most of the drop
# is in the via stacks from the M2 rails up to M5, so the M5 straps stand four times as dense as
# the platform's. An estimate at the slow corner read 6% in the lanes with the platform's grid
# and 1.0% with this one, against the 1.2% allowed. Each stack lands a bar across the M3 tracks
# as long as the strap is wide, and 0.408 um straps left shorts on M3 that detailed routing could
# not clear.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks
# Their supply pins are M4 rails across the whole macro, which the M5 straps of the core grid
# cross twelve times per bank.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}
