# ROWS
# The kit has no tap or end cap cells, so rows are only cut: under the
# macros and their 20 um halos, and where they would reach into the notch's
# keep-out, here at the north-west. A row that reaches it starts again east
# of the keep-out. Rows left between two halos would carry rails that no
# strap reaches, and rows in the notch would carry rails there.
cut_rows -halo_width_x 20 -halo_width_y 20

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr {([$die xMax] + [$die xMin]) / 2 + ([$core xMin] - [$die xMin])}]
set notch_y [expr {([$die yMax] + [$die yMin]) / 2 - ([$core yMin] - [$die yMin])}]
set removed 0
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y || [$box xMin] >= $notch_x} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set end_x [$box xMax]
  set start_x [expr {$origin_x + int(ceil(double($notch_x - $origin_x) / $site_width)) * $site_width}]
  set sites [expr {($end_x - $start_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start_x $origin_y $orient HORIZONTAL $sites $site_width
    incr shortened
  } else {
    incr removed
  }
}
utl::info FLW 921 "Rows at the notch: $shortened shortened, $removed removed"
