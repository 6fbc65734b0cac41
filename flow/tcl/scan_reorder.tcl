# ---------------------------------------------------------------------------
# scan_reorder.tcl : order scan chains along the clock tree
# ---------------------------------------------------------------------------
# Sourced once the clock tree is built and propagated. A chain stitched by
# location crosses from one leaf buffer's flip-flops to another's at every
# few hops, and a hop from an early clock to a later one misses hold on its
# QN to SI wire. Each chain keeps its flip-flops and its last one. The
# others are grouped by leaf net, whose flip-flops share one arrival within
# a picosecond. The groups are taken in windows of clock arrival, latest
# window first, so that a hop reaches a later clock only from one group to
# the next and by less than one window. Within a window the chain goes to
# the nearest group left, and within a group to the nearest flip-flop left.
# Ordering the groups by arrival alone doubled the scan wire (24 to 57 mm)
# and left 315 hops over 30 um, whose slew repair filled the band.
# Some database names carry escaped brackets and some plain ones, and the
# timer wants them escaped.
set scan_window 10.0

proc clock_arrival {inst} {
  set name [$inst getName]
  set pin [get_pins -quiet $name/CLK]
  if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK] }
  if {![llength $pin]} { error "scan reorder: no clock pin found for $name" }
  return [get_property $pin arrival_max_rise]
}

# Index of the item of {arrival x y instance} nearest to x y
proc nearest_item {items x y} {
  set best 0
  set best_distance Inf
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Scan inputs that a net reaches, directly or through buffers, as pairs of
# the flip-flop and the net at its SI pin. Port and repair buffers can sit
# on a chain's hops.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $inst $net]
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend loads {*}[scan_loads $output] }
    }
  }
  return $loads
}

# Flip-flops of the chain behind one scan_in port, in order, and the net
# that feeds the first one
proc chain_flops {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set head NULL
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {![llength $next]} break
    if {[llength $next] > 1} { error "scan reorder: [$net getName] feeds [llength $next] scan inputs" }
    lassign [lindex $next 0] inst feed
    if {$head eq "NULL"} { set head $feed }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return [list $head $flops]
}

# Buffers left without a load once the chains are stitched again
# The caller deletes them. They are taken out of the database alone, and
# the timer can keep their pins: the top's tree stage, with 85 of them
# deleted before its repair, stopped in repair_design on a freed pin
# (segmentation fault in findFlatDbNet, top trees 22 and 23), so the top
# deletes them after its last repair.
proc remove_idle_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
      if {[$inst isDoNotTouch] || [$output isDoNotTouch] || [$output getSigType] eq "CLOCK"} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  return $removed
}

proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    lassign [chain_flops $block [$bterm getName]] head flops
    if {[llength $flops] < 3} continue

    # Leaf groups in arrival windows, latest first
    set last   [lindex $flops end]
    set groups [dict create]
    foreach inst [lrange $flops 0 end-1] {
      lassign [$inst getLocation] x y
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list [clock_arrival $inst] $x $y $inst]
    }
    set arrivals [dict create]
    dict for {leaf members} $groups {
      set sum 0.0
      foreach member $members { set sum [expr {$sum + [lindex $member 0]}] }
      dict set arrivals $leaf [expr {$sum / [llength $members]}]
    }
    set latest  [tcl::mathfunc::max {*}[dict values $arrivals]]
    set windows [dict create]
    dict for {leaf arrival} $arrivals {
      dict lappend windows [expr {int(($latest - $arrival) / $::scan_window)}] $leaf
    }

    # Nearest group, then nearest flip-flop
    lassign [[lindex $flops 0] getLocation] x y
    set ordered {}
    foreach window [lsort -integer [dict keys $windows]] {
      set leaves [dict get $windows $window]
      while {[llength $leaves]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach leaf $leaves {
          foreach member [dict get $groups $leaf] {
            set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
            if {$distance < $best_distance} {
              set best $index
              set best_distance $distance
            }
          }
          incr index
        }
        set left [dict get $groups [lindex $leaves $best]]
        set leaves [lreplace $leaves $best $best]
        while {[llength $left]} {
          set nearest [nearest_item $left $x $y]
          lassign [lindex $left $nearest] - x y inst
          lappend ordered $inst
          set left [lreplace $left $nearest $nearest]
        }
      }
    }
    lappend ordered $last

    # Stitch again
    foreach inst $ordered { [$inst findITerm SI] disconnect }
    set previous $head
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    puts [format "scan reorder: %s, %d flip-flops on %d leaf nets in %d arrival windows" [$bterm getName] [llength $ordered] [dict size $groups] [dict size $windows]]
    incr chains
  }
  if {!$chains} { error "scan reorder: no chain found" }
  puts "scan reorder: $chains chains"
}
