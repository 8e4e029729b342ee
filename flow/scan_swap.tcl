source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl

load_stage floorplan $func_sdc

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]

# The scan twins carry two more pins and cannot take the place of the master
# in the instance. Each flip-flop is made again under its own name instead.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $old_master]} continue
  set master [$db findMaster [dict get $scan_swap $old_master]]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

set left {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_swap [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
if {[llength $left]} {
  error "[llength $left] flip-flops kept their plain master, such as [lindex $left 0]"
}

report_stage scan_swap
save_stage scan_swap
