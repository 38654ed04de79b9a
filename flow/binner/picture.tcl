foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros, without the supply mesh and the slices' straps
# Cells are drawn only where they span a pixel or so, hence the fine
# resolution, 0.27 um a pixel unless RESOLUTION says otherwise.
set resolution 0.27
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(PNG)
