# setup repair after detailed placement
# Repair sees the functional mode as sign-off reads it, with scan_en held at
# 0, and the hold is lifted again so that later stages also see the shift
# paths.
# The stage that runs this hook sets no cells apart, so the list of cells
# kept out is set again; without it repair placed INVxp33 and other xp cells.
set_dont_use $::env(DONT_USE_CELLS)

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_case_analysis [get_ports scan_en]

detailed_placement
optimize_mirroring
estimate_parasitics -placement
