# Picture of a finished level from its DEF: cells, macros, pins and signal
# wires, with the supply nets and the fill cells left out
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set hidden {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE_PNG)
