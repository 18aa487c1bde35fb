# Capacitance repair on the routed database

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/global_route_hook.tcl

set block [ord::get_db_block]
set corner [sta::cmd_corner]
set share $::env(ECO_CAP_SHARE)

# Read each output pin's capacitance limit from the slow library
# A pin without a limit of its own takes the library's default. A scan flop's test_cell group names its
# pins again without limits, so the first entry of a pin stands.
set limits [dict create]
set channel [open [lindex $::env(ECO_LIBS) 0]]
set default_limit 0.0
set cell ""
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {default_max_capacitance\s*:\s*([\d.eE+-]+)} $line -> value]} {
    set default_limit $value
  } elseif {[regexp {^\s*cell\s*\(\s*"?([\w]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([\w]+)"?\s*\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*output} $line] && ![dict exists $limits $cell $pin]} {
    dict set limits $cell $pin $default_limit
  } elseif {$pin ne "" && [regexp {max_capacitance\s*:\s*([\d.eE+-]+)} $line -> value]} {
    dict set limits $cell $pin $value
  }
}
close $channel

# Extract at the slow corner with sign-off's capacitance scale
source flow/extract.tcl

# Find the drivers loaded beyond their share of the limit and the smallest stronger cell of their kind
set resize {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $limits $master] || ![regexp {^(.*)_(\d+)$} $master -> family drive]} continue
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![dict exists $limits $master $port] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set load [expr {[[get_nets -of_objects [get_pins [$inst getName]/$port]] capacitance $corner max] * 1e12}]
    if {$load <= $share * [dict get $limits $master $port]} continue
    set choice ""
    foreach candidate [lsort -dictionary [dict keys $limits ${family}_*]] {
      if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $candidate -> strength] || $strength <= $drive} continue
      if {[dict exists $limits $candidate $port] && $load <= $share * [dict get $limits $candidate $port]} {
        if {$choice eq "" || $strength < $choice_strength} {
          set choice $candidate
          set choice_strength $strength
        }
      }
    }
    puts [format "eco_capacitance: %s/%s (%s) drives %.1f fF of %.0f, %s" [$inst getName] $port $master \
      [expr {$load * 1000}] [expr {[dict get $limits $master $port] * 1000}] \
      [expr {$choice eq "" ? "no stronger cell of its kind" : "to $choice"}]]
    if {$choice ne ""} {
      lappend resize $inst $choice
    }
  }
}
if {[llength $resize] == 0} {
  puts "eco_capacitance: no driver over [expr {round($share * 100)}]% of its limit, database unchanged"
  exit
}

# Swap the cells, legalize them among the locked others and route their nets again
global_route -start_incremental
set swapped {}
foreach {inst choice} $resize {
  replace_cell [$inst getName] $choice
  lappend swapped $inst
}
set rerouted 0
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
set fill_masters $::env(FILL_CELLS)
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $swapped $inst] >= 0 || [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
remove_fillers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_masters
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_eco_capacitance.rpt
detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc_eco_capacitance.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect
puts "eco_capacitance: [llength $swapped] cells resized, $rerouted nets routed again"

write_db $::env(ECO_DB)
