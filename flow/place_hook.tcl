# Global placement hook

# Return stranded core logic to the core band
source flow/rescue_place.tcl

# Add the spare cell clusters where SPARES is set, ahead of the stitch so that their flops join the chains
if {[info exists ::env(SPARES)] && $::env(SPARES) ne ""} {
  source flow/spares.tcl
}

# Stitch the scan chains by the placement
source flow/scan_stitch.tcl

# Dissolve the configuration ring's fence once the ring is placed
# The fence holds the ring in the north arm through global placement. Left in place, it kept the clock
# tree's and the repairs' new buffers out, and they were legalized along its edge: in run 12's first
# try 132 leaf buffers of the ring's clocks and 350 repair buffers of its nets stood just outside it,
# where the arm's channel meets it, and global routing overflowed there. Detailed placement moves
# placed cells only a little, so without the fence the ring stays, and its buffers go beside it.
set ring_group [[ord::get_db_block] findGroup ring_fence]
if {$ring_group ne "NULL"} {
  set ring_region [$ring_group getRegion]
  foreach inst [$ring_group getInsts] {
    $ring_group removeInst $inst
  }
  odb::dbGroup_destroy $ring_group
  odb::dbRegion_destroy $ring_region
  puts "place_hook: ring fence dissolved after global placement"
}
