# Layout picture from a DEF, for the documents; run offscreen
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(IN)

# Macros, pins and the cells' density, without the supply straps and the routing layers
save_image -width $picture_width \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/met4 false} -display_option {Layers/met5 false} \
  -display_option {Layers/met1 false} -display_option {Layers/li1 false} \
  $::env(OUT)
