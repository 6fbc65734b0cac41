# ---------------------------------------------------------------------------
# global_place.tcl : slice timing-driven global placement at SS
# ---------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

source $::env(PROJECT_ROOT)/flow/tcl/stage_checks.tcl
read_db $::env(STAGE_INPUT)
read_constraints $::env(STAGE_SDC)
set block [ord::get_db_block]
check_macros

# Cells barred from repair
# The platform's list as in synthesis, with DFFHQx4, which has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Parasitic estimate
# The platform takes clock wires at 51 ohm/um. Clock trunks run on M5,
# which has 19.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Routing layers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Placement
set density 0.60
global_placement -skip_io -density $density

# Pins in their groups, ordered again for the placed cells
source $::env(PROJECT_ROOT)/flow/tcl/slice_pins.tcl
place_slice_pins

# Pin-edge registers
# Each register of a port is placed under its pin, in the strip between
# the pin edge and the register file stacks, and held there while the
# rest of the logic is placed around it. Neighbouring bits take rows in
# turn, so that the 1,107 registers spread over the whole strip at about
# half its area. The registers of the pins on a long edge stand side by
# side from that edge, in their pins' rows. The far files' write registers
# are left to the placer, which puts them in the column beside their files.
set strip_rows {}
set strip_top [strip_top]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top} { lappend strip_rows [list [$box yMin] [$box xMin] [$box xMax]] }
}
set strip_rows [lsort -integer -index 0 -unique $strip_rows]
set edge_registers {}
set side_registers {}
dict for {name entry} [port_registers] {
  lassign $entry inst bterm
  set box [$bterm getBBox]
  if {[$box yMin] == 0} {
    lappend edge_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  } elseif {[$box yMin] > $strip_top} {
    continue
  } else {
    lappend side_registers [list [$box xMin] [$box yMin] $inst]
  }
}
set core [$block getCoreArea]
set row_index 0
foreach entry [lsort -integer -index 0 $edge_registers] {
  lassign $entry pin_x inst
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
  $inst setLocation $x [lindex $strip_rows [expr {$row_index % [llength $strip_rows]}] 0]
  $inst setPlacementStatus FIRM
  incr row_index
}
set side_count [dict create]
foreach entry $side_registers {
  lassign $entry pin_x pin_y inst
  set width [[$inst getMaster] getWidth]
  set row_y [lindex [lsearch -inline -integer -index 0 -sorted -bisect $strip_rows $pin_y] 0]
  if {$row_y eq ""} { set row_y [lindex $strip_rows 0 0] }
  set side [expr {$pin_x == 0 ? "west" : "east"}]
  dict incr side_count $side,$row_y
  set offset [expr {[dict get $side_count $side,$row_y] - 1}]
  if {$side eq "west"} {
    set x [expr {[$core xMin] + $offset * $width}]
  } else {
    set x [expr {[$core xMax] - ($offset + 1) * $width}]
  }
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}
puts "pin-edge registers placed: [llength $edge_registers] under the south edge, [llength $side_registers] at the long edges, [llength $strip_rows] strip rows"

# Scan chains
# Stitched once the pin-edge registers stand in the strip, so that each
# chain passes through the strip once. Stitched on the first placement,
# the chains crossed between the strip and the column 265 times, and each
# crossing took a vertical track at the foot of the stacks.
set scan_chains {clk_core {0 1}}
source $::env(PROJECT_ROOT)/flow/tcl/scan_stitch.tcl

# Output buffers
# Every output drives the top's wire to its column return register at the
# slot boundary, up to about 90 um of the band (25 fF in the SDC). A
# buffer of its own at each output, which repair sizes for that load,
# takes it off the return register and the last scan flip-flop.
buffer_ports -outputs

# Every endpoint, the scan inputs included, is checked against the SDC as
# sign-off reads it, before the flow frees the scan enable.
check_constrained

# Scan enable free
# The functional SDC holds scan_en at 0, and repair skips a constant net.
# The flow frees it, so that its fan-out to every scan flip-flop is
# buffered. Sign-off reads each mode with its own SDC.
unset_case_analysis [get_ports scan_en]

# Scan-enable tree
# Left to repair, scan_en ended as one BUFx16f driving 16 SE pins over
# 45 um of M2 and M3 along the pin edge, and five of them stayed over
# 90 ps in the extracted slice (96.7 ps at SS, slice route 11). The net is
# built as a tree instead. Its loads are split at the median of the longer
# side of their box until a group holds at most 12 pins within 12 um, and
# each group gets a BUFx4 at its centre, driven from its parent's. The
# tree is built on the first placement, before the timing-driven one
# buffers the net for itself, and its buffers are placed with the rest.
set tree_fanout 12
set tree_span   [ord::microns_to_dbu 12.0]
set tree_buffers 0
proc buffer_tree {loads} {
  global tree_fanout tree_span tree_buffers
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $tree_fanout && max($dx, $dy) <= $tree_span} { return }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set buffer scan_enable_buffer_$tree_buffers
    set branch scan_enable_net_$tree_buffers
    incr tree_buffers
    insert_buffer \
      -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins   [lmap load $group {lindex $load 0}] \
      -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer \
      -net_name    $branch
    buffer_tree $group
  }
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_loads {}
foreach iterm [$scan_enable_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend scan_enable_loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
}
buffer_tree $scan_enable_loads
puts "scan-enable tree: $tree_buffers BUFx4 over [llength $scan_enable_loads] loads"

global_placement -timing_driven -routability_driven -density $density
foreach entry [concat $edge_registers $side_registers] {
  [lindex $entry end] setPlacementStatus PLACED
}

# Timing as placed
estimate_parasitics -placement
puts "global placement, before repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# Electrical repair
# The 512-bit selects (rotation, bypass and return load) fan out to
# hundreds of muxes each. They are buffered here, so that the slack is read
# on the nets that detailed placement will get.
# Output buffers can stand 25 um from their pins, and without a margin
# that wire took 19 ret_ outputs over 90 ps (101.5 ps at worst). Repair
# keeps a 20% slew margin, so each output meets the limit at its pin.
repair_design -slew_margin 20

# The output buffers keep the size that repair gives them for the SDC's
# 25 fF. Revision 1 made every one a BUFx12f for the far slices' 80 um of M7
# over the near slice, where no repeater could stand. In revision 2 each
# output drives the band, where the top places its own repeaters, and 515
# BUFx12f took a sixth of the strip, which the tree stage filled to 93%.
global_connect

detailed_placement
check_placement
estimate_parasitics -placement
global_connect
check_supply_pins

# Reports
puts "global placement, after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1

set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
report_checks -path_delay max -from [get_pins -of_objects $srams -filter "direction == output"] \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Return bus drive
# The top takes no repeater over a slice, so every ret_ output must meet
# the transition limit at its 25 fF load.
set worst_slew 0.0
foreach port [get_ports {ret_* scan_out*}] {
  foreach rise_fall {rise fall} {
    set slew [get_property $port slew_max_$rise_fall]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_port [get_full_name $port] }
  }
}
puts [format "output slew at 25 fF: worst %.1f ps at %s" $worst_slew $worst_port]

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cell_count
  if {[string match *_SL [$master getName]]} { incr slvt_count }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

write_db $::env(STAGE_OUTPUT)

# Picture
source $::env(PROJECT_ROOT)/flow/tcl/layout_image.tcl

# Congestion
# A trial global route, not saved, gives the overflow of this placement
# at the route stage's reserve. It is a report only, and the stage keeps
# its database if the route stops on an error.
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M5 0.0
if {[catch {global_route -allow_congestion -verbose \
              -congestion_report_file [file dirname $::env(STAGE_OUTPUT)]/congestion.rpt} message]} {
  puts "trial global route stopped: $message"
}
