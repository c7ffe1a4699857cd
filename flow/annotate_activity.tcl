# Proc to give every pin of a net the net's activity from one testbench window, read from
# $analysis/activity_NAME.saif. The file names the flat netlist's nets, not cell pins, which read_saif matches to
# the top ports alone. Returns a dictionary: duration_ns, annotated_pct, annotation (the timer's report) and
# toggles (net name to toggle count in the window).
proc annotate_activity {analysis name} {
  set handle [open $analysis/activity_$name.saif]
  set text [read $handle]
  close $handle
  if {![regexp {\(TIMESCALE 1 ps\)} $text] || ![regexp {\(DURATION ([0-9]+)\)} $text -> duration_ps] || $duration_ps == 0} {
    puts "power: MISS no 1 ps time scale or duration in activity_$name.saif"
    exit 1
  }
  set duration_ns [expr {$duration_ps / 1000.0}]

  # Keep the design's own nets, ahead of the SRAM models' scopes
  set first [string first "(INSTANCE dut\n(NET\n" $text]
  set last [string first "\n)\n" $text $first]
  if {$first < 0 || $last < 0} {
    puts "power: MISS no net list of the design in activity_$name.saif"
    exit 1
  }
  set text [string range $text $first $last]
  set nets_by_name {}
  foreach net [get_nets *] {
    dict set nets_by_name [string map {\\ {}} [get_full_name $net]] $net
  }
  set found 0
  set missing 0
  set toggles_by_net {}
  foreach {entry net_name zero_ps one_ps toggles} [regexp -all -inline \
      {\n\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX [0-9]+\) \(TC ([0-9]+)\)\)} $text] {
    set net_name [string map {\\ {}} $net_name]
    if {![dict exists $nets_by_name $net_name]} {
      if {[incr missing] <= 5} {
        puts "power: no net $net_name in the layout"
      }
      continue
    }
    dict set toggles_by_net $net_name $toggles
    set net [dict get $nets_by_name $net_name]
    set known [expr {$zero_ps + $one_ps}]
    set density [expr {$toggles / $duration_ns}]
    set duty [expr {$known > 0 ? double($one_ps) / $known : 0.5}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    }
    incr found
  }
  unset text
  puts "power: $name, activity of $found nets, $missing names not in the layout"
  with_output_to_variable annotation {report_activity_annotation}
  puts $annotation
  set annotated 0
  set total_pins 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s*([a-z_]+)\s+([0-9]+)\s*$} $line -> kind count]} {
      if {$kind ne "unannotated"} {
        incr annotated $count
      }
      incr total_pins $count
    }
  }
  if {$total_pins == 0} {
    puts "power: MISS no annotation counts read"
    exit 1
  }
  set annotated_pct [expr {100.0 * $annotated / $total_pins}]
  puts [format "power: %s, %.1f%% of %d pins annotated" $name $annotated_pct $total_pins]
  if {$annotated_pct < 95.0} {
    puts "power: MISS fewer than 95% of the pins have an activity of their own"
    exit 1
  }
  dict create duration_ns $duration_ns annotated_pct $annotated_pct annotation $annotation toggles $toggles_by_net
}
