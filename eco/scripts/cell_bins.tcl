# An index of the block's cells by 5 um bins, and the cells whose outline
# meets a box: touching it (inclusive) or overlapping it (strict).
proc cell_bins_build {block} {
  global cell_bins cell_bin
  set cell_bin [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  array unset cell_bins
  array set cell_bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $cell_bin}]} {$x <= [$box xMax] / $cell_bin} {incr x} {
      for {set y [expr {[$box yMin] / $cell_bin}]} {$y <= [$box yMax] / $cell_bin} {incr y} {
        lappend cell_bins($x,$y) $inst
      }
    }
  }
}

proc cells_meeting {x0 y0 x1 y1 {strict 0}} {
  global cell_bins cell_bin
  set found {}
  for {set x [expr {$x0 / $cell_bin}]} {$x <= $x1 / $cell_bin} {incr x} {
    for {set y [expr {$y0 / $cell_bin}]} {$y <= $y1 / $cell_bin} {incr y} {
      if {![info exists cell_bins($x,$y)]} {
        continue
      }
      foreach other $cell_bins($x,$y) {
        set box [$other getBBox]
        if {$strict} {
          set meets [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
        } else {
          set meets [expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}]
        }
        if {$meets} {
          dict set found $other 1
        }
      }
    }
  }
  return [dict keys $found]
}
