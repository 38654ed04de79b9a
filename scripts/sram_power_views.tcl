lassign $argv out
set libs [lrange $argv 1 end]
file mkdir $out

foreach lib $libs {
  set input [open $lib]
  set text [read $input]
  close $input

  # Sign-off adds each memory's fixed power to what its Liberty charges, so
  # the copy charges nothing: its internal_power groups go and its leakage
  # is zero. Timing stays as it is.
  set kept {}
  set depth 0
  set removed 0
  foreach line [split $text \n] {
    if {$depth == 0 && ![regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
      regsub {^(\s*cell_leakage_power\s*:\s*)[^;]*;} $line {\10;} line
      lappend kept $line
      continue
    }
    if {$depth == 0} {
      incr removed
    }
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
  }

  set name [file tail $lib]
  set output [open [file join $out $name] w]
  puts $output "/* $name without power tables, written by scripts/sram_power_views.tcl */"
  puts -nonewline $output [join $kept \n]
  close $output
  puts "$name: $removed internal_power groups removed, leakage set to 0"
}
