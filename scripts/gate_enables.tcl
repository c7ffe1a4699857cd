# Clock gate enable timing

source flow/setup.tcl
set database $::env(CHECK_DATABASE)
set signoff_out $::env(SIGNOFF_OUT)
set out_dir $::env(GATE_OUT)
file mkdir $out_dir

# Proc to stop with a reason
proc fail {text} {
  puts "gate enables: FAIL, $text"
  exit 1
}

# Refuse a second corner, whose delays the other corner's view would take
if {[llength $corners] != 1} {
  fail "load one corner only (FLOW_CORNERS), not $corners"
}
set corner [lindex $corners 0]

# Pick setup at the slow corner and hold at the fast one
set corner_checks {ss_100C_1v60 max ff_n40C_1v95 min}
if {![dict exists $corner_checks $corner]} {
  fail "no check at corner $corner, only at [dict keys $corner_checks]"
}
set path_delay [dict get $corner_checks $corner]
set check [expr {$path_delay eq "max" ? "setup" : "hold"}]

# Read the layout as sign-off times it. Sign-off writes its constraints with capacitance in fF.
set sdc $signoff_out/timing/func/$corner/effective.sdc
set spef $signoff_out/parasitics/$corner.spef
foreach file [list $database $sdc $spef] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
read_db $database
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
read_sdc $sdc
read_spef $spef
set block [ord::get_db_block]
puts "gate enables: $database, $corner, $check, constraints and parasitics of $signoff_out"

# Find the four regional gates and the local ones
set regional {}
foreach region {search cfo xcorr avg} {
  set name u_gate_$region.u_cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no regional gate $name"
  }
  if {![string match *lclkp* [[$inst getMaster] getName]] || [$inst findITerm GATE] eq "NULL"} {
    fail "$name is a [[$inst getMaster] getName], not a clock gate"
  }
  lappend regional $name
}
set local [local_clock_gates]
if {[llength $local] == 0} {
  fail "no local clock gates"
}
puts "gate enables: 4 regional gates, [llength $local] local gates"

# Proc to give the worst timed path end into some gates' enables, or nothing
proc worst_enable_end {names} {
  global path_delay
  set pins [get_pins [lmap name $names { string cat $name /GATE }]]
  set worst ""
  foreach path_end [find_timing_paths -path_delay $path_delay -to $pins -group_path_count [llength $names] \
      -endpoint_path_count 1 -sort_by_slack] {
    # A slack past a microsecond is the timer's infinity
    if {[$path_end is_unconstrained] || abs([$path_end slack]) > 1e-6} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Proc to count the gates among some whose enable has a timed path
proc timed_enables {names} {
  global path_delay
  set pins [get_pins [lmap name $names { string cat $name /GATE }]]
  set timed {}
  foreach path_end [find_timing_paths -path_delay $path_delay -to $pins -group_path_count [llength $names] \
      -endpoint_path_count 1] {
    if {![$path_end is_unconstrained] && abs([$path_end slack]) < 1e-6} {
      dict set timed [file dirname [get_full_name [$path_end endpoint]]] 1
    }
  }
  dict size $timed
}

# Proc to read one path of a full report: start, end, slack, the launch clock pin's arrival and the gate's clock
# arrival less its edge
proc read_report {file gate} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^Startpoint: (\S+)} $text -> start]} {
    fail "no start point in $file"
  }
  if {![regexp -line {^Endpoint: (\S+)} $text -> end] || $end ne $gate} {
    fail "$file does not end at $gate"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fail "no slack in $file"
  }
  set edges {}
  set launch ""
  set capture ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      lappend edges $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin cell]} {
      if {$launch eq "" && [file dirname $pin] eq $start} {
        if {[file tail $pin] ni {CLK GATE clk0 clk1}} {
          fail "launch pin $pin of $file is no clock pin"
        }
        set launch $time
      } elseif {$pin eq "$gate/CLK"} {
        if {[llength $edges] != 2} {
          fail "the gate's clock in $file follows [llength $edges] clock edges, not 2"
        }
        set capture [expr {$time - [lindex $edges 1]}]
      }
    }
  }
  if {$launch eq "" || $capture eq ""} {
    fail "no launch or gate clock arrival in $file"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    fail "no data arrival in $file"
  }
  list $start $slack $launch $capture [expr {$arrival - $launch}]
}

# Each regional gate alone, then the local gates together for their worst
set groups {}
foreach name $regional {
  lappend groups regional [list $name]
}
lappend groups local $local
set rows {}
foreach {kind names} $groups {
  set path_end [worst_enable_end $names]
  if {$path_end eq "" && $kind eq "regional"} {
    fail "no timed $check path into $names/GATE"
  } elseif {$path_end eq ""} {
    fail "no timed $check path into any local gate's enable"
  }
  set gate [file dirname [get_full_name [$path_end endpoint]]]
  set timer_slack [expr {[$path_end slack] * 1e9}]
  set label [string map {.u_cell "" \\ "" [ _ ] ""} $gate]
  set report $out_dir/${label}_$corner.rpt
  report_checks -path_delay $path_delay -to [get_pins $gate/GATE] -format full_clock_expanded -digits 4 > $report
  lassign [read_report $report $gate] start slack launch capture data

  # Check the report against the timer's own slack
  if {abs($slack - $timer_slack) > 0.0005} {
    fail [format "report slack %.4f against %.4f from the timer at %s" $slack $timer_slack $gate]
  }
  set timed [timed_enables $names]
  lappend rows [list $kind [string map {.u_cell ""} $gate] $slack $start $launch $capture \
    [expr {$launch - $capture}] $data $timed [llength $names]]
}

# Table, one row a gate
set table [open $out_dir/gate_enables_$corner.csv w]
puts $table "corner,check,kind,gate,slack_ns,launch_register,launch_clock_ns,gate_clock_ns,clock_gap_ns,data_delay_ns,gates_timed,gates"
foreach row $rows {
  lassign $row kind gate slack start launch capture gap data timed count
  puts $table [format "%s,%s,%s,%s,%.4f,%s,%.4f,%.4f,%.4f,%.4f,%d,%d" $corner $check $kind $gate $slack $start \
    $launch $capture $gap $data $timed $count]
  puts [format "gate enables: %-3s %-5s %-8s %-44s slack %+.3f, launch clock %.3f, gate clock %.3f, gap %.3f, data %.3f ns, from %s" \
    [string range $corner 0 1] $check $kind $gate $slack $launch $capture $gap $data $start]
}
close $table
set local_row [lindex $rows end]
puts "gate enables: [lindex $local_row 8] of [lindex $local_row 9] local gates have a timed $check path into their enable"
puts "gate enables: PASS, $corner $check, 4 regional gates and the worst local gate timed, table in $out_dir"
