# a copy of the abstract with irq left out and ascan_valid moved from the
# west edge to the east edge at the same height
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

if {![regsub {\n  PIN irq\n.*?\n  END irq\n} $text "\n" text]} {
  error "no pin irq in $source"
}

regexp {SIZE ([0-9.]+) BY} $text - width
if {![regexp -indices {\n  PIN ascan_valid\n.*?\n  END ascan_valid\n} $text span]} {
  error "no pin ascan_valid in $source"
}
set pin [string range $text {*}$span]
if {![regexp {RECT\s+0 ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $pin rectangle y0 depth y1]} {
  error "ascan_valid is not on the west edge of $source"
}
set moved [format "RECT  %.3f %s %s %s ;" [expr {$width - $depth}] $y0 $width $y1]
set text [string replace $text {*}$span [string map [list $rectangle $moved] $pin]]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
