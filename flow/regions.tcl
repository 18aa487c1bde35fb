# Bank and crossbar register regions

source $::env(FLOORPLAN_DIR)/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc make_group {name box dbu} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

proc check_members {name members} {
  if {$members == 0} {
    utl::error FLW 20 "region $name found no registers; were they renamed?"
  }
}

# Keep each bank's read registers beside its data outputs
# The macro's output comes late in the cycle and goes straight into these registers. Left free, the
# placer drew them and the rest of the bank towards the drain, up to a bank's width east of their
# macro, and the bank's own nets then crossed the upper bank row. The placer keeps other cells out
# of a region, so each one is a strip of a few rows along the macro's pins.
dict for {bank box} $plan_read {
  set group [make_group bank_read$bank $box $dbu]
  set members 0
  foreach inst [$block getInsts] {
    if {![regexp {^gen_bank\\?\[(\d)\\?\][./]u_tile_bank[./]rdata_q} [$inst getName] -> owner]} continue
    if {$owner == $bank} {
      $group addInst $inst
      incr members
    }
  }
  check_members bank_read$bank $members
  puts "regions: bank_read$bank holds $members read registers"
}

# Put the crossbar's output registers for each column over its way down
# Their wires to the banks cross the upper bank row, which they can do only in the gaps between the banks
# or in the corridor. Left to the placer, they gathered over one gap and overflowed it.
set widths {valid 1 addr 9 data 32}
dict for {column box} $plan_transport {
  set group [make_group bank_transport$column $box $dbu]
  set members 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_bank_crossbar[./]fill_(valid|addr|data)\\?\[(\d+)\\?\]} [$inst getName] -> field bit]} continue
    if {[expr {$bit / [dict get $widths $field]}] in [list $column [expr {$column + 4}]]} {
      $group addInst $inst
      incr members
    }
  }
  check_members bank_transport$column $members
  puts "regions: bank_transport$column holds $members crossbar registers of banks $column and [expr {$column + 4}]"
}

# Land the fill data in each column's bank registers at the foot of the same way down
# Left free, the two banks of a column pulled these registers along the middle band and back across
# another gap.
dict for {column box} $plan_landing {
  set group [make_group bank_landing$column $box $dbu]
  set members 0
  foreach inst [$block getInsts] {
    if {![regexp {^gen_bank\\?\[(\d)\\?\][./]u_tile_bank[./]fetch_} [$inst getName] -> bank]} continue
    if {$bank % 4 == $column} {
      $group addInst $inst
      incr members
    }
  }
  check_members bank_landing$column $members
  puts "regions: bank_landing$column holds $members fetch registers of banks $column and [expr {$column + 4}]"
}
