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
# top's clock trunks run on M6 and M7. Its long signal nets run across
# the slices on M7, the only free layer there, and along the band on M6,
# so vertical wires take M7 and horizontal ones M6 (the platform's values).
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
# Band buffers
# ---------------------------------------------------------------------------
# A net from a band register to a far slice crosses up to 160 um of M7.
# Repair spaces its repeaters for the drive of the net's own driver, so a
# scan flip-flop's net would be cut over the slices, where no cell can
# stand. Each column half's near and far slice pins of such a net get one
# BUFx8 instead, which global placement puts at the band edge, and which
# the slice's SDC takes as the driver of wr_ and rd_. Nets straight from a
# top port are left to the port buffers.
set band_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set band_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  if {[$net getFirstOutput] eq "NULL"} continue
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne "cpl_slice"} continue
    if {[[$iterm getMTerm] getName] eq "clk_core"} continue
    regexp {(\d+)\D*$} [$inst getName] -> slice
    dict lappend groups [expr {$slice >> 1}] [list [expr {$slice & 1}] $iterm]
  }
  dict for {half pins} $groups {
    if {![llength [lsearch -all -index 0 $pins 1]]} continue
    set buffer [odb::dbInst_create $block $band_master band_buffer_$band_buffers]
    set branch [odb::dbNet_create $block band_net_$band_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach pin $pins {
      set iterm [lindex $pin 1]
      $iterm disconnect
      $iterm connect $branch
    }
    incr band_buffers
  }
}
puts "band buffers: $band_buffers BUFx8 on nets to far slices"

# ---------------------------------------------------------------------------
# Placement and scan chains
# ---------------------------------------------------------------------------
# The blockages outside the band hold every cell in it. The tree and the
# route add about 40% to the cells' area where they stand. At a target
# density of 0.75 the band's west two thirds then reached 80% to 98% per
# 10 um bin, and the detailed router did not converge there. At 0.50 the
# cells spread east of the keep-out, and the nets that then pass it
# overflowed in the global route.
set density 0.65
global_placement -density $density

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
# about 175 um of M7, with no row on the way for a repeater. Their port
# buffers are made BUFx12f, which holds the 90 ps limit on that wire.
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

global_placement -timing_driven -routability_driven -density $density

# North port buffers
# A north port buffer has the same wire length anywhere between its pin and
# the logic it serves, and the placer put the register port's output
# buffers on the band's lower edge (top route 15). Their wires then crossed
# the band as well as 175 um of M7 (486 ps at csr_rdata[6]), and with their
# repair buffers they crowded the band below the centre channel. Each goes
# to the band's top row under its own pin, so the north wires come down
# over the slices where the pins are, and repair buffers the band side.
set top_row_y [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set north_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[[$bterm getBBox] yMax] < $die_top} continue
  set net [$bterm getNet]
  if {[$net getSigType] eq "CLOCK"} continue
  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $top_row_y
    incr north_buffers
  }
}
puts "north port buffers moved under their pins: $north_buffers"

# Timing as placed
estimate_parasitics -placement
puts "global placement, before repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------
# No -max_wire_length, so that only slew and capacitance cut a net. The
# long nets have strong drivers at both ends of their over-slice wire, and
# a repeater that repair still puts beside the band is moved to its edge
# by the legalization.
proc cells_outside_band {} {
  set block [ord::get_db_block]
  set rows  [$block getRows]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set top    [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top} { lappend blocked $box }
  }
  set outside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set out [expr {[$box yMin] < $bottom || [$box yMax] > $top}]
    foreach area $blocked {
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
          [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} { set out 1 }
    }
    incr outside $out
  }
  return $outside
}

repair_design
puts "cells outside the band or in the keep-out after repair: [cells_outside_band]"

detailed_placement -max_displacement {100 90}
check_placement
set outside [cells_outside_band]
if {$outside} { error "$outside cells outside the band or in the keep-out" }
puts "check: every cell in the band, none in the keep-out"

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
