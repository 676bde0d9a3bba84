# Signal pins at the routing layer's own width. The layers' width tables allow
# the minimum width and a few wide ones, and the router breaks the table
# wherever it lands on a pin of twice the minimum width.
proc pins_narrow_to_layer_width {} {
  set block [ord::get_db_block]
  set narrowed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set status [$bpin getPlacementStatus]
      set shapes {}
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set half [expr {[$layer getWidth] / 2}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set middle [expr {($y0 + $y1) / 2}]
          set y0 [expr {$middle - $half}]
          set y1 [expr {$middle + $half}]
        } else {
          set middle [expr {($x0 + $x1) / 2}]
          set x0 [expr {$middle - $half}]
          set x1 [expr {$middle + $half}]
        }
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      }
      $bpin setPlacementStatus $status
      incr narrowed
    }
  }
  puts "floorplan: $narrowed pins narrowed to their layer's width"
}
