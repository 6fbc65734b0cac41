# ---------------------------------------------------------------------------
# repeater_rows.tcl : north-wire repeaters in the channel rows
# ---------------------------------------------------------------------------
# The channel rows are blocked in global placement. Their repeaters are
# then placed with every other cell held, and the rows are cut down to the
# sites that the repeaters and taps take, so that no later legalization can
# put another cell there.

# Row spans by their lower edge
proc rows_by_y {} {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# buffer_net NET MASTER X Y NAME: a buffer inserted on a net at a place, as dbInst
proc buffer_net {net master x y name} {
  set inserted [insert_buffer \
    -buffer_cell $master \
    -net         [sta::find_net [$net getName]] \
    -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name \
    -net_name    ${name}_net]
  return [[ord::get_db_block] findInst [get_full_name $inserted]]
}

# Blockages that hold rows, lowest first
proc repeater_blockages {} {
  set block [ord::get_db_block]
  set rows_by_y [rows_by_y]
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set holds_rows 0
    dict for {y spans} $rows_by_y {
      if {$y < [$box yMin] || $y >= [$box yMax]} continue
      foreach span $spans {
        if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { set holds_rows 1 }
      }
    }
    if {$holds_rows} { lappend found $blockage }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $found]
}

# Row nearest y inside an area
proc repeater_row_y {area y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y < [lindex $area 1] || $row_y >= [lindex $area 3]} continue
    if {$best eq "" || abs($row_y - $y) < abs($best - $y)} { set best $row_y }
  }
  return $best
}

# Only the given cells move, everything else is held while they are
# legalized.
proc place_in_repeater_rows {insts} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  set areas {}
  foreach blockage [repeater_blockages] {
    set box [$blockage getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Cells packed against the row's west tap
  # A cell shares its row's well with a tap only through abutting cells,
  # and the rows are cut to their cells below, so a repeater that stood
  # apart in its row had no tap on its well (5,604 cells in top route 25).
  # The repeaters of each row in an area are moved west, in their order,
  # to abut the tap at the row's west end. Cells that global placement left
  # in an area are not counted here; the band takes them afterwards.
  set rows_by_area [dict create]
  set row_insts [dict create]
  foreach inst $insts { dict set row_insts $inst 1 }
  foreach inst [$block getInsts] {
    if {![dict exists $row_insts $inst] && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set index 0
    foreach area $areas {
      lassign $area left bottom right top
      if {[$box yMin] >= $bottom && [$box yMin] < $top && [$box xMin] >= $left && [$box xMax] <= $right} {
        dict lappend rows_by_area $index,[$box yMin] $inst
      }
      incr index
    }
  }
  set packed 0
  dict for {key row_cells} $rows_by_area {
    set row_cells [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_cells]
    set first [lindex $row_cells 0]
    if {![string match TAPCELL* [[$first getMaster] getName]]} {
      error "repeater row at [ord::dbu_to_microns [lindex [split $key ,] 1]] um has no tap at its west end"
    }
    set x [[$first getBBox] xMax]
    foreach inst [lrange $row_cells 1 end] {
      if {[string match TAPCELL* [[$inst getMaster] getName]]} break
      $inst setLocation $x [[$inst getBBox] yMin]
      set x [[$inst getBBox] xMax]
      incr packed
    }
  }
  puts "repeater row cells packed against their taps: $packed"

  # The packed cells and the taps they abut keep no free site beside them
  set row_cells [concat {*}[dict values $rows_by_area]]
  set_placement_padding -instances [get_cells [lmap inst $row_cells {$inst getName}]] -left 0 -right 0
  foreach inst $insts {
    $inst setPlacementStatus LOCKED
  }

  # Rows cut to their cells
  # Each row keeps the runs of abutting cells of its own area, the west tap
  # with the packed cells and the east tap.
  foreach row [$block getRows] {
    set box [$row getBBox]
    set found -1
    set index 0
    foreach area $areas {
      lassign $area left bottom right top
      if {[$box yMin] >= $bottom && [$box yMin] < $top && [$box xMin] >= $left && [$box xMax] <= $right} { set found $index }
      incr index
    }
    if {$found < 0} continue
    set site   [$row getSite]
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [$box yMin]
    set step   [$site getWidth]
    odb::dbRow_destroy $row
    if {![dict exists $rows_by_area $found,$y]} continue
    set spans {}
    set cells [lmap inst [dict get $rows_by_area $found,$y] {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]
    foreach span [lsort -integer -index 0 $cells] {
      lassign $span first last
      if {[llength $spans] && $first <= [lindex $spans end 1]} {
        lset spans end 1 [expr {max([lindex $spans end 1], $last)}]
      } else {
        lappend spans [list $first $last]
      }
    }
    set index 0
    foreach span $spans {
      lassign $span first last
      odb::dbRow_create $block ${name}_[incr index] $site $first $y $orient HORIZONTAL \
        [expr {($last - $first) / $step}] $step
    }
  }
}

# Rows of the band: the run of abutting rows around the die's mid-height
proc band_row_range {} {
  set block  [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ys     [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set index  0
  while {$index < [llength $ys] - 1 && [lindex $ys [expr {$index + 1}]] <= $middle} { incr index }
  set first $index
  while {$first > 0 && [lindex $ys $first] - [lindex $ys [expr {$first - 1}]] == $height} { incr first -1 }
  set last $index
  while {$last < [llength $ys] - 1 && [lindex $ys [expr {$last + 1}]] - [lindex $ys $last] == $height} { incr last }
  return [list [lindex $ys $first] [expr {[lindex $ys $last] + $height}]]
}

# Cells outside the band go to its nearest edge row at their own x. The
# legalizer searches only a limited distance, and the repeater rows give
# it rows far above the band, so a repair buffer left over a slice would
# otherwise not be placed.
proc pull_into_band {} {
  set block [ord::get_db_block]
  lassign [band_row_range] bottom top
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pulled 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {$y >= $bottom && $y < $top} continue
    $inst setLocation $x [expr {$y < $bottom ? $bottom : $top - $height}]
    incr pulled
  }
  puts "cells moved from outside the band to its edge: $pulled"
}
