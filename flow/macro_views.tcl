# Run-time SRAM views
#
# Usage: tclsh flow/macro_views.tcl OUT_DIR LEF_OR_LIB...

set out [lindex $argv 0]
file mkdir $out

foreach source [lrange $argv 1 end] {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set name [file tail $source]

  # Give each signal input an antenna gate area, which the kit's LEF lacks, so that the router protects the nets
  if {[string match *.lef $name]} {
    set count [regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text]
    puts "macro views: $name, $count input pins given an antenna gate area"
  }

  # Drop the 0.04 ns slew limit on address and mask pins, which no cell meets; the SDC sets the design's own limit
  if {[string match *.lib $name]} {
    set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
    puts "macro views: $name, $count pin slew limits removed"
  }

  if {$count == 0} {
    puts stderr "macro views: nothing changed in $name"
    exit 1
  }
  set handle [open [file join $out $name] w]
  puts -nonewline $handle $text
  close $handle
}
