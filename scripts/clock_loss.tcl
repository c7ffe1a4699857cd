# Clock loss on the worst setup paths

source flow/setup.tcl
set database $::env(CHECK_DATABASE)
set signoff_out $::env(SIGNOFF_OUT)
set wanted [expr {[info exists ::env(LOSS_PATHS)] ? $::env(LOSS_PATHS) : 10}]
set out_dir $::env(LOSS_OUT)
file mkdir $out_dir
set corner $slow_corner
if {[llength $corners] != 1} {
  puts "clock loss: FAIL, load one corner only (FLOW_CORNERS), not $corners"
  exit 1
}

set sdc $signoff_out/timing/func/$corner/effective.sdc
set spef $signoff_out/parasitics/$corner.spef
foreach file [list $database $sdc $spef] {
  if {![file readable $file]} {
    puts "clock loss: FAIL, no file $file"
    exit 1
  }
}
read_db $database
set ::clock_tree_built 1
# Sign-off writes its constraints with capacitance in fF, and the cells' unit is pF
set_cmd_units -time ns -capacitance fF
read_sdc $sdc
read_spef $spef
set block [ord::get_db_block]
puts "clock loss: $database, $corner, constraints and parasitics of $signoff_out"

# Proc to give the clock pins from a clock pin up to the clock port, the pin itself first, as pin names
proc clock_path_pins {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name"
  }
  set pins [list $pin_name]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin $pin_name: [$iterm getName] on no net"
    }
    if {[llength [$net getBTerms]] > 0} {
      return $pins
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock pin $pin_name: net [$net getName] has no driver"
    }
    lappend pins [$driver getName]
    set inst [$driver getInst]
    set iterm ""
    foreach name {A CLK} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      error "clock pin $pin_name: no clock input on [$inst getName]"
    }
    lappend pins [$iterm getName]
  }
  error "clock pin $pin_name: deeper than 64 levels"
}

# Proc to give the clock pin of the register that launches from a start pin, which the timer gives as its output
proc launch_clock_pin {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no start pin $pin_name"
  }
  set inst [$iterm getInst]
  foreach name {CLK clk0 clk1} {
    set clock [$inst findITerm $name]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      return [$clock getName]
    }
  }
  error "no clock pin on [$inst getName]"
}

# Proc to give the early and late arrival of the rising clock at a pin, or fail
proc arrival {pin_name} {
  global corner
  # The rising clock edge, which arrives as a fall at an inverter's output
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin_name]]
  set arrival {}
  if {![regexp {\(core_clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late] &&
      ![regexp {\(core_clk \^\) r ---:--- f (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    error "no rising clock arrival at $pin_name: $text"
  }
  set arrival [list $early $late]
  if {[llength $arrival] != 2 || ![string is double -strict [lindex $arrival 0]] ||
      ![string is double -strict [lindex $arrival 1]]} {
    error "no rising clock arrival at $pin_name: $arrival"
  }
  return $arrival
}

# The worst paths, one an endpoint, and their full reports with the clock paths expanded
set path_ends [find_timing_paths -path_delay max -group_path_count $wanted -endpoint_path_count 1 \
  -sort_by_slack -path_group core_clk -from [all_registers -clock_pins] -to [all_registers -data_pins]]
if {[llength $path_ends] < $wanted} {
  puts "clock loss: FAIL, [llength $path_ends] paths of core_clk, $wanted wanted"
  exit 1
}

# Path ends last only until the next timing query: take what is needed from them first
set raw {}
foreach path_end $path_ends {
  lappend raw [list [launch_clock_pin [get_full_name [$path_end startpoint]]] [get_full_name [$path_end endpoint]] \
    [get_full_name [[$path_end target_clk_path] pin]] [expr {[$path_end slack] * 1e9}] [expr {[$path_end crpr] * 1e9}]]
}
report_checks -path_delay max -group_path_count $wanted -endpoint_path_count 1 -path_group core_clk \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $out_dir/worst_paths_derated.rpt
set rows {}
foreach item $raw {
  lassign $item launch_pin end_pin capture_pin path_slack path_crpr
  set launch_chain [clock_path_pins $launch_pin]
  set capture_chain [clock_path_pins $capture_pin]
  # The point where the two paths part: the last pin that both pass, counted from the port
  set common ""
  foreach a [lreverse $launch_chain] b [lreverse $capture_chain] {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    puts "clock loss: FAIL, $launch_pin and $capture_pin share no clock pin"
    exit 1
  }
  lassign [arrival $launch_pin] launch_early launch_late
  lassign [arrival $capture_pin] capture_early capture_late
  lassign [arrival $common] common_early common_late
  dict set row end $end_pin
  dict set row launch $launch_pin
  dict set row capture $capture_pin
  dict set row common $common
  dict set row slack $path_slack
  dict set row crpr $path_crpr
  dict set row launch_late $launch_late
  dict set row capture_early $capture_early
  dict set row common_spread [expr {$common_late - $common_early}]
  dict set row launch_levels [expr {([lsearch -exact $launch_chain $common] + 1) / 2}]
  dict set row capture_levels [expr {([lsearch -exact $capture_chain $common] + 1) / 2}]
  lappend rows $row
}

# The same arrivals with no derate, and the same endpoints' slack
unset_timing_derate
report_checks -path_delay max -group_path_count $wanted -endpoint_path_count 1 -path_group core_clk \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $out_dir/worst_paths_underated.rpt
set table [open $out_dir/clock_loss.csv w]
puts $table "endpoint,launch_pin,capture_pin,parting_pin,slack_ns,launch_late_ns,capture_early_ns,launch_ns,capture_ns,parting_ns,launch_levels_below,capture_levels_below,loss_ns,skew_ns,derate_unshared_ns,credit_ns,derate_at_parting_check_ns"
set worst_gap 0.0
set index 0
foreach row $rows {
  incr index
  dict with row {}
  lassign [arrival $launch] l_early l_late
  lassign [arrival $capture] c_early c_late
  lassign [arrival $common] p_early p_late
  if {abs($l_early - $l_late) > 1e-6 || abs($c_early - $c_late) > 1e-6} {
    puts "clock loss: FAIL, arrivals still differ early to late with the derates reset ($launch)"
    exit 1
  }
  set launch_u $l_late
  set capture_u $c_early
  set loss [expr {$launch_late - $capture_early - $crpr}]
  set skew [expr {$launch_u - $capture_u}]
  set derate_total [expr {($launch_late - $launch_u) + ($capture_u - $capture_early)}]
  set derate_unshared [expr {$derate_total - $crpr}]
  # Direct measure: the derate added below the parting point on each side, with the derate reset at that point
  set derate_direct [expr {($launch_late - $launch_u - ($common_late - $p_late)) + \
    ($capture_u - $capture_early - ($p_early - ($common_late - $common_spread)))}]
  set gap [expr {abs($derate_direct - $derate_unshared)}]
  set worst_gap [expr {max($worst_gap, $gap)}]
  puts $table [format "%s,%s,%s,%s,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%d,%d,%.4f,%.4f,%.4f,%.4f,%.4f" $end $launch $capture \
    $common $slack $launch_late $capture_early $launch_u $capture_u $p_late $launch_levels $capture_levels \
    $loss $skew $derate_unshared $crpr $derate_direct]
  puts [format "clock loss: %2d slack %+.3f loss %.3f = skew %+.3f + derate %.3f (credit %.3f; parting at %s, %.3f ns, %d and %d levels below) %s" \
    $index $slack $loss $skew $derate_unshared $crpr $common $p_late $launch_levels $capture_levels $end]
}
close $table
# Check the parting point against the timer's credit, which is the derate spread at that point
if {$worst_gap > 0.010} {
  puts [format "clock loss: FAIL, the derate on the unshared part differs by %.3f ns between its two measures" $worst_gap]
  exit 1
}
puts [format "clock loss: PASS, %d paths, the two derate measures within %.1f ps" [llength $rows] [expr {$worst_gap * 1000}]]
