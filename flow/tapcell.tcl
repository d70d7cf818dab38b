# Rows are cut around every placement blockage as well as the macros, so no
# Metal1 rail enters the receiver macro's halo.
cut_rows
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] ||
         [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } {
      continue
    }
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set origin_x [$row_box xMin]
    set origin_y [$row_box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set left_sites [expr { ([$box xMin] - $origin_x) / $site_w }]
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_l $site $origin_x $origin_y $orient HORIZONTAL \
        $left_sites $site_w
    }
    set right_x [expr { $origin_x + ((([$box xMax] - $origin_x) + $site_w - 1) / $site_w) * $site_w }]
    set right_sites [expr { ([$row_box xMax] - $right_x) / $site_w }]
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_r $site $right_x $origin_y $orient HORIZONTAL \
        $right_sites $site_w
    }
  }
}
