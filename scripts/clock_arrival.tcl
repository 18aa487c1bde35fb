# Clock arrival at registers and macros

set limit [expr {[info exists ::env(CLOCK_LIMIT)] ? $::env(CLOCK_LIMIT) : 3.0}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
foreach name {CLOCK_DEF CLOCK_LEFS CLOCK_LIBS CLOCK_SDC} {
  if {![info exists ::env($name)]} {
    puts "clock_arrival: $name is not set"
    exit 1
  }
}

# Read the layout at the slow corner
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
puts "clock_arrival: read $::env(CLOCK_DEF)"

# Time it with the functional constraints, clocks propagated through the tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne ""} {
  source $::env(CLOCK_RC)
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock_arrival: parasitics from $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "clock_arrival: parasitics estimated from placement"
}

# Collect register clock pins and macro clock pins
set sinks [all_registers -clock_pins]
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macro_pins 0
foreach master $macro_masters {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] && [llength [get_property $pin clocks]]} {
        lappend sinks $pin
        incr macro_pins
      }
    }
  }
}
set sinks [lsort -unique $sinks]
puts "clock_arrival: [llength $sinks] clock pins, $macro_pins of them on macros"

# Measure the latest arrival of the rising edge at each pin
set arrivals {}
set unclocked {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -decreasing -index 0 $arrivals]

set lines {}
lappend lines [format "%-12s %s" "arrival_ns" "clock pin"]
foreach entry [lrange $arrivals 0 19] {
  lappend lines [format "%-12.3f %s" {*}$entry]
}

# Find the registers on port paths, and their spread about the mean
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst_|scan_en$|test_mode$)} [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set port_cells {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set times {}
  foreach cell [lsort -unique $port_cells] {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set clocks [get_property $pin clocks]
      if {[lsearch -exact [lmap item $clocks {get_full_name $item}] $name] < 0} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && [string is double $arrival]} {
        lappend times $arrival
      }
    }
  }
  if {![llength $times]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set deviation [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  lappend lines [format "port registers on %s: %d, mean %.3f ns, spread %.3f ns, furthest %.3f ns from the mean" \
    $name [llength $times] $mean $spread $deviation]
}

# Report and judge against the limit
if {[llength $arrivals]} {
  set latest [lindex $arrivals 0 0]
  set earliest [lindex $arrivals end 0]
} else {
  set latest 0.0
  set earliest 0.0
}
lappend lines [format "latest arrival %.3f ns at %s, earliest %.3f ns, limit %.3f ns" \
  $latest [lindex $arrivals 0 1] $earliest $limit]
if {[llength $unclocked]} {
  lappend lines "no clock arrival at [llength $unclocked] pins, such as [lindex $unclocked 0]"
}
foreach line $lines {
  puts "clock_arrival: $line"
}
if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out [join $lines "\n"]
  close $out
}

if {![llength $arrivals] || [llength $unclocked] || $latest > $limit} {
  puts "clock_arrival: FAIL"
  exit 1
}
puts "clock_arrival: pass"
exit 0
