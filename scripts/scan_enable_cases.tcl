source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/stage.tcl

set folder $::env(SCAN_ENABLE_CASES)
file mkdir $folder
read_physical_libraries
read_def $::env(SCAN_ENABLE_DEF)
set block [ord::get_db_block]

set flops {}
set gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [string match spare_* [$inst getName]]} continue
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend gates [$inst findITerm SCE]
  } else {
    lappend flops [$inst findITerm SCE]
  }
}
set port_net [[$block findBTerm scan_en] getNet]

# two scan enables and one test enable left unconnected
set cut [concat [lrange $flops 0 1] [lrange $gates 0 0]]
set nets [lmap iterm $cut { $iterm getNet }]
foreach iterm $cut {
  $iterm disconnect
}
write_def $folder/cut.def
foreach iterm $cut net $nets {
  $iterm connect $net
}

# no buffer tree: every scan enable and test enable on the port's net, unrouted
foreach iterm [concat $flops $gates] {
  $iterm disconnect
  $iterm connect $port_net
}
set wire [$port_net getWire]
if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
write_def $folder/no_tree.def
