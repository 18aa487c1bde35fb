# Clock gate enable timing

foreach name {GATE_DEF GATE_LEFS GATE_LIBS GATE_SDC GATE_SPEF} {
  if {![info exists ::env($name)]} {
    puts "gate_slack: $name is not set"
    exit 1
  }
}

# Read the routed layout at the slow corner
foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_def $::env(GATE_DEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GATE_SPEF)
puts "gate_slack: read $::env(GATE_DEF) with $::env(GATE_SPEF)"

# Time each gate's enable and the clock at the gate, grouped by name
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1"]
if {![llength $gates]} {
  puts "gate_slack: no clock gate in the layout"
  exit 1
}
set untimed {}
foreach cell $gates {
  set name [get_full_name $cell]
  regsub -all {\\} $name {} group
  regsub -all {\[[0-9]+\]} $group {[*]} group
  regsub {\.u_cell$} $group {} group
  set enable [get_pins -of_objects $cell -filter "name == GATE"]
  set clock [get_pins -of_objects $cell -filter "name == CLK"]
  set paths [find_timing_paths -to $enable -path_delay max]
  if {![llength $paths]} {
    lappend untimed $name
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set arrival [get_property $clock arrival_max_rise]
  if {![info exists worst($group)]} {
    set worst($group) $slack
    set latest($group) $arrival
    set count($group) 0
  }
  set worst($group) [expr {min($worst($group), $slack)}]
  set latest($group) [expr {max($latest($group), $arrival)}]
  incr count($group)
}

# Report every group, worst slack first
set rows {}
foreach group [array names worst] {
  lappend rows [list $worst($group) $group $count($group) $latest($group)]
}
puts [format "gate_slack: %-52s %5s %14s %14s" "gate" "gates" "setup_slack_ns" "clk_arrival_ns"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack group number arrival
  puts [format "gate_slack: %-52s %5d %14.3f %14.3f" $group $number $slack $arrival]
}
if {[llength $untimed]} {
  puts "gate_slack: FAIL: [llength $untimed] gate enables have no timed path, first [lindex $untimed 0]"
  exit 1
}
puts "gate_slack: [llength $gates] gates timed"
