# The floorplan stage repairs setup before any list of cells kept out is
# set, and so placed INVxp33 and the other xp cells that synthesis had kept
# out. The list is set before it.
set_dont_use $::env(DONT_USE_CELLS)
