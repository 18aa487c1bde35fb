# Setup repair on the routed database

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/global_route_hook.tcl

set block [ord::get_db_block]
source flow/extract.tcl
set before_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "eco_setup: before, worst setup slack %.3f ns on the slow extraction" $before_setup]
if {$before_setup >= $::env(ECO_SETUP_MARGIN)} {
  puts "eco_setup: setup slack already meets the margin of $::env(ECO_SETUP_MARGIN) ns, database unchanged"
  exit
}

# Record every cell but the fill with its master and place
set fill_masters $::env(FILL_CELLS)
set start [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair by sizing and buffering with the placement frozen
# Global routing estimates the long nets lighter than their extraction, so their weak drivers are sized
# here on the routed layout's own wires. No cell of the layout moves, no buffer is taken out and no
# logic is rebuilt, so only the nets of the changed cells are routed again.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_buffer_removal -skip_pin_swap \
  -skip_remap -skip_gate_cloning -skip_placing_again

# Find the new and resized cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend changed $inst
    incr added
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  }
}
set removed 0
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco_setup: $added cells added, $resized resized, $removed removed"
if {$removed > 0} {
  utl::error FLW 31 "setup repair removed $removed cells, which this stage does not route again"
}

# Legalize the changed cells among the locked others
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $changed $inst] >= 0} continue
  if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 32 "legalization moved $moved cells of the routed layout"
}

# Route the nets of the changed cells again
set rerouted 0
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
filler_placement $fill_masters
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_eco_setup.rpt
detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc_eco_setup.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect
puts "eco_setup: [llength $changed] cells changed, [dict size $nets] nets routed again ($rerouted had wires)"

# Time the result on a new extraction
source flow/extract.tcl
puts [format "eco_setup: after, worst setup slack %.3f ns on the slow extraction" [expr {[sta::worst_slack_cmd max] * 1e9}]]
write_db $::env(ECO_DB)
