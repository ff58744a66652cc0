set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]

# parameterised copies of a unit are renamed back to the unit's own name
foreach unit $::env(SYNTH_KEEP_UNITS) {
  set found {}
  foreach module $modules {
    if {$module eq $unit || [string first "\$paramod\\$unit\\" $module] == 0} {
      lappend found $module
    }
  }
  if {[llength $found] != 1} {
    error "unit $unit: expected one module, found [llength $found]"
  }
  set module [lindex $found 0]
  if {$module ne $unit} {
    yosys rename $module $unit
    chtype -map $module $unit
  }
  setattr -mod -set keep_hierarchy 1 $unit
}
