# Clock tree preparation of the unit top

# The platform estimates clock wires at the mean of all layers, far above the M5 that the
# south channel's trunk takes.
set_wire_rc -clock -layer M5

# Partition clock pins stay on the tree, so that the builder balances them against the
# insertion delay that each partition's view gives. Their pins must all be on clk.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
    utl::error FLW 7161 "[$inst getName]/clk is not on the clk port's net."
  }
}

# Station fences off
# The tree builder keeps its buffers out of every fence, and the s0 fence covers the whole top
# column, which left the column's and c2's leaf buffers in the south channel up to 160 um from
# their registers. Placement has put the stations in their areas by now, so the fences go.
foreach group [$block getGroups] {
  set region [$group getRegion]
  utl::info FLW 7165 "Fence [$group getName] removed with its [llength [$group getInsts]] cells in place."
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
