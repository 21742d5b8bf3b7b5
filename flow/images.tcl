# Pictures of a placed or routed DEF: the layout, cell density and estimated congestion

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set images $::env(IMAGES)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
set layout [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "placed.png"}]
set plain [list \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false}]
set bare [concat $plain [list -display_option {{Nets/*} false}]]

save_image -width $width {*}$plain $images/$layout
save_image -width $width {*}$bare -display_option {{Heat Maps/Placement Density} true} $images/density.png
save_image -width $width {*}$bare -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $images/congestion.png
