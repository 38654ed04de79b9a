foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the clock wires over the layout
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(PNG)
