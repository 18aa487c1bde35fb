# Stage slews of sign-off's worst setup paths

proc fail {message} {
  puts "path_slews: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  return $path
}

# Find the sign-off run's files
foreach name {SLEWS_RUN SLEWS_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run [file normalize $::env(SLEWS_RUN)]
if {![file isdirectory $run]} {
  fail "no sign-off run folder $run"
}
set report [read [open [need $run/report.json]]]
set odb [need $run/layout/final.odb]
set modes [lsort [lmap folder [glob -nocomplain -types d $run/timing/*] { file tail $folder }]]
if {![llength $modes]} {
  fail "$run/timing holds no mode"
}
set corners [lsort -unique [lmap folder [glob -nocomplain -types d $run/timing/*/slow_*] { file tail $folder }]]
if {[llength $corners] != 1} {
  fail "expected one slow corner under $run/timing, found [llength $corners]"
}
set corner [setting SLEWS_CORNER [lindex $corners 0]]
set spef [need $run/parasitics/$corner.spef]

# A stage is weak above 1.0 ns of slew, 40% of the cells' max_transition of 2.507 ns in the slow Liberty, which
# the constraints leave as the slew limit.
set slew_limit [setting SLEWS_LIMIT 1.0]
set slack_limit [setting SLEWS_SLACK 0.3]

# Time each mode in a session of its own, because the modes' constraints can't share one timer
if {![info exists ::env(SLEWS_MODE)]} {
  puts "path_slews: $run, corner $corner, modes $modes, setup paths under $slack_limit ns, slew limit $slew_limit ns"
  set weak_total 0
  foreach mode $modes {
    set ::env(SLEWS_MODE) $mode
    set status [catch {exec [info nameofexecutable] -no_splash -threads [setting SLEWS_THREADS 4] -exit [info script] 2>@1} output]
    foreach line [split $output \n] {
      if {[regexp {^(path_slews|  |Error|\[ERROR)} $line]} {
        puts $line
      }
    }
    if {$status || ![regexp "path_slews: $mode done, (\\d+) weak" $output -> weak]} {
      fail "the $mode mode did not finish"
    }
    incr weak_total $weak
  }
  puts "path_slews: done, $weak_total weak stages"
  exit 0
}
set mode $::env(SLEWS_MODE)
set sdc [need $run/timing/$mode/$corner/effective.sdc]
if {![regexp "\"setup_slack_${mode}_${corner}_ns\": *(-?\[0-9.eE+-\]+)" $report -> signoff_worst]} {
  fail "report.json has no setup_slack_${mode}_${corner}_ns"
}

# Load the layout, parasitics and constraints as sign-off timed them
foreach lib $::env(SLEWS_LIBS) {
  read_liberty $lib
}
read_db $odb
read_spef $spef
# The constraints as the timer held them were written in ns and fF.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# A load set by the SDC is timed wrongly until the parasitics are read again.
read_spef $spef

# Check the timing against sign-off's figure
set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
if {abs($worst - $signoff_worst) > 0.001} {
  fail "$mode: worst setup slack [format %.3f $worst] ns, sign-off's [format %.3f $signoff_worst] ns"
}
puts "path_slews: $mode, worst setup slack [format %.3f $worst] ns, as sign-off's"

proc near_paths {slack_limit} {
  return [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
}

# Read the launch registers' clock pins first, because asking for a pin's arrival frees the paths found before
set launch_pins {}
foreach path [near_paths $slack_limit] {
  set start [[lindex [get_property $path points] 0] pin]
  if {[$start is_top_level_port]} {
    continue
  }
  foreach input [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      dict set launch_pins [get_full_name $start] [get_full_name $input]
      break
    }
  }
}
set launch_clocks {}
dict for {start clock_pin} $launch_pins {
  set clock_pin [get_pins $clock_pin]
  dict set launch_clocks $start [list [get_property $clock_pin arrival_max_rise] [get_property $clock_pin slew_max_rise]]
}

set paths [near_paths $slack_limit]
puts "path_slews: $mode, [llength $paths] endpoints under $slack_limit ns"

proc slew {pin edge} {
  return [get_property $pin [expr {$edge eq "^" ? "slew_max_rise" : "slew_max_fall"}]]
}

# Read the routed length of the path's nets
proc wire_lengths {nets file} {
  set lengths {}
  if {![llength $nets] || [catch {report_wire_length -net $nets -detailed_route -file $file}]} {
    return $lengths
  }
  set input [open $file]
  foreach line [split [read $input] \n] {
    if {[llength $line] >= 3 && [string match drt* [lindex $line 0]]} {
      dict set lengths [lindex $line 1] [lindex $line 2]
    }
  }
  close $input
  return $lengths
}

set scratch [file join [setting SLEWS_DIR [pwd]] path_slews_$mode.csv]
set weak 0
set index 0
foreach path $paths {
  incr index
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "path_slews: $mode path $index, slack [format %.3f $slack] ns, $start -> $end"
  puts [format "  %-60s %-18s %6s %8s %7s %7s %7s %8s" pin cell fanout load_fF in_slew slew delay wire_um]

  # Pair each driver with the input before it on the same cell
  set points [get_property $path points]
  set stages {}
  set nets {}
  for {set at 0} {$at < [llength $points]} {incr at} {
    set point [lindex $points $at]
    set pin [$point pin]
    if {![$pin is_driver]} {
      continue
    }
    set before [expr {$at > 0 ? [lindex $points $at-1] : ""}]
    set after [expr {$at + 1 < [llength $points] ? [lindex $points $at+1] : ""}]
    if {[$pin is_top_level_port]} {
      set net [get_nets -quiet [[[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet] getName]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    lappend stages [list $point $before $after $net]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  set lengths [wire_lengths $nets $scratch]

  foreach stage $stages {
    lassign $stage point before after net
    set pin [$point pin]
    set edge [$point edge]
    set out_slew [slew $pin $edge]
    if {[$pin is_top_level_port]} {
      set cell "(port)"
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    set in_slew -
    set delay -
    if {$before ne "" && ![[$before pin] is_top_level_port]} {
      set in_slew [format %.3f [slew [$before pin] [$before edge]]]
      set delay [format %.3f [expr {[get_property $point arrival] - [get_property $before arrival]}]]
    } elseif {[dict exists $launch_clocks [get_full_name $pin]]} {
      lassign [dict get $launch_clocks [get_full_name $pin]] clock_arrival clock_slew
      set in_slew [format %.3f $clock_slew]
      set delay [format %.3f [expr {[get_property $point arrival] - $clock_arrival}]]
    }
    set fanout 0
    set load 0.0
    set length -
    if {$net ne ""} {
      set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
      if {[dict exists $lengths [get_full_name $net]]} {
        set length [dict get $lengths [get_full_name $net]]
      }
    }

    # Flag a driver whose own slew, or the slew at the path's next pin, is over the limit
    set far_slew $out_slew
    if {$after ne ""} {
      set far_slew [expr {max($out_slew, [slew [$after pin] [$after edge]])}]
    }
    set flag ""
    if {$far_slew > $slew_limit} {
      set flag [format "WEAK %.3f" $far_slew]
      incr weak
    }
    puts [format "  %-60s %-18s %6d %8.1f %7s %7.3f %7s %8s %s" [get_full_name $pin] $cell $fanout $load \
      $in_slew $out_slew $delay $length $flag]
  }
}
file delete -force $scratch
puts "path_slews: $mode done, $weak weak stages"
