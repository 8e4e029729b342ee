source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl

load_stage pdn $func_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ties, one a load
repair_tie_fanout -separation $tie_separation $tie_high
repair_tie_fanout -separation $tie_separation $tie_low

# Each bank's pipeline belongs in the channel at its macro's pin edge,
# which it shares with the facing bank. Left free, the placer once put a
# bank's logic into the gap behind its macro, across the SRAM from its pins.
set halo [expr {round($macro_halo * $dbu)}]
set bank_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^g_bank\[(\d+)\]\.} [unit_name [$inst getName]] -> bank]} continue
  lappend bank_macros [list $bank $inst]
}
set corridors {}
foreach lower $bank_macros {
  lassign $lower lower_bank lower_inst
  if {[$lower_inst getOrient] ne "MX"} continue
  set box [$lower_inst getBBox]
  set partner {}
  foreach upper $bank_macros {
    lassign $upper upper_bank upper_inst
    set other [$upper_inst getBBox]
    if {[$upper_inst getOrient] ne "R0" || [$other xMin] != [$box xMin] || [$other yMin] <= [$box yMax]} continue
    if {$partner eq "" || [$other yMin] < [[[lindex $partner 1] getBBox] yMin]} { set partner $upper }
  }
  if {$partner eq ""} { error "bank macro [$lower_inst getName] faces no other" }
  set top [[[lindex $partner 1] getBBox] yMin]
  dict set corridors [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {$top - $halo}]] \
    [list $lower_bank [lindex $partner 0]]
}
# Bank cells that a placement left outside their channel are moved to its
# nearest edge, after the first placement so that the chains follow, and
# after the timing-driven one, which pulled one bank back behind its macro.
proc hold_banks_to_channels {} {
  global corridors block
  set bank_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^g_bank\[(\d+)\]\.u_bank[./]} [unit_name [$inst getName]] -> bank]
        && ![[$inst getMaster] isBlock]} {
      dict lappend bank_cells $bank $inst
    }
  }
  dict for {corridor members} $corridors {
    lassign $corridor x_low y_low x_high y_high
    set moved 0
    set count 0
    foreach bank $members {
      foreach inst [dict get $bank_cells $bank] {
        incr count
        set box [$inst getBBox]
        set x [expr {min(max([$box xMin], $x_low), $x_high - [$box getDX])}]
        set y [expr {min(max([$box yMin], $y_low), $y_high - [$box getDY])}]
        if {$x != [$box xMin] || $y != [$box yMin]} {
          $inst setLocation $x $y
          incr moved
        }
      }
    }
    puts "place: banks [join $members { and }], $moved of $count cells moved into their channel"
  }
}

# first placement, for the chain order
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -density $place_density {*}$routability

hold_banks_to_channels
estimate_parasitics -placement

# scan chains by location
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc feeds_macro {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

set scan_masters [dict values $scan_swap]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set middle [lindex $strip [expr {[llength $strip] / 2}] 0]

  # up the west half and down the east half, snaking across bands
  set order {}
  foreach half {up down} {
    set members {}
    foreach flop $strip {
      lassign $flop x y inst
      if {($half eq "up") == ($x < $middle)} {
        set band [expr {int($y / $scan_band)}]
        if {$half eq "down"} { set band [expr {-$band}] }
        set sweep [expr {($band % 2) ? -$x : $x}]
        lappend members [list $band $sweep $inst]
      }
    }
    lappend order {*}[lmap member [lsort -integer -index 0 [lsort -real -index 1 $members]] { lindex $member 2 }]
  }

  # no chain ends on a register that drives a macro
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![feeds_macro [[[lindex $order $last] findITerm Q] getNet]]} break
  }
  if {$last < 0} { error "chain $chain has no register that may end it" }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [[$block findBTerm $scan_in\[$chain\]] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_q]
      $q connect $previous
    }
  }

  # The tie cell that held the port low gives way to a gate from the last register. The
  # gate holds the port at 0 while scan_en is low, as the RTL does, since the last register
  # of a chain has no reset and would show an unknown value after reset.
  set out_net [[$block findBTerm $scan_out\[$chain\]] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm $scan_enable] getNet]
  [$gate findITerm X] connect $gated
  set location [lmap value [centre [lindex $order end]] { expr {round($value * $dbu)} }]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED

  # the port gets a buffer of its own, which the sign-off rules ask of every switching port
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] registers, ends at [[lindex $order end] getName]"
}
# timing repair would take the port buffers out again, since the gates can drive the ports
set_dont_touch [get_cells scan_out_buffer_*]
global_connect

# Timing-driven placement would buffer the enable in long strings, so it is
# held until its own tree is built.
set_dont_touch [get_nets $scan_enable]

# placement with the chains
global_placement -density $place_density -timing_driven {*}$routability -incremental
hold_banks_to_channels
estimate_parasitics -placement
save_stage global_place

# scan enable tree
proc split_sinks {sinks parts} {
  if {$parts <= 1} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -real -index [expr {$wide ? 0 : 1}] $sinks]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sinks] * $first / $parts}]
  concat [split_sinks [lrange $sinks 0 [expr {$cut - 1}]] $first] \
    [split_sinks [lrange $sinks $cut end] [expr {$parts - $first}]]
}

# Buffers are added from the registers up, one for every group of nearby
# pins, so that each level of the tree is as wide as the fanout allows.
unset_dont_touch [get_nets $scan_enable]
set enable_net [[$block findBTerm $scan_enable] getNet]
set level {}
foreach iterm [$enable_net getITerms] {
  lappend level [list {*}[centre [$iterm getInst]] $iterm]
}
set enable_pins [llength $level]
set enable_nets {}
while {[llength $level] > $scan_enable_fanout} {
  set groups [split_sinks $level [expr {int(ceil([llength $level] / double($scan_enable_fanout)))}]]
  set level {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set name scan_enable_[llength $enable_nets]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend enable_nets ${name}_net
    lappend level [list $x $y [$buffer findITerm A]]
  }
}
foreach sink $level {
  [lindex $sink 2] connect $enable_net
}
puts "scan enable: [llength $enable_nets] buffers for $enable_pins pins"
global_connect

# port buffers
# A port driven by a register that also feeds a scan input, such as
# cand_valid, would otherwise meet logic with no buffer between.
buffer_ports -inputs -outputs
global_connect

# Repair leaves nets of ports under case analysis alone, so the enable is
# freed for this step and its tree is sized with the rest.
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
set_case_analysis 0 [get_ports $scan_enable]
global_connect

# spare cells, before legalization
source $flow_dir/spares.tcl

detailed_placement
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net
estimate_parasitics -placement

report_stage place
save_stage place
write_verilog $build_dir/place.v
