# ---------------------------------------------------------------------------
# top_floorplan.tcl : die, slice array, band, keep-out and pins
# ---------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/tcl/stage_checks.tcl
read_db $::env(STAGE_INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]

# Slice outline
set slice_master [$db findMaster cpl_slice]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Die
# Four slices side by side above the band and four below it, every pin
# edge against the band, with 8.1 um channels between the slices and at
# the die's edges. Sizes are whole sites (0.054 um) and rows (0.27 um), so
# that the mirrored slices stay on the row grid. The band is 324 rows
# (87.48 um) tall, the most that keeps the die within 92,000 um2. At 268
# rows, which give the cut beside the keep-out about 2,790 tracks for
# 1,430 to 1,960 wires, the top's global route still overflowed there
# after 50 rounds (1,168, top placement 26). At 300 rows the route stage's
# global route after the tree's 5,003 hold buffers left 363 overflow at the
# band's lower edge beside the channel between slots 0 and 1 (top tree
# 21). Each row adds about 12 M2 and M4 tracks to the cut.
#
# The far register files' write lines run up and down every channel
# between slices, 288 in each inner one. The centre channel also takes
# the north wires (about 119), so it is 222 sites (11.988 um) wide.
set channel        8.1
set centre_channel 11.988
set band_height    87.48
set die_width      [expr {4 * $channel + $centre_channel + 4 * $slice_width}]
set die_height  [expr {2 * $channel + 2 * $slice_height + $band_height}]
set margin      1.08
initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set band_bottom [expr {$channel + $slice_height}]
set band_top    [expr {$band_bottom + $band_height}]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), band %.3f to %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $band_bottom $band_top]

# Slices
# Slice s stands in slot s/2 from the west, above the band when s is even
# and below it when odd, so that the two slices of a column half face each
# other across the band. The upper slices are placed R0 and the lower ones
# MX, so every pin edge faces the band and both slices of a slot have each
# pin at the same x.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpl_slice"} { lappend slices $inst }
}
if {[llength $slices] != 8} { error "found [llength $slices] cpl_slice instances, not 8" }

foreach inst $slices {
  if {![regexp {(\d+)\D*$} [$inst getName] -> slice]} { error "no slice index in [$inst getName]" }
  set slot [expr {$slice >> 1}]
  set x [expr {$channel + $slot * ($slice_width + $channel) + ($slot >= 2 ? $centre_channel - $channel : 0)}]
  if {$slice & 1} {
    set y      [expr {$band_bottom - $slice_height}]
    set orient MX
  } else {
    set y      $band_top
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# M6 over the slices
# The slice's abstract leaves M6 to its supply pins, so the top reserves the
# layer over every slice for the slice's own wires. It also stops the
# band's M6 straps at the slices, which pdngen otherwise runs across all
# eight. M7 over the slices is closed to signals after the grid is built.
set m6 [[$db getTech] findLayer M6]
foreach inst $slices {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Monitor keep-out
# The aging and thermal monitor takes a 30 um square at (W - W/3, H/2). It
# gets no cells and no signal wires on M1 to M5. The grid still crosses it.
set keepout_x [expr {$die_width - $die_width / 3 - 15.0}]
set keepout_y [expr {$die_height / 2 - 15.0}]
set keepout   [list $keepout_x $keepout_y [expr {$keepout_x + 30.0}] [expr {$keepout_y + 30.0}]]
set keepout_dbu [lmap value $keepout {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout_dbu
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f um" {*}$keepout]

# The nets that cross the keep-out on M6 and M7 drop to the band at its
# edges, where the detailed router left a third of its last violations
# among the cells (top route 15). Cells stay 2.16 um (8 rows) clear of it.
set keepout_halo 2.16
set placement_keepout [list [expr {$keepout_x - $keepout_halo}] [expr {$keepout_y - $keepout_halo}] \
                            [expr {$keepout_x + 30.0 + $keepout_halo}] [expr {$keepout_y + 30.0 + $keepout_halo}]]
set placement_keepout_dbu [lmap value $placement_keepout {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$placement_keepout_dbu

# Band only
# The die above and below the band is a hard placement blockage, so that
# placement and legalization never leave a cell over a slice or in a
# channel, where there are no rows. The blockage reaches four rows into
# the band on each side, because the wires to the slices' pins (about
# 1,040 on each pin edge) turn there. With cells up to the band's edge,
# the detailed router left most of its violations within 16 um of it (top
# route 10).
set edge_clearance 1.08
set rows_bottom [expr {$band_bottom + $edge_clearance}]
set rows_top    [expr {$band_top - $edge_clearance}]

# Repeater rows
# The north wires run about 165 um down the centre channel, too far for
# one driver (272 ps at the clk_csr root buffer, top route 19), and the far
# files' write lines up to 155 um along every channel between slices. Rows
# in each channel and in the north edge channel under the pins take their
# repeaters and nothing else. They keep four rows from every slice edge,
# and start 20 um from the band, so that the slices' wires that turn into
# the band's corner there meet no cells. A blockage keeps the band's logic
# out of them in global placement, and the placement stage then places the
# repeaters and cuts the rows down to the sites they take.
set centre_x        [expr {$die_width / 2}]
set centre_left     [expr {2 * $channel + 2 * $slice_width}]
set slice_clearance 1.08
set far_top         [expr {$die_height - $channel}]
set channels [list \
  [list 0 $channel] \
  [list [expr {$channel + $slice_width}] $channel] \
  [list $centre_left $centre_channel] \
  [list [expr {$centre_left + $centre_channel + $slice_width}] $channel] \
  [list [expr {$die_width - $channel}] $channel]]
set repeater_areas [list [list [expr {$centre_x - 15.0}] [expr {$far_top + $slice_clearance}] \
                               [expr {$centre_x + 15.0}] [expr {$die_height - $margin}]]]
foreach entry $channels {
  lassign $entry channel_left width
  set left  [expr {max($margin, $channel_left + $slice_clearance)}]
  set right [expr {min($die_width - $margin, $channel_left + $width - $slice_clearance)}]
  lappend repeater_areas \
    [list $left [expr {$band_top + 20.0}] $right [expr {$far_top + $slice_clearance}]] \
    [list $left [expr {$channel - $slice_clearance}] $right [expr {$band_bottom - 20.0}]]
}
set repeater_areas [lmap area $repeater_areas {
  lassign $area left bottom right top
  set site 0.054
  set row  0.27
  list [expr {$margin + ceil(($left - $margin) / $site - 1e-6) * $site}] \
       [expr {$margin + ceil(($bottom - $margin) / $row - 1e-6) * $row}] \
       [expr {$margin + floor(($right - $margin) / $site + 1e-6) * $site}] \
       [expr {$margin + floor(($top - $margin) / $row + 1e-6) * $row}]
}]
foreach area $repeater_areas {
  puts [format "floorplan: repeater rows %.3f %.3f %.3f %.3f um" {*}$area]
}

# Outside the band the blockage is cut into slabs around the repeater rows
set cuts [lsort -real -unique [concat 0 $rows_bottom $rows_top $die_height {*}[lmap area $repeater_areas {
  list [lindex $area 1] [lindex $area 3]
}]]]
set blocked {}
foreach slab_bottom [lrange $cuts 0 end-1] slab_top [lrange $cuts 1 end] {
  if {$slab_bottom >= $rows_bottom && $slab_top <= $rows_top} continue
  set x 0
  foreach area [lsort -real -index 0 $repeater_areas] {
    lassign $area left bottom right top
    if {$bottom > $slab_bottom || $top < $slab_top} continue
    lappend blocked [list $x $slab_bottom $left $slab_top]
    set x $right
  }
  lappend blocked [list $x $slab_bottom $die_width $slab_top]
}
foreach area $blocked {
  odb::dbBlockage_create $block {*}[lmap value $area {ord::microns_to_dbu $value}]
}

# Rows
# Only the band keeps its rows, so every cell of the top is placed there.
# Rows across the keep-out and its halo are split at its edges, or the
# taps would land inside it.
set band_bottom_dbu [ord::microns_to_dbu $rows_bottom]
set band_top_dbu    [ord::microns_to_dbu $rows_top]
set repeater_areas_dbu [lmap area $repeater_areas {lmap value $area {ord::microns_to_dbu $value}}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom_dbu && [$box yMax] <= $band_top_dbu} continue
  set site   [$row getSite]
  set step   [$site getWidth]
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [$box yMin]
  set x0     [$box xMin]
  odb::dbRow_destroy $row
  foreach area $repeater_areas_dbu {
    lassign $area left bottom right top
    if {$y < $bottom || $y + [$site getHeight] > $top} continue
    set first [expr {$x0 + int(ceil(double($left - $x0) / $step)) * $step}]
    set sites [expr {($right - $first) / $step}]
    odb::dbRow_create $block ${name}_repeater $site $first $y $orient HORIZONTAL $sites $step
  }
}

proc split_rows {left bottom right top} {
  set block [ord::get_db_block]
  set crossing_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $bottom && [$box yMin] < $top && [$box xMin] < $left && [$box xMax] > $right} {
      lappend crossing_rows $row
    }
  }
  foreach row $crossing_rows {
    set box    [$row getBBox]
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set east   [expr {[$box xMin] + int(ceil(double($right - [$box xMin]) / $step)) * $step}]
    set west_sites [expr {($left - [$box xMin]) / $step}]
    set east_sites [expr {([$box xMax] - $east) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $site $east [$box yMin] $orient HORIZONTAL $east_sites $step
  }
}

split_rows {*}$placement_keepout_dbu

foreach area $repeater_areas_dbu {
  odb::dbBlockage_create $block {*}$area
}

# Taps
tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_L \
  -endcap_master   TAPCELL_ASAP7_75t_L \
  -halo_width_x    1.08 \
  -halo_width_y    0.54

# Core clock pin
# clk_core enters on the west edge at mid-height, in the middle of the band.
# The pin is one M6 wire wide (0.032 um), since the deck's width table
# allows no 0.064 um wire on M6 (M6.W.3 in top route 15).
place_pin -pin_name clk_core -layer M6 -location [list 0 [expr {$die_height / 2}]] \
  -pin_size {0.128 0.032} -force_to_die_boundary

# Stream pins
# Requests, completions, credits and the core reset face the transaction
# layer on the west edge, within the band's height. Pins beside the near
# slices had to come down the 8.1 um edge channel into the band's corner,
# which overflowed. The request and credit pins take the middle 40 um, and
# the completion pins the band's ends, lower half of the beat below and
# upper half above. Left to the pin placer, the request pins went to the
# band's corners, where their hold cells, the request and fan-out registers
# and the near slices' pin edge met, and the detailed router left three
# quarters of its violations in the upper corner (top route 13).
set request_pins {}
set lower_pins   {}
set upper_pins   {}
set north_pins   {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_core"} continue
  if {[regexp {^(req_|fc_|rst_core_n)} $name]} {
    lappend request_pins $name
  } elseif {[regexp {^cpl_data\[(\d+)\]} $name -> bit] && $bit < 256} {
    lappend lower_pins $name
  } elseif {[regexp {^cpl_keep\[(\d+)\]} $name -> bit] && $bit < 8} {
    lappend lower_pins $name
  } elseif {[string match cpl_* $name]} {
    lappend upper_pins $name
  } else {
    lappend north_pins $name
  }
}
set request_bottom [expr {$die_height / 2 - 20.0}]
set request_top    [expr {$die_height / 2 + 20.0}]
set_io_pin_constraint -region left:$band_bottom-$request_bottom -pin_names $lower_pins
set_io_pin_constraint -region left:$request_bottom-$request_top -pin_names $request_pins
set_io_pin_constraint -region left:$request_top-$band_top       -pin_names $upper_pins

# Register and scan pins
# The register port, its clock and reset and the scan pins are on the north
# edge within 5 um of the centre channel's middle, down which they run to
# the band. At two tracks apart M5 and M7 have about 180 places there.
set_io_pin_constraint -region top:[expr {$centre_x - 5.0}]-[expr {$centre_x + 5.0}] -pin_names $north_pins

# Pins stand two tracks apart. One track apart, the router left about
# 1,700 violations beside them after three rounds (top route 10). The
# band has about 1,320 such slots on M4 and M6 for 1,211 pins.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

check_macros
write_db $::env(STAGE_OUTPUT)
