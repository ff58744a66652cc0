# port registers are moved to nearby leaves of the same gated branch whose
# arrival lies nearer the mean arrival at all registers, since the port
# budgets count from that mean and sign-off holds every port register within
# 5% of the period of it, at every corner

source flow/scripts/port_registers.tcl

# the clock gate or port at the top of a clock net's branch
proc branch_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers [port_registers $block]
set search_radius [expr {40 * $dbu}]

foreach clock {core_clk ring_clk} {
  set window [expr {0.05 * [get_property [get_clocks $clock] period]}]

  # leaves: nets of clock buffers that drive register clock pins
  set leaves [dict create]
  set ports {}
  set sum 0.0
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      set driver_box ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver_box [[$other getInst] getBBox]
        }
      }
      if {$driver_box eq ""} {
        continue
      }
      dict set leaves $name [list $net [branch_root $net] [centre $driver_box] $arrival 0]
    }
    lassign [dict get $leaves $name] leaf_net root location leaf_arrival count
    dict set leaves $name [list $leaf_net $root $location $leaf_arrival [expr {$count + 1}]]
    if {[dict exists $registers [[$iterm getInst] getName]]} {
      lappend ports [list $iterm $arrival]
    }
  }
  if {[llength $ports] == 0} {
    continue
  }
  set mean [expr {$sum / [llength $pins]}]

  set moved 0
  foreach entry $ports {
    lassign $entry iterm arrival
    if {abs($arrival - $mean) <= 0.5 * $window} {
      continue
    }
    set net [$iterm getNet]
    set root [branch_root $net]
    lassign [centre [[$iterm getInst] getBBox]] x y
    set best ""
    set best_gap [expr {abs($arrival - $mean) - 5.0}]
    dict for {name leaf} $leaves {
      lassign $leaf leaf_net leaf_root location leaf_arrival count
      lassign $location leaf_x leaf_y
      if {$leaf_root ne $root || $count >= 16 || abs($leaf_x - $x) + abs($leaf_y - $y) > $search_radius} {
        continue
      }
      if {abs($leaf_arrival - $mean) < $best_gap} {
        set best $name
        set best_gap [expr {abs($leaf_arrival - $mean)}]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign [dict get $leaves $best] leaf_net leaf_root location leaf_arrival count
    $iterm disconnect
    $iterm connect $leaf_net
    dict set leaves $best [list $leaf_net $leaf_root $location $leaf_arrival [expr {$count + 1}]]
    incr moved
  }
  puts [format "%s: %d port registers, mean arrival %.1f ps, %d moved to other leaves" $clock [llength $ports] $mean $moved]
}
