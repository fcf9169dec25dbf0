# Setup repair on the placed design
# The place stage only repairs slew and fanout, and the buffers it leaves on long nets of the
# gather cost up to 50 ps each on its worst paths, so setup is repaired here with ideal clocks.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

# Supplies of the cells that placement and repair added
global_connect
