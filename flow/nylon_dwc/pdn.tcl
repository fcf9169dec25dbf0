# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# M1 to M6 feed the top's own cells as in the partition, and stop at the partitions, whose
# obstructions cover M1 to M6. M7 runs over the whole core and lands on the partitions' M6 pins.
# Its pairs take 1.2 um in every 10.8 um, which leaves about 150 of every 169 M7 tracks to the
# north partitions' links. M8 and M9 are power only. Their straps are 1.9 um wide (the deck allows
# 2.0) at 6.0 um pairs, 63% of each layer, and every 16 um bump pad covers two or three straps of
# each net on M9. At 1.6 um in 8.1 um pairs (40%), the top's second routed layout dropped 1.28%
# (VDD) and 1.20% (VSS) at the workload's power, against 1.2%; the same layout with the two
# layers' resistance scaled to 63% dropped 1.16% and 1.12%. With M8, M9 and their vias at nearly
# no resistance it dropped 0.88%, and with M1, M2, M5 and the vias below M5 so, still 1.18%: M8
# and M9, between bumps 50 um apart, hold the largest share that no signal route depends on.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays break the GDS wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Their supply pins are the M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dwc_part -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# Stores and skew buffer
# Their supply pins are M4 rails across the macro, which the M5 straps cross.
define_pdn_grid -name stores -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid stores -layers {M4 M5}

# The register files draw 6.5 mW each on 8.4 by 33.6 um at the workload (sign-off power of the
# routed top), 40% of the top's own power, and with only the top's M5 and M6 straps at 5.4 um and
# one M7 pair over them the routed top dropped 2.6% there. So each gets its own straps: M5 pairs
# at 1.08 um across its rails, M6 and M7 pairs at 2.16 um up to the top's M8. The stores draw
# half that power over five times the area and keep the top's straps, which leaves their M5 to M7
# tracks to the column's signals.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 0.54
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid register_files -layers {M7 M8}
