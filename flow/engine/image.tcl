foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(TILE_LEF) $::env(PLL_LEF)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the supply mesh would hide the cells, so it is left out of the picture
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
