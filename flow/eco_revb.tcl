# Revision B pixel stream ECO

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB_IN)
set ::REVISION B
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOORPLAN_DIR)/plan.tcl
source flow/global_route_hook.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)

# Record the cells of revision A
set start_cells [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Record the spare cells, which stay held after each repair below releases its holds
set spare_cells {}
if {[info exists ::env(SPARES)] && $::env(SPARES) ne ""} {
  set spare_cells [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]} continue
    set inst
  }]
  puts "eco_revb: [llength $spare_cells] spare cells held"
}

# Find the pixel ports in their east edge order, south to north
set pixel_terms [lmap entry [lsort -real -index 0 [lmap term [$block getBTerms] {
  if {![string match pix_* [$term getName]]} continue
  list [[$term getBBox] yMin] $term
}]] { lindex $entry 1 }]
set touched_nets [lmap term $pixel_terms { $term getNet }]
puts "eco_revb: [llength $pixel_terms] pixel ports, [llength $touched_nets] nets touched"

# Open the incremental global route before any edit
global_route -start_incremental

# Remove the wires of the pixel nets
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Find the power grid's Metal2 shapes along the south edge
set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"Metal2" ni $layers || [$box yMin] > 2 * $dbu} continue
      lappend blocked [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
}

# Choose the pin pitch and start that clear the grid, nearest the corridor's centre
# The grid's via stacks stand 75.6 um apart on the south edge, so a pitch of nine tracks puts a pin on
# one of them whatever the start. Wider pitches are tried in turn.
lassign $plan_corridor corridor_x0 - corridor_x1 -
set track 0.48
set clearance 0.5
set count [llength $pixel_terms]
set centre [expr {($corridor_x0 + $corridor_x1) / 2.0}]
set first ""
foreach tracks {9 10 11 12} {
  set pitch [expr {$tracks * $track}]
  set span [expr {$pitch * ($count - 1)}]
  set best ""
  for {set start [expr {int(ceil(($corridor_x0 + 2.0) / $track))}]} \
      {$start * $track + $span <= $corridor_x1 - 2.0} {incr start} {
    set x0 [expr {$start * $track}]
    set clear 1
    for {set index 0} {$index < $count && $clear} {incr index} {
      set x [expr {$x0 + $index * $pitch}]
      foreach range $blocked {
        lassign $range low high
        if {$x + 0.1 + $clearance > $low && $x - 0.1 - $clearance < $high} {
          set clear 0
          break
        }
      }
    }
    set offset [expr {abs($x0 + $span / 2.0 - $centre)}]
    if {$clear && ($best eq "" || $offset < $best)} {
      set best $offset
      set first $x0
    }
  }
  if {$first ne ""} break
}
if {$first eq ""} {
  puts "eco_revb: no pin pitch clears the power grid in the corridor"
  exit 1
}

# Move the pixel pins to the foot of the southeast corridor
# The pins stand on the Metal2 tracks, west to east in the order that the east edge had from south
# to north.
set index 0
foreach term $pixel_terms {
  set x [expr {$first + $index * $pitch}]
  place_pin -pin_name [$term getName] -layer Metal2 -location [list $x 0.5] -pin_size {0.2 1.0}
  incr index
}
puts [format "eco_revb: pins placed from x %.2f to %.2f um at the south edge, %d tracks apart" \
  $first $x $tracks]

# Move pix_tready's input buffer to its new pin and the gates that it drives beside it, where
# REVB_INPUT_AT_PIN is set
# Left at revision A's pin on the east edge, the buffer and its gates stood 367 um up the corridor from
# the south pin, and the board's driver took that wire alone.
set moved_cells {}
if {[info exists ::env(REVB_INPUT_AT_PIN)] && $::env(REVB_INPUT_AT_PIN) ne ""} {
  set ready_term [$block findBTerm pix_tready]
  set input_buffer ""
  foreach iterm [[$ready_term getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set input_buffer [$iterm getInst]
    }
  }
  if {$input_buffer eq ""} {
    puts "eco_revb: pix_tready drives no cell"
    exit 1
  }
  set first_gates {}
  foreach iterm [$input_buffer getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      set gate [$load getInst]
      if {$gate ne $input_buffer && [$gate findITerm CLK] eq "NULL" && [lsearch -exact $first_gates $gate] < 0} {
        lappend first_gates $gate
      }
    }
  }
  set pin_box [$ready_term getBBox]
  set core [$block getCoreArea]
  set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$input_buffer getMaster] getWidth] / 2}]
  set y [$core yMin]
  $input_buffer setLocation $x $y
  lappend moved_cells $input_buffer
  set index 0
  foreach gate $first_gates {
    set gate_x [expr {$x + (($index % 2) ? 1 : -1) * (($index / 2) + 1) * [[$gate getMaster] getWidth]}]
    $gate setLocation $gate_x [expr {$y + $row_step}]
    lappend moved_cells $gate
    incr index
  }
  puts [format "eco_revb: %s moved to x %.2f um at the pix_tready pin, %d first gates beside it" \
    [$input_buffer getName] [expr {double($x) / $dbu}] [llength $first_gates]]
}

# Buffer the pixel nets where the longer wire needs it
# Every other net and cell is held by dont_touch during the repair, so that only the moved nets get
# buffers, and released before routing because the router leaves dont_touch nets alone.
foreach net [$block getNets] {
  if {[lsearch -exact $touched_nets $net] < 0} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}

# Repair setup in the logic between pix_tready and its registers
# Revision B's budget leaves this cone 0.8 ns less, and on the new floorplan its registers sit in the
# core band, 400 to 600 um from the south edge. Only the cone's gates and nets may change: registers,
# clock buffers and every other cell are held.
set cone {}
foreach cell [get_fanout -from [get_ports pix_tready] -flat -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst findITerm CLK] ne "NULL"} continue
  lappend cone $inst
}
set cone_nets {}
foreach inst $cone {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cone_nets [$iterm getNet]
    }
  }
}
lappend cone_nets [$block findNet pix_tready]
foreach net [$block getNets] {
  if {[lsearch -exact $cone_nets $net] < 0} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $cone $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
puts "eco_revb: [llength $cone] gates between pix_tready and its registers may be sized or buffered"
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,buffer"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}

# Legalize the new cells around the locked revision A cells
# Remove and place the fill again only when the repair adds cells, because every new fill cell takes
# a new name.
set new_insts [lmap inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]
      && [dict get $start_masters [$inst getName]] eq [[$inst getMaster] getName]} continue
  set inst
}]
set new_insts [concat $new_insts [lmap inst $moved_cells {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  set inst
}]]
puts "eco_revb: [llength $new_insts] cells added or resized by the repair"

# Route again every net of an added or resized cell
set rerouted 0
foreach inst $new_insts {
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
puts "eco_revb: $rerouted nets of the repaired cells unrouted for the router"
if {[llength $new_insts] > 0} {
  set fill_masters $::env(FILL_CELLS)
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0 || [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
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
}

# Close the incremental global route
global_route -end_incremental -congestion_report_file $reports/congestion_revb.rpt

# Route the pixel nets in detail
detailed_route -output_drc $reports/5_route_drc_revb.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect

# Report the cells added and moved
set added 0
set moved 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  incr placed
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts [format "eco_revb: %d cells added, %d moved, of %d placed cells (%.3f %%)" $added $moved $placed \
  [expr {100.0 * ($added + $moved) / $placed}]]

# Report the pixel ports at revision B's budget
estimate_parasitics -placement
set outputs [get_ports {pix_tvalid pix_tlast pix_tdata[*]}]
report_checks -to $outputs -path_delay max -digits 3
report_checks -from [get_ports pix_tready] -path_delay max -digits 3
set worst_out [get_property [lindex [find_timing_paths -to $outputs -path_delay max -sort_by_slack] 0] slack]
set worst_in [get_property [lindex [find_timing_paths -from [get_ports pix_tready] -path_delay max -sort_by_slack] 0] slack]
puts [format "eco_revb: pixel outputs %.3f ns, pix_tready %.3f ns, placement wires" $worst_out $worst_in]

# Write the revision B database, DEF, netlist and constraints
file mkdir $results
write_db $results/6_final.odb
write_def $results/6_final.def

# Leave fill, antenna, tap and other physical cells out of the netlist
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH ENDCAP* COVER* RING PAD_SPACER}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set physical [expr {[get_lib_cells -quiet [$master getName]] eq ""}]
    foreach pattern $physical_types {
      if {[string match $pattern $type]} {
        set physical 1
      }
    }
    if {$physical} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v
write_sdc $results/6_final.sdc
puts "eco_revb: wrote $results/6_final.odb, .def, .v and .sdc"
