# Picture of a placed level from its DEF: cells, macros and pins, with
# the supply straps and rails left out
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend hidden -display_option [list Layers/[$layer getName] false]
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE_PNG)
