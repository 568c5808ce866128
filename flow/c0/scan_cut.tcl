# A level's DEF with the scan input of one flop left open, for the chain
# check's self-test

foreach lef $::env(CUT_LEFS) {
  read_lef $lef
}
read_def $::env(CUT_DEF)
source [file dirname [info script]]/scan_leaves.tcl

set chain [scan_leaves::trace [[ord::get_db_block] findBTerm $::env(CUT_CHAIN)]]
set elements [dict get $chain elements]
set flop [lindex $elements $::env(CUT_POSITION) 1]
[$flop findITerm SI] disconnect
puts "scan input of [$flop getName] left open: flop $::env(CUT_POSITION) of [llength $elements]\
  on the chain from $::env(CUT_CHAIN)"
write_def $::env(CUT_OUT)
