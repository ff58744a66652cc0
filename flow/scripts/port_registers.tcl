proc sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]
}

# registers that a data port reaches, or that reach one, through logic only
proc port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(scan_|core_clk$|ring_clk$|.*reset_n$)} $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          dict set registers [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $registers
}
