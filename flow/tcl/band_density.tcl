# ---------------------------------------------------------------------------
# band_density.tcl : cell utilization map of the top's band
# ---------------------------------------------------------------------------

# report_band_density BIN prints the standard cells' share of each BIN by
# BIN um square over the rows, in percent of the row area in the square,
# with fillers, decaps and tap cells left out. The detailed router stalls
# where this share runs far above the band's mean.
proc report_band_density {{bin_um 10}} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set bin   [expr {$bin_um * $dbu}]

  # Row area per bin
  array set row_area {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
        set dx [expr {min([$box xMax], ($x + 1) * $bin) - max([$box xMin], $x * $bin)}]
        set dy [expr {min([$box yMax], ($y + 1) * $bin) - max([$box yMin], $y * $bin)}]
        if {![info exists row_area($x,$y)]} { set row_area($x,$y) 0.0 }
        set row_area($x,$y) [expr {$row_area($x,$y) + double($dx) * $dy}]
      }
    }
  }

  # Cell area per bin, by the cell's centre
  array set cell_area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    if {![info exists cell_area($x,$y)]} { set cell_area($x,$y) 0.0 }
    set cell_area($x,$y) [expr {$cell_area($x,$y) + double([$box getDX]) * [$box getDY]}]
  }

  # Map, north at the top
  set columns [lsort -integer -unique [lmap key [array names row_area] {lindex [split $key ,] 0}]]
  set lines   [lsort -integer -unique -decreasing [lmap key [array names row_area] {lindex [split $key ,] 1}]]
  set peak 0
  set total_cells 0.0
  set total_rows  0.0
  puts "band utilization per $bin_um um bin, percent (y in um)"
  foreach y $lines {
    set text [format "%5.0f " [expr {double($y) * $bin_um}]]
    foreach x $columns {
      if {![info exists row_area($x,$y)] || $row_area($x,$y) < 0.25 * $bin * $bin} {
        append text "   ."
        continue
      }
      set used 0.0
      if {[info exists cell_area($x,$y)]} { set used $cell_area($x,$y) }
      set share [expr {round(100.0 * $used / $row_area($x,$y))}]
      set peak  [expr {max($peak, $share)}]
      set total_cells [expr {$total_cells + $used}]
      set total_rows  [expr {$total_rows + $row_area($x,$y)}]
      append text [format "%4d" $share]
    }
    puts $text
  }
  puts [format "band utilization mean: %.0f%%, peak: %d%%" [expr {100.0 * $total_cells / $total_rows}] $peak]
}

read_db $::env(BAND_DB)
report_band_density
