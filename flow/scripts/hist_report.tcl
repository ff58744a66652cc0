source flow/scripts/load.tcl
set stage [expr {[info exists ::env(HIST_STAGE)] ? $::env(HIST_STAGE) : "placed"}]
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
open_stage $::env(FLOW_BUILD)/$stage.odb

# extracted wires where the stage has them, else estimates from placement
set spef $::env(FLOW_BUILD)/$stage.spef
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# the histogram keeps its own level in the netlist; find its instance path
set netlist [open $::env(SYNTH_NETLIST)]
set children [dict create]
set module ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^module (\S+)\(} $line - module]} {
    continue
  }
  if {[regexp {^  (\S+) (\S+) \($} $line - type name]} {
    dict lappend children $module [list $type [string trimleft $name "\\"]]
  }
}
close $netlist

proc find_path {children module target} {
  if {![dict exists $children $module]} {
    return ""
  }
  foreach child [dict get $children $module] {
    lassign $child type name
    if {$type eq $target} {
      return $name
    }
    set below [find_path $children $type $target]
    if {$below ne ""} {
      return $name/$below
    }
  }
  return ""
}

set histogram [find_path $children doppler_engine phase_histogram]
if {$histogram eq ""} {
  error "no phase_histogram instance in $::env(SYNTH_NETLIST)"
}

# cell area of the register file as placed
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area 0.0
set cells [get_cells $histogram/*]
set registers {}
foreach cell $cells {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend registers $cell
  }
}
set count [llength $cells]

# accumulate loop: from the file's registers back to them, at the slow corner
set loop [find_timing_paths -from $registers -to $registers -path_delay max -corner slow -group_path_count 1]
set loop_slack [sta::time_sta_ui [[lindex $loop 0] slack]]
set inbound [find_timing_paths -to $registers -path_delay max -corner slow -group_path_count 1]
set inbound_slack [sta::time_sta_ui [[lindex $inbound 0] slack]]

puts ""
puts "database            $stage.odb, parasitics $parasitics"
puts "histogram instance  $histogram"
puts [format "cells               %d (%d registers)" $count [llength $registers]]
puts [format "cell area           %.1f um2" $area]
puts [format "loop setup slack    %.1f ps (slow corner)" $loop_slack]
puts [format "worst setup slack   %.1f ps into the file" $inbound_slack]
puts ""
report_checks -from $registers -to $registers -path_delay max -corner slow -format full -fields {fanout cap slew} -digits 1
