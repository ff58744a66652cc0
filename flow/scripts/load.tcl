source flow/scripts/settings.tcl

proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# a constraint that matches nothing is an error here, not a warning
proc read_constraints {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(SDC)} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "constraints: $message"
  }
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
    error "constraints: $warning"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# every endpoint constrained, no loop, no unclocked register; a scan input
# that is not yet stitched has no driver and is left out
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  set kept {}
  set unstitched 0
  foreach line [split $log "\n"] {
    if {[regexp {^  (\S+/SI)$} $line - name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
        incr unstitched
        continue
      }
    }
    if {[string trim $line] ne ""} {
      lappend kept $line
    }
  }
  if {$unstitched > 0} {
    puts "check_setup: $unstitched unstitched scan inputs left out"
  }
  set kept [lsearch -all -inline -not -regexp $kept {^Warning: There are [0-9]+ unconstrained endpoints\.$}]
  if {[llength $kept] > 0} {
    puts $log
    error "check_setup is not clean"
  }
}

# cells the resizer may choose, with or without SLVT
proc set_cell_choice {hold_slvt} {
  set slvt [get_lib_cells */*_ASAP7_75t_SL]
  if {$hold_slvt} {
    set_dont_use $slvt
  } else {
    unset_dont_use $slvt
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}
  # RVT serves only the routed ECO's hold swaps, which name their cells
  set_dont_use [get_lib_cells */*_ASAP7_75t_R]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# a database placed before a cell library joined the kit's list gets it here,
# so that a swap can find the library's masters
proc read_missing_libraries {} {
  set db [ord::get_db]
  foreach lef $::env(LEFS) {
    set name [file rootname [file tail $lef]]
    if {[string match *_tech_* $name] || [$db findLib $name] ne "NULL"} {
      continue
    }
    read_lef -library $lef
    puts "read_missing_libraries: $name"
  }
}

proc check_supply {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins unconnected"
  }
}

# the port budgets count from the register nearest the mean clock arrival,
# which the constraints pick on the parasitics loaded when they are read
proc open_stage {odb {parasitics none}} {
  read_libraries
  read_db $odb
  switch $parasitics {
    none {}
    placement {
      source $::env(PLATFORM_DIR)/setRC.tcl
      set_wire_rc -clock -layer $::clock_estimate_layer
      estimate_parasitics -placement
    }
    default {
      read_spef -corner slow $parasitics
      read_spef -corner fast $parasitics
    }
  }
  read_constraints
}

proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
}
