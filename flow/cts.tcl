source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl
source $flow_dir/backend.tcl

load_stage place $func_sdc
set_thread_count $threads
kit_via_resistance
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc plain {name} { string map {\\ {}} $name }
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets are named apart from their drivers: a SPEF node such as NAME:3 is read
# as a pin of instance NAME where both share a name, and the wire is lost.
proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] clock_$name]
  set net [odb::dbNet_create $::block clk_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} { [$inst findITerm X] getNet }

# The kit's fanout limit holds on clock nets too.
set max_fanout 8

# Splits items sorted by y into runs of at most max_fanout, as even as they come.
proc runs {items} {
  set items [lsort -real -index 1 $items]
  set count [expr {int(ceil([llength $items] / double($::max_fanout)))}]
  set found {}
  for {set run 0} {$run < $count} {incr run} {
    set first [expr {round($run * [llength $items] / double($count))}]
    set last [expr {round(($run + 1) * [llength $items] / double($count)) - 1}]
    lappend found [lrange $items $first $last]
  }
  return $found
}

# clock sinks
set clock_pin [$block findBTerm $clock_port]
set clock_net [$clock_pin getNet]
set registers {}
set gates {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match *lgcp* [$master getName]]} {
    lappend gates [list {*}[iterm_xy $iterm] $iterm]
  } elseif {[$master isSequential]} {
    lappend registers [list {*}[iterm_xy $iterm] $iterm]
  } else {
    error "clock net $clock_port drives [$inst getName] ([$master getName]), which is neither a register, a clock gate nor a macro"
  }
}
puts "clock sinks: [llength $registers] registers, [llength $gates] clock gates, [llength $macro_pins] macro pins"

# The macros are clocked from a branch of their own once the leaves stand.
foreach iterm $macro_pins {
  $iterm disconnect
}

# channels between the macro columns
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend columns [$box xMin] $inst
}
set edges {}
foreach x [lsort -integer [dict keys $columns]] {
  set insts [dict get $columns $x]
  lappend edges [list [microns $x] [microns [[[lindex $insts 0] getBBox] xMax]]]
}
if {[llength $edges] != 3} {
  error "expected the hit buffer column and two bank columns, found [llength $edges] macro columns"
}
set channels {}
foreach {left right} [list [lindex $edges 0] [lindex $edges 1] [lindex $edges 1] [lindex $edges 2]] {
  lappend channels [expr {$site_width * round(([lindex $left 1] + [lindex $right 0]) / 2.0 / $site_width)}]
}
lassign $channels vote_x peak_x
set lowest [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [microns [[$inst getBBox] yMin]] : 1e9}
}]]
set core [$block getCoreArea]
set trunk_y [expr {$row_height * floor((([microns [$core yMin]] + $lowest - $macro_halo) / 2.0) / $row_height)}]
puts [format "trunk: vote channel at x %.1f, peak channel at x %.1f, south run at y %.1f um" $vote_x $peak_x $trunk_y]

# trunk from the south-centre pin
set trunk_buffer sg13g2_buf_16
set pin_box [$clock_pin getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_root]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net
set south [odb::dbNet_create $block clk_south]
$south setSigType CLOCK
[$root findITerm X] connect $south
$root setLocation [expr {[dbu $pin_x] - [[$root getMaster] getWidth] / 2}] [dbu $trunk_y]
$root setPlacementStatus PLACED
set trunk_insts [list $root]
set trunk_nets [list $clock_net $south]

set channel_buffer(vote) [add_buffer vote $trunk_buffer $vote_x $trunk_y $south]
set channel_buffer(peak) [add_buffer peak $trunk_buffer $peak_x $trunk_y $south]
lappend trunk_insts $channel_buffer(vote) $channel_buffer(peak)
lappend trunk_nets [output_net $channel_buffer(vote)] [output_net $channel_buffer(peak)]

# register taps
# Compact taps keep the spread inside each tap's own tree small; the tree
# builder balances only inside a tap, and the delays below balance the taps.
set tap_buffer sg13g2_buf_8
set sinks_per_tap 64
set tap_count [expr {max(2, round([llength $registers] / double($sinks_per_tap)))}]
set loads(vote) {}
set loads(peak) {}
set tap_nets {}
set tap 0
foreach group [bisect $registers $tap_count] {
  lassign [centroid $group] x y
  set inst [odb::dbInst_create $block [$db findMaster $tap_buffer] clock_tap_$tap]
  set net [odb::dbNet_create $block clk_tap_$tap]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach item $group {
    [lindex $item 2] connect $net
  }
  $inst setLocation [expr {[dbu $x] - [[$inst getMaster] getWidth] / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  set side [expr {abs($x - $vote_x) <= abs($x - $peak_x) ? "vote" : "peak"}]
  lappend loads($side) [list $x $y [$inst findITerm A]]
  lappend tap_nets $net
  incr tap
}

# Each clock gate hangs on the spine beside the taps, so that the gate and its
# own tree match the depth of an ungated leaf tree. Gates of one kind with few
# registers share a buffer, up to the fanout limit, so that the delay which
# brings their short branches to the latest one is built once for the group.
set group_registers 64
set group_buffer sg13g2_buf_8
set kinds {}
set spine_gates {}
foreach item $gates {
  set inst [[lindex $item 2] getInst]
  set gclk [[$inst findITerm GCLK] getNet]
  set count [expr {$gclk eq "NULL" ? 0 : [llength [$gclk getITerms]] - 1}]
  if {$count > $group_registers} {
    lappend spine_gates $item
  } else {
    dict lappend kinds [regsub -all {\[[0-9]+\]} [plain [$inst getName]] {}] $item
  }
}
set gate_groups {}
set group_members {}
dict for {kind items} $kinds {
  if {[llength $items] == 1} {
    lappend spine_gates {*}$items
    continue
  }
  foreach group [bisect $items [expr {int(ceil([llength $items] / double($max_fanout)))}]] {
    lassign [centroid $group] x y
    set index [llength $gate_groups]
    set inst [odb::dbInst_create $block [$db findMaster $group_buffer] clock_gates_$index]
    set net [odb::dbNet_create $block clk_gates_$index]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    $inst setLocation [expr {[dbu $x] - [[$inst getMaster] getWidth] / 2}] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend gate_groups [list $x $y [$inst findITerm A]]
    lappend group_members [lmap item $group { lindex $item 2 }]
  }
}
puts "clock gates: [llength $spine_gates] on the spines, [expr {[llength $gates] - [llength $spine_gates]}] in [llength $gate_groups] groups"
foreach item [concat $spine_gates $gate_groups] {
  lassign $item x y
  set side [expr {abs($x - $vote_x) <= abs($x - $peak_x) ? "vote" : "peak"}]
  lappend loads($side) $item
}

# spines up the two channels
foreach side {vote peak} {
  set x [set ${side}_x]
  set segment 0
  foreach run [runs $loads($side)] {
    set y [expr {$row_height * round([lindex [centroid $run] 1] / $row_height)}]
    set driver [add_buffer ${side}_spine_$segment $trunk_buffer $x $y [output_net $channel_buffer($side)]]
    foreach item $run {
      [lindex $item 2] connect [output_net $driver]
    }
    lappend trunk_insts $driver
    lappend trunk_nets [output_net $driver]
    incr segment
  }
  puts "spine $side: $segment segments, [llength $loads($side)] loads"
}

# gated clocks get leaves too
set gated_nets {}
foreach item $gates {
  set gclk [[[lindex $item 2] getInst] findITerm GCLK]
  if {[$gclk getNet] ne "NULL"} { lappend gated_nets [$gclk getNet] }
}

# trunk rule and layers
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_insts { $inst getName }]
set_dont_touch [lmap net $trunk_nets { $net getName }]

# leaves
# The tree builder's own aim from the libraries was 84 ps at the slow corner,
# which gave 54 ps at the registers at the typical corner against a limit of
# 150 ps, and sized 1,224 of its buffers at drive 8 or 16. Aiming at 160 ps
# with the two smallest buffers builds the same depth for about 40% less power.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4}
set leaf_slew 0.16
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets $gated_nets] { $net getName }] \
  -sink_clustering_size $max_fanout -buf_list $tree_buffers -apply_ndr none -max_slew $leaf_slew
report_cts

# The tree builder can give a root more first-level buffers than the kit's
# fanout limit; those are split under buffers of their own, which the
# balancing below evens out with the other branches.
set split 0
foreach net [concat $tap_nets $gated_nets] {
  set first_level {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend first_level [list {*}[iterm_xy $iterm] $iterm] }
  }
  if {[llength $first_level] <= $max_fanout} { continue }
  set parts [expr {int(ceil([llength $first_level] / double($max_fanout)))}]
  foreach group [bisect $first_level $parts] {
    lassign [centroid $group] x y
    set inst [add_buffer split_$split sg13g2_buf_8 $x $y $net]
    foreach item $group {
      [lindex $item 2] disconnect
      [lindex $item 2] connect [output_net $inst]
    }
    incr split
  }
  puts "cts: [$net getName] drove [llength $first_level] buffers, now split under $parts"
}

# macro branch, one buffer to each facing pair of macros and its eight clock pins, the BIST ones
# included
set macro_buffer sg13g2_buf_8
set pins_per_pair 8
set pairs {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  dict lappend pairs [[$inst getBBox] xMin] $iterm
}
set macro_loads(vote) {}
set macro_loads(peak) {}
set pair 0
foreach column [dict keys $pairs] {
  set pins [lsort -real -index 1 [lmap iterm [dict get $pairs $column] { list {*}[iterm_xy $iterm] $iterm }]]
  for {set first 0} {$first < [llength $pins]} {incr first $pins_per_pair} {
    set group [lrange $pins $first [expr {$first + $pins_per_pair - 1}]]
    lassign [centroid $group] x y
    set inst [odb::dbInst_create $block [$db findMaster $macro_buffer] clock_macro_$pair]
    set net [odb::dbNet_create $block clk_macro_$pair]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    $inst setLocation [expr {[dbu $x] - [[$inst getMaster] getWidth] / 2}] [dbu $y]
    $inst setPlacementStatus PLACED
    set side [expr {abs($x - $vote_x) <= abs($x - $peak_x) ? "vote" : "peak"}]
    lappend macro_loads($side) [list $x $y [$inst findITerm A]]
    lappend trunk_insts $inst
    lappend trunk_nets $net
    incr pair
  }
}
foreach side {vote peak} {
  if {![llength $macro_loads($side)]} continue
  if {[llength $macro_loads($side)] > $max_fanout} {
    error "[llength $macro_loads($side)] macro pairs on the $side side, more than a fanout of $max_fanout"
  }
  set x [set ${side}_x]
  $south setDoNotTouch 0
  set driver [add_buffer ${side}_macros $trunk_buffer $x $trunk_y $south]
  $south setDoNotTouch 1
  foreach item $macro_loads($side) {
    [lindex $item 2] connect [output_net $driver]
  }
  lappend trunk_insts $driver
  lappend trunk_nets [output_net $driver]
  assign_ndr -ndr clock_trunk -net [[output_net $driver] getName]
}
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_insts { $inst getName }]
set_dont_touch [lmap net $trunk_nets { $net getName }]

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

proc hold_trunk {state} {
  foreach net $::trunk_nets { $net setDoNotTouch $state }
  foreach inst $::trunk_insts { $inst setDoNotTouch $state }
}

set clock_pins {}
foreach pin [clock_sink_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

# Every tap and every clock gate is a leaf root, balanced on its own, and each
# macro pair is a root aimed ahead of the mean register arrival. A gate group's
# buffer is a shared root above its gates: it takes the delay that all its
# gates need, and each gate the rest.
set roots {}
set root_iterms {}
set gate_iterms {}
set group_roots {}
set parent {}
for {set index 0} {$index < $tap} {incr index} {
  lappend roots clock_tap_$index/A register
  dict set root_iterms clock_tap_$index/A [[$block findInst clock_tap_$index] findITerm A]
}
foreach item $spine_gates {
  set iterm [lindex $item 2]
  set root "[plain [[$iterm getInst] getName]]/CLK"
  lappend roots $root register
  dict set root_iterms $root $iterm
  dict set gate_iterms $root $iterm
}
for {set index 0} {$index < [llength $gate_groups]} {incr index} {
  set group clock_gates_$index/A
  set iterm [lindex $gate_groups $index 2]
  dict set root_iterms $group $iterm
  dict set gate_iterms $group $iterm
  dict set group_roots $group {}
  foreach member [lindex $group_members $index] {
    set root "[plain [[$member getInst] getName]]/CLK"
    lappend roots $root register
    dict set root_iterms $root $member
    dict lappend group_roots $group $root
    dict set parent $root $group
  }
}
for {set index 0} {$index < $pair} {incr index} {
  lappend roots clock_macro_$index/A macro
  dict set root_iterms clock_macro_$index/A [[$block findInst clock_macro_$index] findITerm A]
}
set branches {}
foreach {root kind} $roots {
  dict set branches $root [branch_sinks [get_pins $root]]
}
dict for {group members} $group_roots {
  dict set branches $group [concat {*}[lmap member $members { dict get $branches $member }]]
}

# clock gates far behind the other branches move up to the channel buffer
set promote_beyond 0.2
hold_trunk 0
set times {}
foreach {root kind} $roots {
  if {$kind eq "register"} { dict set times $root [branch_arrival $root] }
}
set median [lindex [lsort -real [dict values $times]] [expr {[dict size $times] / 2}]]
dict for {root iterm} $gate_iterms {
  set lag [expr {[branch_arrival $root] - $median}]
  set side [expr {[string match *vote* [[$iterm getNet] getName]] ? "vote" : "peak"}]
  set channel_loads [llength [[output_net $channel_buffer($side)] getITerms]]
  if {$lag > $promote_beyond && $channel_loads <= $max_fanout} {
    $iterm disconnect
    $iterm connect [output_net $channel_buffer($side)]
    puts [format "cts: %s is %.3f ns behind the median branch and moves up to the %s channel buffer" $root $lag $side]
  }
}
estimate_parasitics -placement

set macro_offset {0.6 1.0}
set insertion_limit 3.0
set delay_buffer sg13g2_buf_2
set balance_rounds 4
set stage_delay 0.1

# The aim is the middle of the window: placement estimates and both extractions
# of the routed layout place the macros within about 0.15 ns of it.
set macro_aim 0.8

# A root takes a stage once it is 0.65 of a stage ahead, so that a branch ends
# at most that far ahead of the latest and little behind it.
set stage_round 0.35

# Stages behind a gate take their delay from its enable path, which keeps this
# much of its slack at placement, for the specification's 0.60 ns and the
# estimates' error.
set enable_reserve 1.2

proc stage_count {need} {
  expr {$need > 0 ? int(floor($need / $::stage_delay + $::stage_round)) : 0}
}

set added 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set times {}
  foreach {root kind} $roots {
    dict set times $root [branch_arrival $root]
  }
  set latest 0.0
  set earliest 1e9
  set weighted 0.0
  set sinks 0
  foreach {root kind} $roots {
    if {$kind ne "register"} continue
    set count [llength [dict get $branches $root]]
    set latest [expr {max($latest, [dict get $times $root])}]
    set earliest [expr {min($earliest, [dict get $times $root])}]
    set weighted [expr {$weighted + $count * [dict get $times $root]}]
    incr sinks $count
  }
  set macro_target [expr {$weighted / $sinks - $macro_aim}]
  # A gate whose enable has time to spare takes its stages behind it, on its
  # gated clock, where they toggle only in the gate's enabled cycles. In a
  # group with gates of the other kind, the stages that every member needs
  # stand in front of the group buffer.
  set stages {}
  set behind {}
  set shared {}
  foreach {root kind} $roots {
    if {$kind ne "register" || ![string match */CLK $root]} continue
    set need [expr {$latest - [dict get $times $root]}]
    set enable [get_property [get_pins [string range $root 0 end-4]/GATE] slack_max]
    if {$enable - $need > $enable_reserve} { dict set behind $root 1 }
  }
  dict for {group members} $group_roots {
    set fronts 0
    foreach member $members {
      if {![dict exists $behind $member]} { incr fronts }
    }
    set count 0
    if {$fronts} {
      set least [tcl::mathfunc::min {*}[lmap member $members { expr {$latest - [dict get $times $member]} }]]
      set count [expr {$least > 0 ? int(floor($least / $stage_delay)) : 0}]
    }
    dict set shared $group $count
    if {$count > 0} { dict set stages $group $count }
  }
  foreach {root kind} $roots {
    set target [expr {$kind eq "register" ? $latest : $macro_target}]
    set need [expr {$target - [dict get $times $root]}]
    if {[dict exists $parent $root]} {
      set need [expr {$need - [dict get $shared [dict get $parent $root]] * $stage_delay}]
    }
    set count [stage_count $need]
    if {$count > 0} { dict set stages $root $count }
  }
  puts [format "cts: balance round %d, register branches %.3f to %.3f ns, %d roots take buffers, %d gates behind" \
    $round $earliest $latest [dict size $stages] [dict size $behind]]
  if {$round == 0} {
    set order [lsort -real -stride 2 -index 1 [concat {*}[lmap {root kind} $roots {
      if {$kind ne "register"} continue
      list $root [dict get $times $root]
    }]]]
    foreach {root time} [concat [lrange $order 0 9] [lrange $order end-9 end]] {
      puts [format "cts: branch %s %.3f ns, %d sinks" $root $time [llength [dict get $branches $root]]]
    }
  }
  if {![dict size $stages]} break
  set before {}
  dict for {root count} $stages {
    dict set before $root [branch_arrival $root]
  }
  # The delays stand beside their root, so that the long wire up to it keeps
  # the trunk's rule.
  dict for {root count} $stages {
    set pins [list [get_pins $root]]
    if {[dict exists $behind $root]} {
      set gclk [get_pins [string range $root 0 end-4]/GCLK]
      set pins [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"]
    }
    set location [iterm_xy [dict get $root_iterms $root]]
    for {set stage 0} {$stage < $count} {incr stage} {
      set inst [insert_buffer -buffer_cell $delay_buffer -load_pins $pins -location $location \
        -buffer_name clock_delay_$added -net_name clk_delay_$added]
      lappend trunk_insts [[ord::get_db_block] findInst [get_full_name $inst]]
      incr added
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set gains {}
  dict for {root count} $stages {
    if {[dict exists $parent $root] && [dict exists $stages [dict get $parent $root]]} continue
    lappend gains [expr {([branch_arrival $root] - [dict get $before $root]) / $count}]
  }
  set stage_delay [expr {max(0.02, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  puts [format "cts: %d delay buffers so far, %.3f ns a stage" $added $stage_delay]
}
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
hold_trunk 1

proc check_clock {insertion} {
  lassign $::macro_offset least most
  foreach offset [dict get $insertion offsets] {
    if {$offset < $least || $offset > $most} {
      error [format "a macro clock is %.3f ns ahead of the mean register arrival at the slow corner, outside %.1f to %.1f ns" \
        $offset $least $most]
    }
  }
  if {[dict get $insertion latest] > $::insertion_limit} {
    error [format "insertion delay reaches %.3f ns, over %.1f ns" [dict get $insertion latest] $::insertion_limit]
  }
}
check_clock [report_insertion cts]
report_corners cts

# repair with the scan enable free, so that shift paths get hold repair too
set hold_margin 0.1
unset_case_analysis [get_ports $scan_enable]
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_clock [report_insertion cts]
report_stage cts
report_corners cts
save_stage cts
