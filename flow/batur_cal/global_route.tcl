# Routing resources

# The top's own logic is sparse, so little of the lower layers is held in
# reserve.
set_global_routing_layer_adjustment Metal2-Metal5 0.15

# Keep the top's nets off the partitions. Over a partition only TopMetal1 is
# free, and where its few tracks between the supply pins run short the
# router leaves nets on the partition's blocked layers. With TopMetal1
# obstructed there, the outer partitions' links run along the plain channel
# and up the side channel to the band, as the floorplan plans.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "chan_cal" } {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
