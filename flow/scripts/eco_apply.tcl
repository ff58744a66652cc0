source flow/scripts/load.tcl
read_libraries
read_db $::env(FLOW_BUILD)/route.odb
read_missing_libraries

set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers

set swapped 0
set list [open $::env(FLOW_BUILD)/eco_swaps.txt]
while {[gets $list line] >= 0} {
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  set twin [$db findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "eco: no instance $name or master $master"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster $twin
    incr swapped
  }
}
close $list
puts "eco: $swapped cells swapped"

filler_placement $filler_cells
global_connect
check_supply

write_def $::env(FLOW_BUILD)/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(FLOW_BUILD)/final.v
write_db $::env(FLOW_BUILD)/final.odb
