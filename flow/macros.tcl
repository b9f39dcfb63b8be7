source [file join [file dirname [info script]] geometry.tcl]

# MACROS
foreach macro [macro_plan] {
  lassign $macro name x y orientation
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    error "macro $name is not in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# REGION TABLE ZONE
# An L-shaped fence around the inside corner: a band below the notch's edge
# and a block above it on the left, ZONE_GAP clear of the table rows, sized
# for the region table's cells at REGION_DENSITY.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [l_outline]
dict with outline {}
lassign [master_size $::env(TABLE_MACRO)] table_width table_height

set members {}
set area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $::env(REGION_ZONE_CELLS) {
    if {[string match $pattern $name] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      break
    }
  }
}
if {[llength $members] == 0} {
  error "no cell matches REGION_ZONE_CELLS ($::env(REGION_ZONE_CELLS))"
}

set zone_area [expr {$area / $::env(REGION_DENSITY)}]
set side [expr {sqrt($zone_area / 3.0)}]
set down [expr {min($side, $yi - $y0 - $table_height - $::env(ZONE_GAP))}]
set up [expr {min($side, $y1 - $table_height - $yi - $::env(ZONE_GAP))}]
set reach [expr {$zone_area / (2.0 * $down + $up)}]
set left [expr {0.432 * round(max($x0, $xi - $reach) / 0.432)}]
set right [expr {0.432 * round(min($x1, $xi + $reach) / 0.432)}]
set bottom [expr {$yi - 0.27 * round($down / 0.27)}]
set top [expr {$yi + 0.27 * round($up / 0.27)}]

set region [odb::dbRegion_create $block region_table]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [microns $left] [microns $bottom] [microns $right] [microns $yi]
odb::dbBox_create $region [microns $left] [microns $yi] [microns $xi] [microns $top]
set group [odb::dbGroup_create $region region_table]
foreach inst $members {
  $group addInst $inst
}
utl::report [format "Region table zone: %d cells, %.1f um2, fence x %.2f to %.2f below the corner, %.2f to %.2f above, y %.2f to %.2f" \
  [llength $members] $area $left $right $left $xi $bottom $top]
