# Path classes of the speed grade

foreach name {CLASSES_DEF CLASSES_LEFS CLASSES_LIBS CLASSES_SDC CLASSES_CORNER} {
  if {![info exists ::env($name)]} {
    puts "path_classes: FAIL $name is not set"
    exit 1
  }
}
foreach lef $::env(CLASSES_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLASSES_LIBS) {
  read_liberty $lib
}
read_def $::env(CLASSES_DEF)
# A layout with extraction has its clock tree, timed propagated; a placement has none, timed with ideal clocks
set routed [expr {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(CLASSES_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $::env(CLASSES_SPEF)
  set wires "extraction"
} else {
  if {[info exists ::env(CLASSES_RC)] && $::env(CLASSES_RC) ne ""} {
    source $::env(CLASSES_RC)
  }
  estimate_parasitics -placement
  set wires "placement estimates, ideal clocks"
}
set corner $::env(CLASSES_CORNER)
set period [get_property [get_clocks clk_core] period]
puts "path_classes: $::env(CLASSES_DEF), $corner corner, $wires, clk_core period $period ns"

# Pins of the path classes
proc cells {pattern} {
  return [get_cells -quiet $pattern]
}
proc pins {pattern} {
  return [get_pins -quiet $pattern]
}
set macros [get_cells -hierarchical -quiet -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
set macro_pins_in {}
set read_pins {}
foreach macro $macros {
  foreach pin [get_pins -quiet -of_objects $macro] {
    set pin_name [get_property $pin lib_pin_name]
    if {[regexp {^[AB]_(MEN|REN|WEN|ADDR|DIN|BM)} $pin_name]} {
      lappend macro_pins_in $pin
    } elseif {[regexp {^[AB]_DOUT} $pin_name]} {
      lappend read_pins $pin
    }
  }
}
puts "path_classes: [llength $macros] SRAMs, [llength $macro_pins_in] inputs and [llength $read_pins] read data pins"

# Bank merge loop: the registered read data, the two forwarded writes, the merge operand and the source selects,
# through the nibble-wise max, back into the last write and onto port B's write data
set merge_starts {}
foreach register {rdata_q last_write_data_q older_write_data_q merge_data_q use_read_q forward_last_q forward_older_q} {
  lappend merge_starts {*}[cells "gen_bank*u_tile_bank.$register*"]
}
# Both classes end on data and gate enable pins only, so that their hold is not a scan stitch.
set merge_ends [concat [pins "gen_bank*u_tile_bank.last_write_data_q*/D"] [pins "gen_bank*u_tile_bank.u_ram.u_macro/B_DIN*"]]

# Stall: the crossbar's stall registers to every register they hold, in the span lanes, the warp lanes and the
# mesh ingress's node registers
set stall_starts [cells "u_bank_crossbar.lane_stall*"]
set stall_ends {}
foreach unit {gen_lane*u_span_lane.* gen_lane*u_warp_lane.* u_mesh_ingress.node_top* u_mesh_ingress.node_bottom*} {
  lappend stall_ends {*}[pins "$unit/D"] {*}[pins "$unit/GATE"]
}
puts "path_classes: [llength $merge_starts] merge loop starts, [llength $merge_ends] ends, [llength $stall_starts] stall registers"
foreach {name objects} [list merge_starts $merge_starts merge_ends $merge_ends stall_starts $stall_starts stall_ends $stall_ends] {
  if {![llength $objects]} {
    puts "path_classes: FAIL $name matches nothing"
    exit 1
  }
}

# Each class: name, -from objects, -through objects, -to objects (empty for none)
set classes [list \
  [list sram_read {} $read_pins {}] \
  [list sram_inputs {} {} $macro_pins_in] \
  [list bank_merge_loop $merge_starts {} $merge_ends] \
  [list crossbar_grant_to_macro [cells "u_bank_crossbar.*"] {} $macro_pins_in] \
  [list stall_to_lanes $stall_starts {} $stall_ends] \
  [list mesh_rows_to_lanes [cells "u_mesh_ingress.*"] {} [cells "gen_lane*"]] \
  [list mesh_ingress_inner [cells "u_mesh_ingress.*"] {} [cells "u_mesh_ingress.*"]] \
  [list lanes_to_mesh [cells "gen_lane*"] {} [cells "u_mesh_ingress.*"]] \
  [list mesh_read_to_row_sums [concat [cells "u_mesh_ingress.buffer*_node*"] [cells "u_mesh_ingress.read_buffer*"] \
    [cells "u_mesh_ingress.node_previous*"]] {} [pins "u_mesh_ingress.gen_row*sums*/D"]] \
  [list stream_inputs [get_ports {trap_t* mesh_tvalid mesh_tdata* mesh_tlast}] {} {}] \
  [list stream_outputs {} {} [get_ports {trap_tready mesh_tready}]] \
  [list pix_tready [get_ports pix_tready] {} {}] \
  [list pixel_outputs {} {} [get_ports {pix_tvalid pix_tdata* pix_tlast}]] \
  [list ring_to_core [get_clocks clk_ring] {} [get_clocks clk_core]] \
  [list core_to_ring [get_clocks clk_core] {} [get_clocks clk_ring]] \
  [list all_clk_core [get_clocks clk_core] {} [get_clocks clk_core]] \
]

set failed 0
foreach class $classes {
  lassign $class name from through to
  set args {}
  if {[llength $from]} { lappend args -from $from }
  if {[llength $through]} { lappend args -through $through }
  if {[llength $to]} { lappend args -to $to }
  if {![llength $args]} {
    puts "path_classes: FAIL $name: its pins match nothing"
    set failed 1
    continue
  }
  set row "path_classes: [format %-24s $name]"
  set delays {max min}
  if {[string match *_to_* $name] && [string match *ring* $name]} {
    # Crossings: their hold checks are cut by false paths, so only the bound is timed
    set delays {max}
  }
  foreach delay $delays {
    set path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $path]} {
      append row [format "  %s none" $delay]
      set failed 1
      continue
    }
    set path [lindex $path 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    append row [format "  %s %7.3f (%s -> %s)" [expr {$delay eq "max" ? "setup" : "hold"}] $slack $start $end]
  }
  puts $row
}

# Worst setup path into each macro's A_MEN and out of its A_DOUT, as JSON with the clock paths, for
# scripts/clock_windows.py: the clock arrival at the macro and at the registers that face it
if {[info exists ::env(CLASSES_OUT)] && $::env(CLASSES_OUT) ne ""} {
  file mkdir $::env(CLASSES_OUT)
  set index 0
  foreach macro $macros {
    set men {}
    set dout {}
    foreach pin [get_pins -quiet -of_objects $macro] {
      set pin_name [get_property $pin lib_pin_name]
      if {[regexp {^[AB]_MEN$} $pin_name]} {
        lappend men $pin
      } elseif {[regexp {^[AB]_DOUT} $pin_name]} {
        lappend dout $pin
      }
    }
    report_checks -to $men -path_delay max -format json > $::env(CLASSES_OUT)/macro${index}_men.json
    report_checks -through $dout -path_delay max -format json > $::env(CLASSES_OUT)/macro${index}_dout.json
    incr index
  }
  puts "path_classes: wrote the paths of $index macros to $::env(CLASSES_OUT)"
}
if {$failed} {
  puts "path_classes: FAIL"
  exit 1
}
puts "path_classes: done"
