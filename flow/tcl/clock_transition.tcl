# ---------------------------------------------------------------------------
# clock_transition.tcl : clock drivers sized to the clock transition limit
# ---------------------------------------------------------------------------

# Worst pin transition of each net as {net transition pin}
proc clock_net_transitions {nets} {
  set found {}
  foreach net $nets {
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin in {"" NULL}} continue
      set transition [get_property $pin slew_max]
      if {$transition > $worst} {
        set worst $transition
        set worst_pin [get_full_name $pin]
      }
    }
    lappend found [list $net $worst $worst_pin]
  }
  return $found
}

proc clock_worst_pin {transitions} {
  set worst {0.0 ""}
  foreach entry $transitions {
    if {[lindex $entry 1] > [lindex $worst 0]} { set worst [lrange $entry 1 2] }
  }
  return $worst
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Clock driver sizing
# ---------------------------------------------------------------------------
# OpenSTA 3.1.0 drops the SDC's set_max_transition -clock_path and holds
# clock pins to the data limit, so repair_design never sees the clock
# limit. This proc applies it: each round sizes the driver of every clock
# net with a pin over the limit one step up the tree's buffer sizes, in the
# same threshold voltage, and estimates the wires again. A larger buffer
# loads the net above it more, so every clock net is measured again in
# each round. The caller legalizes afterwards (detailed_placement).
proc repair_clock_transition {limit_ps} {
  set start [clock milliseconds]
  set sizes {BUFx4 BUFx8 BUFx12 BUFx16f}

  # Clock nets
  # A net is taken only when the tree marked it as a clock in the database
  # and the timer also finds it on a clock network, so that no data net is
  # ever sized.
  set network [dict create]
  foreach net [sta::find_all_clk_nets] { dict set network [$net getName] 1 }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [dict exists $network [$net getName]]} { lappend nets $net }
  }
  if {![llength $nets]} { error "repair_clock_transition: no clock nets found" }

  set transitions [clock_net_transitions $nets]
  lassign [clock_worst_pin $transitions] worst_before pin_before
  set sized 0
  set rounds 0
  while 1 {
    set grown 0
    foreach entry $transitions {
      lassign $entry net transition
      if {$transition <= $limit_ps} continue
      set driver [clock_net_driver $net]
      if {$driver eq ""} continue
      # A repeater locked in its packed row cannot widen in place
      if {[$driver getPlacementStatus] in {LOCKED FIRM}} continue
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUFx\d+f?)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} continue
      set index [lsearch -exact $sizes $size]
      if {$index < 0 || $index == [llength $sizes] - 1} continue
      set larger "[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt"
      set larger_master [[ord::get_db] findMaster $larger]
      if {$larger_master eq "NULL"} continue
      $driver swapMaster $larger_master
      puts [format "clock transition: %s %s to %s, %.1f ps on %s" [$driver getName] $master $larger $transition [$net getName]]
      incr grown
    }
    if {!$grown} break
    incr sized $grown
    incr rounds

    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
    set transitions [clock_net_transitions $nets]
    lassign [clock_worst_pin $transitions] worst pin
    puts [format "clock transition: round %d, %d drivers sized, worst clock pin %.1f ps at %s" $rounds $grown $worst $pin]
  }

  # Nets still over the limit
  set left 0
  foreach entry $transitions {
    lassign $entry net transition pin
    if {$transition <= $limit_ps} continue
    set driver [clock_net_driver $net]
    set cell [expr {$driver eq "" ? "a port" : [[$driver getMaster] getName]}]
    puts [format "clock transition: %s still over, %.1f ps at %s, driven by %s" [$net getName] $transition $pin $cell]
    incr left
  }

  lassign [clock_worst_pin $transitions] worst_after pin_after
  puts [format "clock transition: limit %.1f ps, %d clock nets, %d drivers sized in %d rounds, %d nets still over, %.1f s" \
    $limit_ps [llength $nets] $sized $rounds $left [expr {([clock milliseconds] - $start) / 1000.0}]]
  puts [format "clock transition: worst clock pin %.1f ps at %s before, %.1f ps at %s after" \
    $worst_before $pin_before $worst_after $pin_after]
  return $left
}
