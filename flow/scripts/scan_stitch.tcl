source flow/scripts/load.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_BUILD)/cts.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# chains 0 to 6 share the core flops, chain 7 takes the ring flops
set core_chains 7
set band_height 10.0

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order of points {x y item}: bands from south to north,
# alternating direction
proc serpentine {points band} {
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# neighbours on a chain share a leaf of the clock tree, so that the shift
# path sees almost no skew and needs few hold buffers; the leaves are
# visited in serpentine order and each is walked nearest first
proc chain_order {insts band} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [flop_location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
  }
  set ordered {}
  set here [list 0 0]
  foreach leaf [serpentine $centres $band] {
    set left [dict get $leaves $leaf]
    while {[llength $left] > 0} {
      set best_index 0
      set best_gap -1
      set index 0
      foreach inst $left {
        lassign [flop_location $inst] x y
        set gap [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_gap < 0 || $gap < $best_gap} {
          set best_gap $gap
          set best_index $index
        }
        incr index
      }
      set inst [lindex $left $best_index]
      lappend ordered $inst
      set here [flop_location $inst]
      set left [lreplace $left $best_index $best_index]
    }
  }
  return $ordered
}

proc db_insts {cells} {
  set insts {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

set core_flops [db_insts [all_registers -clock core_clk -cells]]
set ring_flops [db_insts [all_registers -clock ring_clk -cells]]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {[llength $core_flops] + [llength $ring_flops] != $flop_count} {
  error "scan flops: [llength $core_flops] core and [llength $ring_flops] ring, of $flop_count"
}

set band [expr {round($band_height * $dbu)}]
set core_order [chain_order $core_flops $band]
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [chain_order $ring_flops $band]

# a chain must not end on a synchronizer's first stage, whose output only
# the second stage may read
proc move_synchronizer_tail {chain} {
  set index [expr {[llength $chain] - 1}]
  while {$index > 0 && [string match *stage1* [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index == [llength $chain] - 1} {
    return $chain
  }
  set tail [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $tail]]
}

# the RTL gates each scan_out with scan_enable; the gate's scan_in input is
# the chain's tail
proc scan_ends {block index} {
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head_net $port_net
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set head_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set tails {}
  foreach iterm [$head_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tails $iterm
    }
  }
  if {[llength $tails] != 1} {
    error "scan_in\[$index\] reaches [llength $tails] gate inputs, not one"
  }
  return [list $head_net [lindex $tails 0]]
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set listing [open $::env(FLOW_BUILD)/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [move_synchronizer_tail [lindex $chains $index]]
  lassign [scan_ends $block $index] head_net tail_iterm
  set previous $head_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$inst getName]/SI is already connected"
    }
    $si connect $previous
    set previous [output_net $block $inst]
  }
  $tail_iterm disconnect
  $tail_iterm connect $previous

  set clock [expr {$index < $core_chains ? "core_clk" : "ring_clk"}]
  puts $listing "chain $index clock $clock length [llength $chain]"
  foreach inst $chain {
    puts $listing [$inst getName]
  }
  puts $listing "end"
  puts "chain $index: [llength $chain] flops on $clock"
}
close $listing

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is on no chain"
  }
}

check_constraints
save_stage stitched
write_verilog $::env(FLOW_BUILD)/stitched.v
