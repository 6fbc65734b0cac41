# ---------------------------------------------------------------------------
# top_place.tcl : top timing-driven global placement at SS
# ---------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $::env(SLICE_VIEWS)/cpl_slice_SS.lib

source $::env(PROJECT_ROOT)/flow/tcl/stage_checks.tcl
read_db $::env(STAGE_INPUT)
read_constraints $::env(STAGE_SDC)
set block [ord::get_db_block]
check_macros

# Cells barred from repair
# The platform's list as in synthesis, with DFFHQx4, which has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Parasitic estimate
# The platform takes clock wires at 51 ohm/um and signal wires at 32. The
# top's clock trunks run on M6 and M7. Its long signal nets run along the
# band on M6 and down the centre channel on M7, so vertical wires take M7
# and horizontal ones M6 (the platform's values).
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock  -layer M6
set_wire_rc -signal -h_resistance 0.0118619 -h_capacitance 0.176146 \
                    -v_resistance 0.0125311 -v_capacitance 0.147030

# Routing layers
# M7 takes no derate, because it has no cell pins and its power straps
# are already obstructions to the router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0

# ---------------------------------------------------------------------------
# Placement and scan chains
# ---------------------------------------------------------------------------
# The blockages outside the band hold every cell in it. The tree and the
# route add about 40% to the cells' area where they stand. At a target
# density of 0.75 the band's west two thirds then reached 80% to 98% per
# 10 um bin, and the detailed router did not converge there. At 0.50 the
# cells of revision 1's narrower band spread east of the keep-out, and the
# nets that then pass it overflowed in the global route. With the far
# files' lines crossing the band at every channel, 0.65 packed the band's
# west half around the channel between slots 0 and 1, and the full global
# route left 659 overflow there (top placement 29).
# The timing-driven placement raises its own target by the area of the
# buffers that it keeps (0.55 became 0.73), so 0.55 still packed the west
# half to 85% to 96% after the tree, and the detailed router stalled at
# 90,000 violations there (top route 24). Every cell now keeps one site
# free on each side, in global and detailed placement, and the target is
# 0.50. The trial global route then ends with 127 overflow instead of
# 5,463, and the west half holds 50% to 65% (top placement 34).
set density 0.50
set padding 1
set_placement_padding -global -left $padding -right $padding
global_placement -density $density -pad_left $padding -pad_right $padding

source $::env(PROJECT_ROOT)/flow/tcl/repeater_rows.tcl
source $::env(PROJECT_ROOT)/flow/tcl/band_order.tcl

# The register port's flip-flops get a chain of their own, so that no
# chain crosses between the clocks. 9,400 core flip-flops over seven
# chains make about 1,340 a chain.
set scan_chains {
  clk_csr  {23}
  clk_core {16 17 18 19 20 21 22}
}
source $::env(PROJECT_ROOT)/flow/tcl/scan_stitch.tcl

# Every endpoint, the scan inputs included, is checked against the SDC as
# sign-off reads it, before the flow frees the scan enable.
check_constrained

# Scan enable free
# The functional SDC holds scan_en at 0, and repair skips a constant net.
# The flow frees it, so that its fan-out to every scan flip-flop is
# buffered. Sign-off reads each mode with its own SDC.
unset_case_analysis [get_ports scan_en]

# Port buffers
# Every port that switches gets a buffer of its own, which placement puts
# in the band next to the pin's way in. Repair sizes it for the wire.
buffer_ports

# North output drivers
# The register port and scan outputs leave the band for the north edge over
# about 165 um of the centre channel. Their port buffers under the pins are
# made BUFx12f, which drive the pin's wire and the strip.
set north_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set north_drivers 0
set die_top [[$block getDieArea] yMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  if {[[$bterm getBBox] yMax] < $die_top} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { error "north output [$bterm getName] has no driver" }
  [$driver getInst] swapMaster $north_master
  incr north_drivers
}
puts "north output drivers made BUFx12f: $north_drivers"

global_placement -timing_driven -routability_driven -density $density -pad_left $padding -pad_right $padding

foreach inst $band_order_cells {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# North wires
# ---------------------------------------------------------------------------
set repeater_areas [lmap blockage [repeater_blockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
# The north strip is the highest area, the column the centre channel's
# area above the band.
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set strip  [lindex [lsort -integer -index 1 $repeater_areas] end]
set column {}
foreach area $repeater_areas {
  lassign $area left bottom right top
  if {$left < $die_centre && $right > $die_centre && $area ne $strip && ($column eq "" || $bottom > [lindex $column 1])} {
    set column $area
  }
}
if {$column eq ""} { error "no repeater area in the centre channel" }
lassign [band_row_range] band_bottom_y band_top_y

# North port buffers
# Each north port buffer goes to the north strip under its own pin. Left
# to the placer, whose wire length is the same anywhere between pin and
# logic, the register port's output buffers went to the band's lower edge
# (486 ps at csr_rdata[6], top route 15).
set strip_y [repeater_row_y $strip [expr {([lindex $strip 1] + [lindex $strip 3]) / 2}]]
set north_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[[$bterm getBBox] yMax] < $die_top} continue
  set net [$bterm getNet]
  if {[$net getSigType] eq "CLOCK"} continue
  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $strip_y
    lappend north_buffers $inst
  }
}
puts "north port buffers moved under their pins: [llength $north_buffers]"

# Channel repeaters
# Every north wire but the clock gets two BUFx8 in the channel, which cut
# it into three pieces of about 55 um between the strip and the band. The
# clock's follow. Each wire also gets a BUFx8 in the band under the
# channel, which repair can size and buffer towards the logic: an output's
# driver may stand 60 um along the band (122 ps at the first channel
# repeater), and an input's fan-out tree belongs in the band, not at the
# last channel repeater, where no row is free (scan_en drives every scan
# flip-flop).
set column_x [expr {([lindex $column 0] + [lindex $column 2]) / 2}]
set step     [expr {($strip_y - $band_top_y) / 3}]
set upper_y  [repeater_row_y $column [expr {$strip_y - $step}]]
set lower_y  [repeater_row_y $column [expr {$strip_y - 2 * $step}]]
set repeaters {}
set band_repeaters {}
foreach inst $north_buffers {
  set input_net [[$inst findITerm A] getNet]
  set input [llength [$input_net getBTerms]]
  if {$input} {
    set inner [[$inst findITerm Y] getNet]
    set places [list $upper_y $lower_y]
  } else {
    set band_repeater [buffer_net $input_net BUFx8_ASAP7_75t_L $column_x $band_top_y band_repeater]
    lappend band_repeaters $band_repeater
    set inner [[$band_repeater findITerm Y] getNet]
    set places [list $lower_y $upper_y]
  }
  foreach y $places {
    set repeater [buffer_net $inner BUFx8_ASAP7_75t_L $column_x $y channel_repeater_[llength $repeaters]]
    lappend repeaters $repeater
    set inner [[$repeater findITerm Y] getNet]
  }
  if {$input} {
    lappend band_repeaters [buffer_net $inner BUFx8_ASAP7_75t_L $column_x $band_top_y band_repeater]
  }
}

# Register port clock repeaters
# clk_csr gets three BUFx12, under its pin and beside the data repeaters,
# ahead of the tree that the next stage builds from the last one.
set clock_pin [[$block findBTerm clk_csr] getBBox]
set clock_net [[$block findBTerm clk_csr] getNet]
set clock_repeaters {}
foreach place [list [list [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}] $strip_y] \
                    [list $column_x $upper_y] [list $column_x $lower_y]] {
  set repeater [buffer_net $clock_net BUFx12_ASAP7_75t_L {*}$place csr_clock_repeater_[llength $clock_repeaters]]
  lappend clock_repeaters $repeater
  set clock_net [[$repeater findITerm Y] getNet]
  $clock_net setSigType CLOCK
}

# ---------------------------------------------------------------------------
# Far files' write lines
# ---------------------------------------------------------------------------
# The write pins of each slice's far register files (2, 3, 6 and 7) stand
# on its long edges beside those files, 89 to 155 um from the band. Each
# line runs in the channel beside its pin, with a BUFx4 about every 45 um
# from the pin towards the band, the lowest within 20 to 45 um of the
# band's edge, where the rows begin. The column-half register in the band
# drives the lowest ones of both slices of its half.
set far_step   [ord::microns_to_dbu 45.0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set far_repeaters {}
set far_pins 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "cpl_slice"} continue
  set slice_box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^wr_(?:data\[(\d+)\]|be\[(\d+)\])$} $name -> bit byte]} continue
    set file [expr {$bit ne "" ? $bit / 64 : $byte / 8}]
    if {$file % 4 < 2} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set west [expr {$pin_x - [$slice_box xMin] < [$slice_box xMax] - $pin_x}]

    # The channel area on the pin's side, level with the pin
    set area {}
    foreach candidate $repeater_areas {
      lassign $candidate left bottom right top
      if {$pin_y < $bottom - $far_step || $pin_y > $top + $far_step || $candidate eq $strip} continue
      if {$west ? $right > [$slice_box xMin] : $left < [$slice_box xMax]} continue
      if {$area eq "" || ($west ? $right > [lindex $area 2] : $left < [lindex $area 0])} { set area $candidate }
    }
    if {$area eq ""} { error "no channel rows beside [$slice getName]/$name" }
    lassign $area left bottom right top
    set x [expr {($left + $right) / 2}]
    set upper [expr {$bottom >= $band_top_y}]

    # Places from the pin towards the band
    set places {}
    set y $pin_y
    while {1} {
      set y [expr {$upper ? $y - $far_step : $y + $far_step}]
      if {$upper ? $y < $bottom : $y > $top - $row_height} break
      lappend places $y
    }
    set edge [expr {$upper ? $bottom : $top - $row_height}]
    if {![llength $places] || abs([lindex $places end] - $edge) > $far_step / 2} { lappend places $edge }

    set load [sta::find_pin "[$slice getName]/$name"]
    if {$load eq "NULL"} { error "no timing pin for [$slice getName]/$name" }
    foreach y $places {
      set repeater [insert_buffer \
        -buffer_cell BUFx4_ASAP7_75t_L \
        -net         [sta::find_net [[$iterm getNet] getName]] \
        -load_pins   $load \
        -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name far_repeater_[llength $far_repeaters] \
        -net_name    far_line_[llength $far_repeaters]]
      set inst [$block findInst [get_full_name $repeater]]
      lappend far_repeaters $inst
      set load [get_pins [get_full_name $repeater]/A]
      set iterm [$inst findITerm A]
    }
    incr far_pins
  }
}
puts "far files' write lines: $far_pins pins, [llength $far_repeaters] BUFx4 in the channels"

place_in_repeater_rows [concat $north_buffers $repeaters $clock_repeaters $far_repeaters]

# The far lines between their repeaters are held like the north wires. The
# net from the column-half register to the lowest repeaters is the band's.
set held_far 0
foreach inst $far_repeaters {
  set net [[$inst findITerm Y] getNet]
  if {![$net isDoNotTouch]} { $net setDoNotTouch 1; incr held_far }
}
puts "far lines held from repair: $held_far"

# Repair leaves the nets between these cells alone, because no row along
# them is free (the tree stage's repair put 14 long-wire buffers there that
# could not be legalized). The net out of the last clock repeater is the
# tree's.
set tree_net [[[lindex $clock_repeaters end] findITerm Y] getNet]
set held_nets 0
foreach inst [concat $north_buffers $repeaters $clock_repeaters] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq $tree_net} continue
    if {![$net isDoNotTouch]} { $net setDoNotTouch 1; incr held_nets }
  }
}
puts "north nets held from repair: $held_nets"
puts [format "channel repeaters: %d BUFx8 at y %.2f and %.2f um, %d under the channel" [llength $repeaters] \
  [ord::dbu_to_microns $upper_y] [ord::dbu_to_microns $lower_y] [llength $band_repeaters]]

pull_into_band

# Timing as placed
estimate_parasitics -placement
puts "global placement, before repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------
# No -max_wire_length, so that only slew and capacitance cut a net. A
# repeater that repair puts outside the band is moved to its edge by the
# legalization.
proc cells_outside_band {} {
  set block [ord::get_db_block]
  set rows_by_y [rows_by_y]
  set blocked {}
  foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
  }
  set outside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set on_row 0
    if {[dict exists $rows_by_y [$box yMin]]} {
      foreach span [dict get $rows_by_y [$box yMin]] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} { set on_row 1 }
      }
    }
    set out [expr {!$on_row}]
    foreach area $blocked {
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
          [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} { set out 1 }
    }
    incr outside $out
  }
  return $outside
}

# Outside the band only the locked north-wire cells and taps may stand
proc repeater_row_strays {band_bottom band_top} {
  set strays 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} continue
    if {[$inst getPlacementStatus] eq "LOCKED" && [string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    incr strays
  }
  return $strays
}

repair_design
puts "cells off the rows or in the keep-out after repair: [cells_outside_band]"

pull_into_band
detailed_placement -max_displacement {100 90}
check_placement
set outside [cells_outside_band]
if {$outside} { error "$outside cells off the rows or in the keep-out" }
set strays [repeater_row_strays $band_bottom_y $band_top_y]
if {$strays} { error "$strays cells in the repeater rows other than the north wires' buffers" }
puts "check: every cell on a row, none in the keep-out, only buffers in the repeater rows"

estimate_parasitics -placement
global_connect
check_supply_pins

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
puts "global placement, after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout input_pins} -digits 1

set slices [get_cells -filter "ref_name == cpl_slice" *]
report_checks -path_delay max -from [get_pins -of_objects $slices -filter "direction == output"] \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -to [get_pins -of_objects $slices -filter "direction == input"] \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Cells and band utilization
set cell_count 0
set slvt_count 0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cell_count
  if {[string match *_SL [$master getName]]} { incr slvt_count }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_top_y} continue
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "cells %d, SLVT %d (%.1f%%), cell area %.0f um2, band rows %.0f um2, band utilization %.1f%%" \
  $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}] $cell_area $row_area \
  [expr {100.0 * $cell_area / $row_area}]]

write_db $::env(STAGE_OUTPUT)

# Picture
source $::env(PROJECT_ROOT)/flow/tcl/layout_image.tcl

# Congestion
# A trial global route, not saved, gives the overflow of this placement.
# The default fifty rip-up rounds had not ended after twelve minutes,
# so the trial stops after three.
global_route -allow_congestion -congestion_iterations 3 -verbose \
  -congestion_report_file [file dirname $::env(STAGE_OUTPUT)]/congestion.rpt
