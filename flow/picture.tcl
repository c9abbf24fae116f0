foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach view [glob -nocomplain $::env(FLOW_PART_VIEWS)/*.lef] { read_lef $view }
read_def $::env(PICTURE_DEF)

# cells and macros without the supply grid, taps and end caps
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Endcap false} \
  -display_option {Instances/Physical/Welltap false} \
  $::env(PICTURE_PNG)

# a closer look where cells are too small to show in the whole die
if {[info exists ::env(PICTURE_ZOOM)] && $::env(PICTURE_ZOOM) ne ""} {
  save_image -width 1600 -area $::env(PICTURE_ZOOM) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Endcap false} \
    -display_option {Instances/Physical/Welltap false} \
    [file rootname $::env(PICTURE_PNG)].zoom.png
}
