# ------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed or routed DEF
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x21} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)
# supply wires hide the cells
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
if {[info exists ::env(RESOLUTION)]} {
  lappend options -resolution $::env(RESOLUTION)
}
save_image {*}$options $::env(IMAGE)
