source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/stage.tcl

set folder $::env(SCAN_ENABLE_CASES)
file mkdir $folder
read_physical_libraries
read_def $::env(SCAN_ENABLE_DEF)
set block [ord::get_db_block]

set flops {}
set gates {}
set spares {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst findITerm SCE]
  } elseif {[string match *lgcp* [[$inst getMaster] getName]]} {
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

# a register renamed into the spare groups, with its scan enable on a spare's tie
set register [lindex $flops 0]
set register_net [$register getNet]
set register_name [[$register getInst] getName]
[$register getInst] rename spare_tied_register
$register disconnect
$register connect [[lindex $spares 0] getNet]
write_def $folder/tied.def
$register disconnect
$register connect $register_net
[$register getInst] rename $register_name

# a spare flip-flop whose scan enable has lost its tie
set spare [lindex $spares 0]
set spare_net [$spare getNet]
$spare disconnect
write_def $folder/spare_open.def
$spare connect $spare_net

# no buffer tree: every scan enable and test enable on the port's net, unrouted
foreach iterm [concat $flops $gates] {
  $iterm disconnect
  $iterm connect $port_net
}
set wire [$port_net getWire]
if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
write_def $folder/no_tree.def
