# Timing of an ECO's new paths

foreach name {PATHS_DEF PATHS_LEFS PATHS_LIBS PATHS_SDC PATHS_SPEF PATHS_PATCH PATHS_CORNER} {
  if {![info exists ::env($name)]} {
    puts "eco_paths: $name is not set"
    exit 1
  }
}

# Read the layout at one corner with its extraction
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
source $::env(PATHS_PATCH)
set corner $::env(PATHS_CORNER)
puts "eco_paths: $::env(PATHS_DEF) at the $corner corner with $::env(PATHS_SPEF), constraints $::env(PATHS_SDC)"

# Find the new flops
set flops {}
foreach name $eco_added_registers {
  set cell [get_cells -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  if {$cell eq ""} {
    puts "eco_paths: FAIL the layout has no flop $name"
    exit 1
  }
  lappend flops $cell
}
puts "eco_paths: [llength $flops] new flops"

# Read the cells that the ECO added or resized
set eco_cells [dict create]
if {[info exists ::env(PATHS_CELLS)]} {
  set channel [open $::env(PATHS_CELLS)]
  while {[gets $channel line] >= 0} {
    lassign $line change kind name
    dict set eco_cells [string map {"\\" ""} $name] "$change $kind"
  }
  close $channel
}

# Report the worst path into and out of each group of new flops
proc worst {paths} {
  foreach path $paths {
    if {![catch {get_property $path slack} slack] && $slack ne "" && [string is double $slack]} {
      return [format "%.3f" $slack]
    }
  }
  return "none"
}
set groups [dict create]
foreach cell $flops {
  set name [get_full_name $cell]
  regsub {\[\d+\]\$.*$|\$.*$} $name {} group
  dict lappend groups $group $cell
}
set kind [expr {$corner eq "fast" ? "min" : "max"}]
dict for {group cells} $groups {
  set data_pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  set scan_pins [get_pins -of_objects $cells -filter "lib_pin_name == SCD"]
  set outputs [get_pins -of_objects $cells -filter "lib_pin_name == Q"]
  # Read each search's slack before the next search, which frees its paths
  set into [worst [find_timing_paths -to $data_pins -path_delay $kind -sort_by_slack -group_path_count 1]]
  set scan [worst [find_timing_paths -to $scan_pins -path_delay $kind -sort_by_slack -group_path_count 1]]
  set from [worst [find_timing_paths -from $outputs -path_delay $kind -sort_by_slack -group_path_count 1]]
  puts [format "eco_paths: %-36s %2d flops, %s slack into D %s, into SCD %s, from Q %s" $group [llength $cells] \
    [expr {$kind eq "max" ? "setup" : "hold"}] $into $scan $from]
}

# Report the pixel stream's ready input, whose budget revision B tightens
set ready [worst [find_timing_paths -from [get_ports pix_tready] -path_delay $kind -sort_by_slack -group_path_count 1]]
puts "eco_paths: pix_tready [expr {$kind eq "max" ? "setup" : "hold"}] slack $ready"
set new_pins [get_pins -of_objects $flops -filter "direction == input"]
set new_from_ready [llength [find_timing_paths -from [get_ports pix_tready] -to $new_pins -path_delay max \
  -group_path_count 1000 -endpoint_path_count 1]]
puts "eco_paths: $new_from_ready new flop inputs on a timed path from pix_tready"

# Report each stage over 1 ns of slew on a setup path with less than 0.3 ns of slack
# The report's columns are fanout, cap, slew, delay, time and the pin, with its edge.
if {$kind eq "max"} {
  with_output_to_variable text {
    report_checks -path_delay max -slack_max 0.3 -group_path_count 1000 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3
  }
  set slow 0
  set slow_eco 0
  set paths 0
  set endpoint ""
  foreach line [split $text "\n"] {
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      incr paths
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      foreach entry $pending {
        lassign $entry slew pin
        set cell [join [lrange [split $pin /] 0 end-1] /]
        set origin [expr {[dict exists $eco_cells $cell] ? "[dict get $eco_cells $cell] by the ECO" : "release 1.2's cell"}]
        puts [format "eco_paths: slew %s ns at %s (%s) on the path to %s (slack %s ns)" $slew $pin $origin $endpoint $slack]
        if {[dict exists $eco_cells $cell]} {
          incr slow_eco
        }
      }
      set pending {}
    } elseif {[regexp {^\s*(?:\d+\s+)?(?:[\d.]+\s+)?([\d.]+)\s+[\d.]+\s+[\d.]+ [\^v] (\S+) \(} $line -> slew pin]} {
      if {$slew > 1.0} {
        incr slow
        lappend pending [list $slew $pin]
      }
    }
    if {![info exists pending]} {
      set pending {}
    }
  }
  puts "eco_paths: $slow stages over 1 ns of slew on the $paths setup paths with less than 0.3 ns of slack,\
    $slow_eco of them on cells that the ECO added or resized"
}
