# Nets that would have to cross a partition row sideways. Over a partition only M7 is free, and
# it is vertical, so a net whose pins lie beside partitions in one row has no L-shaped route: the
# global router left such nets over the partitions, where they can only overflow (run
# tile_route_1). Two cases are mended before the global route:
# - a two-pin net whose pins both lie in one row's band with a partition between them: its end
#   cell that no partition pin touches moves straight to the strip's edge, so that one leg runs
#   up the gap or channel and the other along the strip;
# - a partition pin on a side edge (in a gap or the outer channel) whose net reaches past its own
#   gap: a buffer at the strip's edge straight across from the pin takes the pin on a net of its
#   own, which runs up the gap.
# Sourced by the global-route stage with the placed, clock-built database loaded.

proc crossing_partitions {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sms_port"} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# The partition row whose band holds y (dbu), as {yMin yMax}, or {}
proc crossing_band {boxes y} {
  foreach box $boxes {
    if {$y > [$box yMin] && $y < [$box yMax]} {
      return [list [$box yMin] [$box yMax]]
    }
  }
  return {}
}

# Whether a partition lies between x0 and x1 in the band
proc crossing_between {boxes band x0 x1} {
  lassign [lsort -integer [list $x0 $x1]] lo hi
  foreach box $boxes {
    if {[$box yMin] == [lindex $band 0] && [$box xMin] >= $lo && [$box xMax] <= $hi} {
      return 1
    }
  }
  return 0
}

proc crossing_pin_xy {pin} {
  if {[string match *dbBTerm* $pin]} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$pin getAvgXY] ok x y
  return [list $x $y]
}

# y of the strip's edge beside a band, a little inside the strip
proc crossing_strip_y {band} {
  set margin [expr {round(2.0 * $::dbu)}]
  if {[lindex $band 0] < [[$::block getDieArea] yMax] / 2} {
    return [expr {[lindex $band 1] + $margin}]
  }
  return [expr {[lindex $band 0] - $margin}]
}

proc crossing_touches_partition {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "sms_port"} {
        return 1
      }
    }
  }
  return 0
}

proc mend_row_crossings {buffer_master} {
  set boxes [crossing_partitions]
  set moved {}
  set buffered {}
  # Two-pin nets across a partition
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] != 2} continue
    lassign [crossing_pin_xy [lindex $pins 0]] x0 y0
    lassign [crossing_pin_xy [lindex $pins 1]] x1 y1
    set band [crossing_band $boxes $y0]
    if {$band eq {} || $band ne [crossing_band $boxes $y1]} continue
    if {![crossing_between $boxes $band $x0 $x1]} continue
    set target {}
    foreach pin $pins {
      if {[string match *dbBTerm* $pin]} continue
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      if {[crossing_touches_partition $inst]} continue
      set target $inst
    }
    if {$target eq {}} {
      utl::warn FLW 880 "net [$net getName] crosses a partition row and has no end cell to move"
      continue
    }
    lassign [$target getLocation] x y
    $target setLocation $x [crossing_strip_y $band]
    lappend moved "[$target getName] ([$net getName])"
  }
  # Side-edge partition pins whose nets leave their gap
  set gap_reach [expr {round(10.0 * $::dbu)}]
  set index 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sms_port"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      lassign [crossing_pin_xy $iterm] px py
      set side [expr {abs($px - [$box xMin]) < $::dbu ? -1 : (abs($px - [$box xMax]) < $::dbu ? 1 : 0)}]
      # Pins at a corner face the strip or the die edge as well
      set corner [expr {round(2.0 * $::dbu)}]
      if {$side == 0 || $py - [$box yMin] < $corner || [$box yMax] - $py < $corner} continue
      set far 0
      foreach pin [concat [$net getITerms] [$net getBTerms]] {
        if {$pin eq $iterm} continue
        lassign [crossing_pin_xy $pin] x y
        if {abs($x - $px) > $gap_reach} {
          set far 1
        }
      }
      if {!$far} continue
      set band [list [$box yMin] [$box yMax]]
      set name row_crossing_buf_$index
      incr index
      set buffer [odb::dbInst_create $::block $buffer_master $name]
      set own [odb::dbNet_create $::block ${name}_net]
      set output [expr {[$iterm getIoType] eq "OUTPUT"}]
      $iterm disconnect
      $iterm connect $own
      if {$output} {
        [$buffer findITerm A] connect $own
        [$buffer findITerm Y] connect $net
      } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $own
      }
      # In the gap beside the pin, at the strip's edge
      set x [expr {$px + $side * round(1.0 * $::dbu)}]
      $buffer setLocation $x [crossing_strip_y $band]
      $buffer setPlacementStatus PLACED
      lappend buffered "[$inst getName]/[[$iterm getMTerm] getName] ([$net getName])"
    }
  }
  puts "row crossings: [llength $moved] cells moved to the strip's edge: [join $moved {, }]"
  puts "row crossings: [llength $buffered] side-edge partition pins buffered: [join $buffered {, }]"
  return [expr {[llength $moved] + [llength $buffered]}]
}
