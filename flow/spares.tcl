source [file join [file dirname [info script]] backend.tcl]

set spare_dbu [[ord::get_db_block] getDbUnitsPerMicron]

# one group, with the tie cells of its inputs added below
set spare_recipe {
  flop sg13g2_sdfrbpq_1 2
  nand sg13g2_nand2_1 4
  nor sg13g2_nor2_1 4
  mux sg13g2_mux2_1 2
  inv sg13g2_inv_1 4
  tielo sg13g2_tielo 1
  tiehi sg13g2_tiehi 1
}
set spare_tie_low sg13g2_tielo
set spare_tie_loads 8
set spare_units {vote u_vote_gen peak u_peak_finder}
set spare_least_groups 2
set spare_rows 4

# The tree and the repairs add up to a fifth to the cell area, so 3.2% now
# leaves the 2.5% that the spares must keep in the final layout.
set spare_share 0.032

proc spare_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::spare_dbu / $::spare_dbu}
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::spare_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::spare_dbu}]
}

# A group stands at the cell nearest the middle of its share, which is on a row.
proc spare_anchor {items} {
  lassign [centroid $items] x y
  set best {}
  set distance 1e30
  foreach item $items {
    set here [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$here < $distance} {
      set distance $here
      set best [lrange $item 0 1]
    }
  }
  return $best
}

# The groups are made in a proc, so that the placement stage's own variables
# stay as they are when it sources this file.
proc place_spares {} {
  global spare_recipe spare_tie_low spare_tie_loads spare_units spare_least_groups spare_rows spare_share
  global spare_dbu clock_port
  set block [ord::get_db_block]
  set db [ord::get_db]

  # cells of each bank and unit, by name
  set cell_area 0.0
  set unit_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [spare_area $master]}]
    set name [unit_name [$inst getName]]
    if {[regexp {^g_bank\[(\d+)\]\.u_bank[./]} $name -> bank]} {
      dict lappend unit_cells bank$bank [list {*}[spare_centre $inst] $inst]
      continue
    }
    set unit misc
    foreach {label prefix} $spare_units {
      if {[string match $prefix.* $name] || [string match $prefix/* $name]} { set unit $label }
    }
    dict lappend unit_cells $unit [list {*}[spare_centre $inst] $inst]
  }
  foreach {label prefix} $spare_units {
    if {![dict exists $unit_cells $label]} { error "spares: no cell of $prefix in the netlist" }
  }
  set banks [lsort -dictionary [lsearch -all -inline [dict keys $unit_cells] bank*]]
  if {![llength $banks]} { error "spares: no cell of g_bank\[*\].u_bank in the netlist" }

  # group size and count
  set group_area 0.0
  set low_inputs 0
  foreach {kind cell count} $spare_recipe {
    set master [$db findMaster $cell]
    set group_area [expr {$group_area + $count * [spare_area $master]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr low_inputs $count
      }
    }
  }
  set tie_count [expr {int(ceil($low_inputs / double($spare_tie_loads)))}]
  set group_area [expr {$group_area + $tie_count * [spare_area [$db findMaster $spare_tie_low]]}]
  set group_count [expr {int(ceil($spare_share * $cell_area / $group_area))}]

  # Groups go to the banks and the two units by cell area, each bank one at
  # least. The link receiver and the hit buffer get none: they fill the west
  # strip, where global routing is tightest.
  set share_area {}
  set share_total 0.0
  foreach unit [concat $banks [dict keys $spare_units]] {
    set area 0.0
    foreach item [dict get $unit_cells $unit] {
      set area [expr {$area + [spare_area [[lindex $item 2] getMaster]]}]
    }
    dict set share_area $unit $area
    set share_total [expr {$share_total + $area}]
  }

  # A bank's first group stands at the middle of all its cells, the pipeline's
  # place; the others share the bank's cells out.
  set places {}
  dict for {unit area} $share_area {
    set cells [dict get $unit_cells $unit]
    set count [expr {round($group_count * $area / $share_total)}]
    if {$unit in $banks} {
      set shares [list $cells]
      if {$count > 1} { lappend shares {*}[bisect $cells [expr {$count - 1}]] }
    } else {
      set shares [bisect $cells [expr {max($spare_least_groups, $count)}]]
    }
    lappend places $unit $shares
  }

  set clock_net [[$block findBTerm $clock_port] getNet]
  set spare_total 0.0
  set groups 0
  foreach {unit shares} $places {
    set index 0
    foreach share $shares {
      set label [expr {[llength $shares] > 1 ? "${unit}_$index" : $unit}]
      lassign [spare_anchor $share] x y
      set insts {}
      foreach {kind cell count} $spare_recipe {
        for {set n 0} {$n < $count} {incr n} {
          lappend insts [odb::dbInst_create $block [$db findMaster $cell] spare_${label}_$kind$n]
        }
      }
      for {set n 0} {$n < $tie_count} {incr n} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] spare_${label}_tie$n]
        set net [odb::dbNet_create $block spare_${label}_low$n]
        [$tie findITerm L_LO] connect $net
        lappend insts $tie
      }

      # inputs low, clocks on the tree
      set loads 0
      foreach inst $insts {
        if {[string match *_tie* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
            continue
          }
          $iterm connect [$block findNet spare_${label}_low[expr {$loads / $spare_tie_loads}]]
          incr loads
        }
      }

      for {set n 0} {$n < $tie_count} {incr n} {
        [$block findNet spare_${label}_low$n] setDoNotTouch 1
      }

      # a block of a few rows round the anchor; detailed placement makes it legal
      set row_height [[[lindex $insts 0] getMaster] getHeight]
      set width 0
      foreach inst $insts { incr width [[$inst getMaster] getWidth] }
      set row_width [expr {$width / $spare_rows}]
      set start [expr {round($x * $spare_dbu) - $row_width / 2}]
      set cursor $start
      set row 0
      foreach inst $insts {
        if {$cursor - $start > $row_width} {
          set cursor $start
          incr row
        }
        $inst setLocation $cursor [expr {round($y * $spare_dbu) + ($row - $spare_rows / 2) * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
        set spare_total [expr {$spare_total + [spare_area [$inst getMaster]]}]
        if {![string match *_flop* [$inst getName]]} { $inst setDoNotTouch 1 }
      }
      incr groups
      incr index
    }
  }
  global_connect
  puts [format "spares: %d groups, %.0f um2, %.2f%% of %.0f um2 of cells" $groups $spare_total \
    [expr {100.0 * $spare_total / ($cell_area + $spare_total)}] [expr {$cell_area + $spare_total}]]
}
place_spares
