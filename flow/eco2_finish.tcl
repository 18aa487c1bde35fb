# Final views of ECO 2

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set results $::env(ECO_RESULTS)
write_db $results/6_final.odb

# The router's own rule check on the spliced wiring, which holds vias that the splice put back, against
# the same check on the start, whose violations at the die's notch and edge the ECO leaves as they are
proc violations {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set found {}
  foreach {all type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    lappend found "$type | $sources | $box"
  }
  return $found
}
detailed_route -check_only -output_drc $results/eco2_final_drc.rpt -verbose 0
set final [violations $results/eco2_final_drc.rpt]
set start_script [open $results/eco2_start_check.tcl w]
puts $start_script "foreach lef {$::env(ECO_LEFS)} { read_lef \$lef }"
puts $start_script "read_def $::env(ECO_START_DEF)"
puts $start_script "detailed_route -check_only -output_drc $results/eco2_start_drc.rpt -verbose 0"
close $start_script
exec $::env(ECO_PNR) -exit $results/eco2_start_check.tcl > $results/eco2_start_check.log 2>@1
set start [violations $results/eco2_start_drc.rpt]
set new {}
foreach item $final {
  set index [lsearch -exact $start $item]
  if {$index < 0} {
    lappend new $item
  } else {
    set start [lreplace $start $index $index]
  }
}
puts "eco2_finish: [llength $final] violations in the router's check of the spliced wiring, [llength $new] of them not in the start's"
foreach item $new {
  puts "eco2_finish: new violation $item"
}
if {[llength $new]} {
  utl::error FLW 88 "eco2_finish: the spliced wiring breaks the router's rules, see $results/eco2_final_drc.rpt"
}

# Leave fill, antenna, tap and other physical cells out of the netlist
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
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
# Keep the start's constraints, which the ECO does not change
set ::clock_tree_built 1
source $::env(ECO_SDC)
write_sdc $results/6_final.sdc
puts "eco2_finish: wrote $results/6_final.odb, .v and .sdc"
