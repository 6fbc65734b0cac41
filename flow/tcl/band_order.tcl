# ---------------------------------------------------------------------------
# band_order.tcl : band blocks held in their planned areas
# ---------------------------------------------------------------------------
# The placer leaves the band's order to wire length, and a small change of
# the netlist reversed it at the keep-out (top placement 40). The registers
# and blocks whose places the plan derives are moved into their areas and
# fixed for the timing-driven placement, so that the rest of the band is
# placed around them. Areas are in microns.
#
# Fixed where they overlap, the cells made the timing-driven placement
# diverge (its wire length grew eightfold and its overflow stayed at 0.7),
# so the design is legalized before they are fixed. Moved only onto the
# nearest point of their area, they stood in dense strips along its edges,
# and the trial global route overflowed along those strips, so each group
# is spread over its area's width.

# Cells whose names begin with one of the prefixes, hierarchy escapes removed
proc cells_by_prefix {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# hold_in_area NAME PREFIXES AREA ?EXCLUDED?: the group's cells spread
# evenly over the area, in columns from west to east in their order by x,
# and within each column in their order by y. A column under one of the
# EXCLUDED boxes ends below it and takes fewer cells. Within its column
# each cell is stepped across the column's width by the golden ratio, so
# that the cells of a column do not all put their pins on the same
# vertical tracks.
# Spread over the width alone, each group kept the placer's y, and the
# groups whose areas overlap piled up at the same height: 725 scan
# flip-flops stood in 20 x 33 um above slice 1's pin edge, where the router
# left its last violations (top route 31).
proc hold_in_area {name prefixes area {excluded {}}} {
  set cells [cells_by_prefix $prefixes]
  if {![llength $cells]} { error "band order: no cells for $name ($prefixes)" }
  lassign [lmap value $area {ord::microns_to_dbu $value}] left bottom right top
  set count   [llength $cells]
  set width   [expr {$right - $left}]
  set columns [expr {max(1, int(round(sqrt($count * double($width) / ($top - $bottom)))))}]

  # Free height of each column
  set column_tops {}
  set free_height 0
  for {set column 0} {$column < $columns} {incr column} {
    set middle [expr {$left + $width * ($column + 0.5) / $columns}]
    set column_top $top
    foreach box $excluded {
      lassign [lmap value $box {ord::microns_to_dbu $value}] box_left box_bottom box_right box_top
      if {$middle > $box_left && $middle < $box_right && $box_bottom < $column_top} {
        set column_top [expr {max($bottom, $box_bottom)}]
      }
    }
    lappend column_tops $column_top
    incr free_height [expr {$column_top - $bottom}]
  }
  if {$free_height <= 0} { error "band order: no free height for $name" }

  # Columns filled in their order by x
  set order [lsort -integer -index 1 [lmap inst $cells {list $inst {*}[$inst getLocation]}]]
  set outside 0
  set first 0
  set filled_height 0
  for {set column 0} {$column < $columns} {incr column} {
    set column_top [lindex $column_tops $column]
    incr filled_height [expr {$column_top - $bottom}]
    set last [expr {int(round(double($count) * $filled_height / $free_height)) - 1}]
    set stack [lsort -integer -index 2 [lrange $order $first $last]]
    set first [expr {$last + 1}]
    set column_left [expr {$left + $width * $column / $columns}]
    set column_width [expr {$width / $columns}]
    set rank 0
    foreach entry $stack {
      lassign $entry inst x y
      set master [$inst getMaster]
      if {$x < $left || $x > $right - [$master getWidth]} { incr outside }
      set step [expr {fmod($rank * 0.618034, 1.0)}]
      set new_x [expr {min(max(int($column_left + ($column_width - [$master getWidth]) * $step), $left), $right - [$master getWidth])}]
      set new_y [expr {$bottom + int(($column_top - $bottom - [$master getHeight]) * ($rank + 0.5) / [llength $stack])}]
      $inst setLocation $new_x $new_y
      incr rank
    }
  }
  puts [format "band order: %-26s %4d cells, %4d from outside, %3d columns over x %.2f to %.2f, y %.2f to %.2f" \
    $name $count $outside $columns {*}[lmap index {0 2 1 3} {lindex $area $index}]]
  return $cells
}

# ---------------------------------------------------------------------------
# Areas from the floorplan
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
lassign [lmap value [band_row_range] {ord::dbu_to_microns $value}] band_bottom band_top
set band_rows [lmap row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < $band_bottom || [ord::dbu_to_microns [$box yMin]] >= $band_top} continue
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}]
set band_left  [tcl::mathfunc::min {*}[lmap span $band_rows {lindex $span 0}]]
set band_right [tcl::mathfunc::max {*}[lmap span $band_rows {lindex $span 1}]]

# Slot s holds slices 2s and 2s+1, one x span for both
set slot_spans {}
for {set slot 0} {$slot < 4} {incr slot} {
  set slice [$block findInst "g_slice\\\[[expr {2 * $slot}]\\\].u_slice"]
  if {$slice eq "NULL"} { error "band order: no slice in slot $slot" }
  lappend slot_spans [list [ord::dbu_to_microns [[$slice getBBox] xMin]] [ord::dbu_to_microns [[$slice getBBox] xMax]]]
}

# The keep-out's placement blockage is the one around its M1 obstruction
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M1"} continue
  foreach blockage [$block getBlockages] {
    set around [$blockage getBBox]
    if {[$around xMin] > [$box xMin] || [$around xMax] < [$box xMax] ||
        [$around yMin] > [$box yMin] || [$around yMax] < [$box yMax]} continue
    if {$keepout eq "" || [$around xMax] - [$around xMin] > [lindex $keepout 2] - [lindex $keepout 0]} {
      set keepout [list [$around xMin] [$around yMin] [$around xMax] [$around yMax]]
    }
  }
}
if {$keepout eq ""} { error "band order: no keep-out" }
lassign [lmap value $keepout {ord::dbu_to_microns $value}] keepout_left keepout_bottom keepout_right keepout_top

# The centre channel is the gap between slots 1 and 2
set centre_x [expr {([lindex $slot_spans 1 1] + [lindex $slot_spans 2 0]) / 2}]
set rst_pin  [[$block findBTerm rst_core_n] getBBox]
set rst_y    [ord::dbu_to_microns [expr {([$rst_pin yMin] + [$rst_pin yMax]) / 2}]]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
# Each column half's write and command registers stand between the half's
# two slices, in its slot. The keep-out stands in slot 2, whose half
# register is held west of it (plan review row 12).
set band_order_cells {}
for {set half 0} {$half < 4} {incr half} {
  lassign [lindex $slot_spans $half] left right
  if {$right > $keepout_left && $left < $keepout_right} { set right $keepout_left }
  lappend band_order_cells {*}[hold_in_area "column half $half" \
    [list "u_wr_fanout.g_half\[$half\]." "u_ret_path.g_half\[$half\]."] \
    [list $left $band_bottom $right $band_top]]
}

# Each column's return register stands within 24 um of the channel between
# its two slots. The east one is held between the keep-out and the east
# edge of slot 3 (plan review row 12). The trial global route beside the
# keep-out is not smooth in these areas: narrower ones left 15,790 to
# 16,432 overflow where these left 4,040 (top placement 41). Held east of
# the boundary alone, the west one drew all of slot 0's return lines
# across the band under the channel, where top route 32 kept two thirds of
# its router violations.
set return_reach 24.0
set west_boundary [expr {([lindex $slot_spans 0 1] + [lindex $slot_spans 1 0]) / 2}]
lappend band_order_cells {*}[hold_in_area "column 0 return" {u_ret_path.g_column[0].} \
  [list [expr {$west_boundary - $return_reach}] $band_bottom [expr {$west_boundary + $return_reach}] $band_top]]
lappend band_order_cells {*}[hold_in_area "column 1 return" {u_ret_path.g_column[1].} \
  [list $keepout_right $band_bottom [lindex $slot_spans 3 1] $band_top]]

# The register port and its reset stand under the centre channel, where the
# north wires and clk_csr reach the band. Left free, they went 95 um east
# of it, at the far end of the clk_csr wire (top placement 40).
set port_reach 16.0
set port_depth 24.0
set port_area [list [expr {$centre_x - $port_reach}] [expr {$band_top - $port_depth}] [expr {$centre_x + $port_reach}] $band_top]
lappend band_order_cells {*}[hold_in_area "register port" {u_csr. u_csr_bridge. u_csr_reset.} $port_area]

# The core reset synchronizer stands at the west end of the band beside
# rst_core_n, because it gates req_ready there. At the east edge it missed
# setup to req_ready by 11.2 ps (top route 28).
set reset_reach 10.0
lappend band_order_cells {*}[hold_in_area "core reset" {u_core_reset.} \
  [list $band_left [expr {$rst_y - $reset_reach}] [expr {$band_left + $reset_reach}] [expr {$rst_y + $reset_reach}]]]

# The table, scheduler and credit counters stand at the centre, from 50 um
# west of the centre channel to slot 2's west edge. Left free, the table
# gathered at x = 70 to 90 um over slot 1's half register and the west
# return register, where top route 29 kept 2,720 of its 4,628 router
# violations. Within 20 um of the channel it filled the passage west of the
# keep-out and the trial global route overflowed there (top placement 42).
# Held up to the keep-out, it shared slot 2's half-register area, and after
# the route stage's repair that area's bins were the band's densest (up to
# 92% in 10 x 11 um bins, top route 30), where the router's markers stood.
# Its columns under the register port end below the port's area, which
# shared its east end with it (top route 31).
set sched_left [expr {$centre_x - 50.0}]
lappend band_order_cells {*}[hold_in_area "read scheduler" {u_read_sched.} \
  [list $sched_left $band_bottom [lindex $slot_spans 2 0] $band_top] [list $port_area]]

# Merge register on the west half of the west return register's area,
# realign and output registers from there to the west end, beside the
# completion pins
set merge_left [expr {$west_boundary - $return_reach}]
lappend band_order_cells {*}[hold_in_area "merge" {u_ret_path.u_merge.} \
  [list $merge_left $band_bottom $west_boundary $band_top]]
lappend band_order_cells {*}[hold_in_area "realign and output" {u_ret_path.u_realign. u_ret_path.u_cpl_out.} \
  [list $band_left $band_bottom $merge_left $band_top]]

# Legalized, then fixed
pull_into_band
detailed_placement -max_displacement {100 90}
foreach inst $band_order_cells {
  $inst setPlacementStatus FIRM
}
puts "band order: [llength $band_order_cells] cells legalized and fixed"
