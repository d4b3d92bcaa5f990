source flow/spmv_tile/setup.tcl
source flow/lib/tile_query.tcl

# A channel too narrow for a spine carries wires only: its short rows and their
# end cells go, so that no cell is placed where it could not be reached.
set block [ord::get_db_block]
foreach west [lrange $::tile::lanes 0 end-1] east [lrange $::tile::lanes 1 end] {
  lassign [tile::inst_box [tile::inst $west]] wx0 wy0 wx1 wy1
  lassign [tile::inst_box [tile::inst $east]] ex0 ey0 ex1 ey1
  if {$ex0 - $wx1 >= $::tile::gap_limit} {
    continue
  }
  set low [expr {max($wy0, $ey0)}]
  foreach inst [$block getInsts] {
    lassign [tile::inst_box $inst] x0 y0 x1 y1
    if {$x0 >= $wx1 && $x1 <= $ex0 && $y0 >= $low} {
      odb::dbInst_destroy $inst
    }
  }
  set removed 0
  foreach row [$block getRows] {
    lassign [tile::box [$row getBBox]] x0 y0 x1 y1
    if {$x0 >= $wx1 && $x1 <= $ex0 && $y0 >= $low} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "removed $removed rows between $west and $east"
}

source flow/spmv_tile/spine.tcl

# The spine channels hold the spine registers, their repeaters and their clock
# leaves. A soft blockage keeps the global placer's other logic out of them,
# while repair and clock buffers may still be legalized there.
foreach west [lrange $::tile::lanes 0 end-1] east [lrange $::tile::lanes 1 end] {
  lassign [tile::inst_box [tile::inst $west]] wx0 wy0 wx1 wy1
  lassign [tile::inst_box [tile::inst $east]] ex0 ey0 ex1 ey1
  if {$ex0 - $wx1 < $::tile::gap_limit} {
    continue
  }
  set blockage [odb::dbBlockage_create $block [tile::dbu $wx1] [tile::dbu [expr {max($wy0, $ey0)}]] \
    [tile::dbu $ex0] [tile::dbu [expr {min($wy1, $ey1)}]]]
  $blockage setSoft
  puts "soft placement blockage between $west and $east"
}
