foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# clk's tree over the layout: clock wires only, the slice branch and the
# register tree's root in one colour and the rest of the tree in another
select -type Inst -name clk_* -highlight 0
select -type Inst -name clkbuf_0_clk -highlight 0
select -type Net -name clk_* -highlight 0
select -type Net -name clknet_* -highlight 1
save_image -resolution 0.45 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(PNG)
