# Final views of ECO 2

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set results $::env(ECO_RESULTS)
write_db $results/6_final.odb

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
