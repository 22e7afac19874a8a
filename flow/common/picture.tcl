# Layout picture of a DEF, for the README and the run records

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
set extra_lefs [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "cells"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lef/fakeram7_2048x39.lef] $extra_lefs] {
  read_lef $lef
}
read_def $def_file

# The straps and the signal wires cover the whole die, so they are hidden:
# the cells view shows macros, cells and pins, the clock view the clock
# wires over the macros and the clock tree's cells.
set options [list \
  [list "Nets/Power" false] \
  [list "Nets/Ground" false] \
  [list "Instances/Physical/Fill cell" false]]
if {$view eq "clock"} {
  lappend options [list "Nets/Signal" false]
} else {
  lappend options [list "Shape Types/Routing/*" false]
}

set display {}
foreach option $options {
  lappend display -display_option $option
}

set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 500}] {*}$display $image_file
