# the builder balances gated against free branches only coarsely: at the
# slow corner core_clk's leaves spread over 109 ps, the front end's gated
# stages 50 ps after the mean and the unwrapper's branch 15 ps before it.
# Leaves whose sinks lie far apart are split, then early branches and
# leaves get delay buffers ahead of their clock gate or leaf driver until
# every leaf lies within a band below the latest ones

proc late_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 3 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\([^ ]+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text - - late]} {
    error "clock balance: no rise arrival at [get_full_name $pin]"
  }
  return $late
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock gate above a leaf, or the clock's port for the free branch
proc gate_above {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# leaf nets of a clock with one sink pin each to time them by, flops and
# macros only
proc clock_leaves {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set name [$net getName]
    if {[dict exists $leaves $name]} {
      dict set leaves $name count [expr {[dict get $leaves $name count] + 1}]
    } else {
      dict set leaves $name [dict create net $net pin $pin count 1]
    }
  }
  return $leaves
}

proc time_leaves {leaves} {
  dict for {name leaf} $leaves {
    foreach corner {slow fast} {
      dict set leaves $name $corner [late_arrival [dict get $leaf pin] $corner]
    }
  }
  return $leaves
}

proc pad {pin count location} {
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $::clock_pad_cell -load_pins $pin -location $location \
      -buffer_name clock_pad_$::clock_pad_count -net_name clock_pad_net_$::clock_pad_count
    incr ::clock_pad_count
  }
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pad_cell BUFx2_ASAP7_75t_L
set clock_split_cell BUFx4_ASAP7_75t_L
set clock_pad_count 0
estimate_parasitics -placement

# leaves whose slew is high are split into groups of sinks, each behind a
# buffer at its centre; a macro's leaf is left whole, since a buffer of its
# own puts the macro's clock 60 ps after its port registers
set split 0
foreach clock {core_clk ring_clk} {
  dict for {name leaf} [clock_leaves $clock] {
    set net [dict get $leaf net]
    set worst 0.0
    set sinks {}
    set macros {}
    foreach iterm [register_loads $net] {
      set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
      lassign [$iterm getAvgXY] - x y
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macros [list $iterm $x $y]
      } else {
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $macros] == 0 && $worst > $clock_split_slew} {
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) > ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
      set sinks [lsort -integer -index $axis $sinks]
      set count [expr {max(2, int(ceil([llength $sinks] / 4.0)))}]
      set size [expr {int(ceil([llength $sinks] / double($count)))}]
      # a group also ends where the next sink lies farther along the axis
      # than the span allows, since route-12's groups of four ran up to
      # 105 um and one pin read 62.8 ps of slew at TT
      set groups {}
      set group {}
      foreach sink $sinks {
        if {[llength $group] > 0 && ([llength $group] >= $size
            || [lindex $sink $axis] - [lindex $group 0 $axis] > $clock_split_span * $dbu)} {
          lappend groups $group
          set group {}
        }
        lappend group $sink
      }
      lappend groups $group
    } else {
      continue
    }
    foreach group $groups {
      set pins [lmap sink $group {iterm_pin [lindex $sink 0]}]
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $dbu}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]) / $dbu}]
      insert_buffer -buffer_cell $clock_split_cell -load_pins $pins -location [list $cx $cy] \
        -buffer_name clock_split_$split -net_name clock_split_net_$split
      incr split
    }
    puts [format "clock balance: %s split into %d groups, slew %.1f ps, %d macros" $name [llength $groups] $worst [llength $macros]]
  }
}
estimate_parasitics -placement

foreach clock {core_clk ring_clk} {
  # whole gated branches first, by their mean, then single leaves
  set leaves [time_leaves [clock_leaves $clock]]
  # the latest leaves, leaving out the last 0.5% of sinks, which are single
  # registers far from their branch
  set order [lsort -real -index 1 [lmap {name leaf} $leaves {list $name [dict get $leaf slow] [dict get $leaf count]}]]
  set total [tcl::mathop::+ {*}[lmap entry $order {lindex $entry 2}]]
  set seen 0
  foreach entry $order {
    incr seen [lindex $entry 2]
    set latest [lindex $entry 1]
    if {$seen >= $clock_balance_share * $total} {
      break
    }
  }
  set centre [expr {$latest - $clock_balance_band}]
  set branches [dict create]
  dict for {name leaf} $leaves {
    set gate [gate_above [dict get $leaf net]]
    if {$gate eq ""} {
      continue
    }
    dict lappend branches [$gate getName] [dict get $leaf slow]
  }
  set gated 0
  dict for {name arrivals} $branches {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set room [expr {$latest - [tcl::mathfunc::max {*}$arrivals]}]
    set steps [expr {min(int(round(($centre - $mean) / $clock_pad_delay)), int(floor($room / $clock_pad_delay)))}]
    if {$steps > 0} {
      set gate [$block findInst $name]
      pad [sta::find_pin "[$gate getName]/CLK"] $steps [inst_location $gate]
      incr gated $steps
    }
  }
  puts [format "clock balance: %s latest leaf %.1f ps, %d buffers ahead of %d clock gates" $clock $latest $gated [dict size $branches]]

  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [time_leaves [clock_leaves $clock]]
    set padded 0
    set early 0
    dict for {name leaf} $leaves {
      set arrival [dict get $leaf slow]
      if {$arrival >= $latest - 2 * $clock_balance_band} {
        continue
      }
      incr early
      set steps [expr {int(ceil(($latest - 2 * $clock_balance_band - $arrival) / $clock_pad_delay))}]
      set net [dict get $leaf net]
      set driver [net_driver $net]
      if {$steps <= 0 || $driver eq ""} {
        continue
      }
      # a tree net that also drives registers gets a leaf driver of their own
      set loads [register_loads $net]
      if {[llength $loads] < [input_count $net]} {
        set box [[[lindex $loads 0] getInst] getBBox]
        insert_buffer -buffer_cell $clock_split_cell -load_pins [lmap iterm $loads {iterm_pin $iterm}] \
          -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
          -buffer_name clock_split_$split -net_name clock_split_net_$split
        set driver [net_driver [[lindex $loads 0] getNet]]
        incr split
        incr steps -1
        incr padded
      }
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      pad [sta::find_pin "[$driver getName]/$input"] $steps [inst_location $driver]
      incr padded $steps
    }
    puts [format "clock balance: %s round %d, %d leaves early, %d buffers" $clock $round $early $padded]
    if {$padded == 0} {
      break
    }
  }
}
puts "clock balance: $split split buffers, $clock_pad_count delay buffers"
detailed_placement
estimate_parasitics -placement
