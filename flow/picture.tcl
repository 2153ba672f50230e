source [file dirname [info script]]/platform.tcl

read_physical
read_def $::env(FLOW_DEF)

# cells and macros over the signal layers, with the supply straps left out so that the floorplan shows
set options {}
foreach layer {M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options [list Layers/$layer false]
}
lappend options {Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 1600 {*}$arguments $::env(FLOW_IMAGE)
