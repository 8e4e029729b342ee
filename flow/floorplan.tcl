source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl

read_physical_libraries
read_timing_libraries
read_verilog $netlist
link_design $design
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# core size from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [microns [$found getWidth]]
    set row_height [microns [$found getHeight]]
  }
}
# The outline was sized for the utilization target on the first synthesis and
# is frozen since; a later netlist only changes the utilization it reports.
lassign $core_size core_width core_height
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro columns
set bank_width [microns [[[ord::get_db] findMaster $bank_master] getWidth]]
set bank_height [microns [[[ord::get_db] findMaster $bank_master] getHeight]]
set ring_width [microns [[[ord::get_db] findMaster $ring_master] getWidth]]
set ring_height [microns [[[ord::get_db] findMaster $ring_master] getHeight]]
set ring_column [expr {$ring_width + 2 * $macro_halo}]
set bank_column [expr {$bank_width + 2 * $macro_halo}]
set strips [expr {$core_width - $ring_column - $vote_channel - 2 * $bank_column - $peak_channel}]
if {$strips < 2 * $min_strip} {
  error [format "core of %.1f um leaves %.1f um for the west and east strips, %.1f needed" \
    $core_width $strips [expr {2 * $min_strip}]]
}
foreach {pairs height channel} [list $ring_pairs $ring_height $ring_channel $bank_pairs $bank_height $bank_channel] {
  set need [expr {$pairs * (2 * $height + $channel + 2 * $macro_halo)}]
  if {$need > $core_height} {
    error [format "core of %.1f um height holds no %d pairs of %.1f um macros (%.1f um)" \
      $core_height $pairs $height $need]
  }
}
set west_strip [expr {$site_width * round($strips * $west_share / $site_width)}]

set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

# tracks on the cell grid
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# macros in facing pairs, lower one mirrored
proc snap {value step} { expr {$step * round($value / $step)} }
proc place_column {insts x height channel pairs {edge -1}} {
  global core_y core_height row_height
  set pair_height [expr {2 * $height + $channel}]
  set gap [expr {($core_height - $pairs * $pair_height) / ($pairs + 1)}]
  set corridors {}
  for {set pair 0} {$pair < $pairs} {incr pair} {
    lassign [lrange $insts [expr {2 * $pair}] [expr {2 * $pair + 1}]] lower upper
    set y [expr {$gap * ($pair + 1) + $pair * $pair_height}]
    # pairs held to the core's edges leave the whole remainder as one gap in the middle
    if {$edge >= 0} {
      set y [expr {$edge + $pair * ($core_height - 2 * $edge - $pair_height) / ($pairs - 1)}]
    }
    set y_lower [expr {$core_y + [snap $y $row_height]}]
    set y_upper [expr {$core_y + [snap [expr {$y + $height + $channel}] $row_height]}]
    place_macro -macro_name [$lower getName] -location [list $x $y_lower] -orientation MX
    place_macro -macro_name [$upper getName] -location [list $x $y_upper] -orientation R0
    lappend corridors [list [$lower getBBox] [$upper getBBox]]
  }
  return $corridors
}

# banks by their g_bank index, the hit buffer's macros by name
set banks {}
set rings {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^g_bank\[(\d+)\]\.} [unit_name [$inst getName]] -> index]} {
    if {$master ne $bank_master} { error "bank macro [$inst getName] is a $master" }
    lappend banks [list $index $inst]
  } else {
    if {$master ne $ring_master} { error "macro [$inst getName] is a $master and in no bank" }
    lappend rings [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
set rings [lmap entry [lsort -dictionary -index 0 $rings] { lindex $entry 1 }]
if {[llength $banks] != 4 * $bank_pairs || [llength $rings] != 2 * $ring_pairs} {
  error "found [llength $banks] bank and [llength $rings] ring macros"
}

set ring_x [expr {$core_x + $west_strip + $macro_halo}]
set bank1_x [expr {$ring_x + $ring_width + $macro_halo + $vote_channel + $macro_halo}]
set bank2_x [expr {$bank1_x + $bank_width + $macro_halo + $peak_channel + $macro_halo}]
set ring_x [snap $ring_x $site_width]
set bank1_x [snap $bank1_x $site_width]
set bank2_x [snap $bank2_x $site_width]
set half [expr {[llength $banks] / 2}]
set corridors [concat \
  [place_column $rings $ring_x $ring_height $ring_channel $ring_pairs $ring_edge_gap] \
  [place_column [lrange $banks 0 [expr {$half - 1}]] $bank1_x $bank_height $bank_channel $bank_pairs] \
  [place_column [lrange $banks $half end] $bank2_x $bank_height $bank_channel $bank_pairs]]
foreach inst [concat $rings $banks] {
  $inst setPlacementStatus FIRM
}

# halos as hard blockages
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $rings $banks] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel mouths as soft blockages
set depth [expr {round($mouth_depth * $dbu)}]
foreach corridor $corridors {
  lassign $corridor lower upper
  set bottom [expr {[$lower yMax] + $halo}]
  set top [expr {[$upper yMin] - $halo}]
  foreach left [list [expr {[$lower xMin] - $halo}] [expr {[$lower xMax] + $halo - $depth}]] {
    set blockage [odb::dbBlockage_create $block $left $bottom [expr {$left + $depth}] $top]
    $blockage setSoft
  }
}

# pins
set_routing_layers -signal $min_routing_layer-$max_routing_layer
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] \
  -force_to_die_boundary

# Scan ports sit in pairs below the stretch of die that their chain covers.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_x + ($chain + 0.5) * $core_width / $scan_chains}]
  place_pin -pin_name $scan_in\[$chain\] -layer $pin_layer_vertical \
    -location [list [expr {$x - $scan_pin_gap / 2}] 0] -force_to_die_boundary
  place_pin -pin_name $scan_out\[$chain\] -layer $pin_layer_vertical \
    -location [list [expr {$x + $scan_pin_gap / 2}] 0] -force_to_die_boundary
}
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:*
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing -corner_avoidance $corner_keepout

report_stage floorplan
save_stage floorplan
