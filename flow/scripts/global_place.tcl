source flow/scripts/load.tcl
open_stage $::env(FLOW_BUILD)/scan.odb
check_constraints

# SLVT is kept back for the paths that LVT cannot close
set_cell_choice 1

# every switching port gets a buffer beside its pin; buffer_ports leaves out
# scan_enable, which is held by case analysis, so its buffer is made here
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_enable] getNet]
set buffered [odb::dbNet_create $block scan_enable_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_enable_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered

# buffer_ports also leaves out the scan ports, which func mode holds or
# gates off, so each gets its buffer here; the stitch stage finds the chain's
# head behind it
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set port_net [$bterm getNet]
  set buffered 0
  foreach iterm [$port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  regsub -all {[][]} $name _ base
  set inner [odb::dbNet_create $block ${base}buffered]
  set buffer [odb::dbInst_create $block $buffer_master ${base}buffer]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_net
  }
  puts "port buffer $name"
}

# CI places without the timing-driven passes, which take 50 of the
# stage's 55 minutes and change none of the checks that CI makes
if {$::env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
} else {
  global_placement -density $place_density -pad_left 1 -pad_right 1
}

# legalised here too, so that the checks can read this stage
detailed_placement
global_connect
check_supply

save_stage global
