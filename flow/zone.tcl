# REGION TABLE ZONE
# Buffers that the repair put inside the fence join it, so that detailed
# placement keeps them there rather than moving them out of the zone.
set block [ord::get_db_block]
set region [$block findRegion region_table]
if {$region eq "NULL"} {
  error "the region table zone is missing"
}
set group [lindex [$region getGroups] 0]
set boxes [$region getBoundaries]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  foreach box $boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
utl::report "Region table zone: $joined repair cells joined the fence"
