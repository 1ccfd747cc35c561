# Picture of the routed layout, from its DEF, without the power grid

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def build/final/mouflon_trk.def

save_image -resolution 3.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} build/final/layout.png
