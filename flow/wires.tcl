# Wire pieces of one net, for the metal-only fix
#
# A routed net's wire is read as a list of pieces: a segment between two points, a via at a point, or a patch
# rectangle at a point, each on the layer where its path starts. The router writes every piece as a path of its own,
# so a net that keeps its pieces keeps its shapes exactly, and a piece list is written back one path a piece.

proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set names {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set layer ""
  set type ROUTED
  set last {}
  array set points {}
  while {1} {
    set code [lindex $names [$decoder next]]
    switch $code {
      END {
        break
      }
      PATH {
        set layer [[$decoder getLayer] getName]
        set type [$decoder getWireType]
        set last {}
      }
      JUNCTION {
        set layer [[$decoder getLayer] getName]
        set type [$decoder getWireType]
        set last $points([$decoder getJunctionValue])
      }
      POINT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $last ne $point} {
          lappend pieces [list seg $layer $type {*}$last {*}$point]
        }
        set last $point
        set points([$decoder getJunctionId]) $point
      }
      TECH_VIA - VIA {
        if {$code eq "TECH_VIA"} {
          set via [$decoder getTechVia]
          set kind tech
        } else {
          set via [$decoder getVia]
          set kind block
        }
        lappend pieces [list via $layer $type {*}$last [$via getName] $kind]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set points([$decoder getJunctionId]) $last
      }
      RECT {
        lappend pieces [list patch $layer $type {*}$last {*}[$decoder getRect]]
      }
      ITERM - BTERM {
      }
      default {
        error "[$net getName]: wire opcode $code is not handled"
      }
    }
  }
  return $pieces
}

# Replace a net's wire with the pieces
proc write_pieces {net pieces} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$pieces eq ""} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach piece $pieces {
    lassign $piece kind layer type x y
    $encoder newPath [$tech findLayer $layer] $type
    $encoder addPoint $x $y
    switch $kind {
      seg {
        $encoder addPoint {*}[lrange $piece 5 6]
      }
      via {
        lassign [lrange $piece 5 6] name via_kind
        if {$via_kind eq "tech"} {
          $encoder addTechVia [$tech findVia $name]
        } else {
          $encoder addVia [$block findVia $name]
        }
      }
      patch {
        $encoder addRect {*}[lrange $piece 5 8]
      }
    }
  }
  $encoder end
}

# Routing-layer rectangles of a piece, as {layer x1 y1 x2 y2}
proc piece_shapes {block piece} {
  set tech [[$block getDataBase] getTech]
  lassign $piece kind layer type x y
  switch $kind {
    seg {
      lassign [lrange $piece 5 6] x2 y2
      set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
      return [list [list $layer [expr {min($x, $x2) - $half}] [expr {min($y, $y2) - $half}] \
        [expr {max($x, $x2) + $half}] [expr {max($y, $y2) + $half}]]]
    }
    via {
      lassign [lrange $piece 5 6] name via_kind
      set via [expr {$via_kind eq "tech" ? [$tech findVia $name] : [$block findVia $name]}]
      set shapes {}
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} {
          continue
        }
        lappend shapes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      return $shapes
    }
    patch {
      lassign [lrange $piece 5 8] x1 y1 x2 y2
      return [list [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
    }
  }
}

# Pin rectangles of an instance terminal, as {layer x1 y1 x2 y2}
proc pin_shapes {iterm} {
  set shapes {}
  foreach {layer rect} [join [$iterm getGeometries]] {
    lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $shapes
}

proc shapes_touch {shapes others} {
  foreach a $shapes {
    lassign $a layer x1 y1 x2 y2
    foreach b $others {
      lassign $b other_layer u1 v1 u2 v2
      if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# Groups of pieces joined by metal, each group a list of piece indexes
proc piece_groups {block pieces} {
  set count [llength $pieces]
  set shapes {}
  foreach piece $pieces {
    lappend shapes [piece_shapes $block $piece]
  }
  set group [lrepeat $count -1]
  set groups {}
  for {set start 0} {$start < $count} {incr start} {
    if {[lindex $group $start] >= 0} {
      continue
    }
    set members [list $start]
    lset group $start [llength $groups]
    for {set next 0} {$next < [llength $members]} {incr next} {
      set index [lindex $members $next]
      for {set other 0} {$other < $count} {incr other} {
        if {[lindex $group $other] < 0 && [shapes_touch [lindex $shapes $index] [lindex $shapes $other]]} {
          lset group $other [llength $groups]
          lappend members $other
        }
      }
    }
    lappend groups $members
  }
  return $groups
}

# Pin terminals that a net's pieces do not join into one group with the others; empty when the net is whole
proc open_pins {net pieces} {
  set block [$net getBlock]
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} {
    return {}
  }
  set groups [piece_groups $block $pieces]
  set pin_groups {}
  foreach iterm $iterms {
    set found {}
    set shapes [pin_shapes $iterm]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      foreach member [lindex $groups $index] {
        if {[shapes_touch [piece_shapes $block [lindex $pieces $member]] $shapes]} {
          lappend found $index
          break
        }
      }
    }
    lappend pin_groups [list $iterm $found]
  }
  set main [lindex [lindex $pin_groups 0] 1 0]
  set open {}
  foreach entry $pin_groups {
    lassign $entry iterm found
    if {$found eq "" || [lindex $found 0] ne $main} {
      lappend open "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $open
}

# The stub of a pin that has left the net: pieces are taken from the pin outwards while the net's other pins stay
# joined, with whatever only such a piece held to the rest. Returns the pieces that stay and those taken.
proc cut_stub {net pieces left_shapes} {
  set block [$net getBlock]
  set pin_shapes {}
  foreach iterm [$net getITerms] {
    lappend pin_shapes [pin_shapes $iterm]
  }
  set taken {}
  set queue {}
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    if {[shapes_touch [piece_shapes $block [lindex $pieces $index]] $left_shapes]} {
      lappend queue [lindex $pieces $index]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue piece]
    set index [lsearch -exact $pieces $piece]
    if {$index < 0} {
      continue
    }
    set shapes [piece_shapes $block $piece]
    set on_pin 0
    foreach pin $pin_shapes {
      if {[shapes_touch $shapes $pin]} {
        set on_pin 1
      }
    }
    if {$on_pin} {
      continue
    }
    set trial [lreplace $pieces $index $index]
    set groups [piece_groups $block $trial]
    set held {}
    set pin_group {}
    for {set group 0} {$group < [llength $groups]} {incr group} {
      foreach member [lindex $groups $group] {
        foreach pin $pin_shapes {
          if {[shapes_touch [piece_shapes $block [lindex $trial $member]] $pin]} {
            lappend pin_group $group
          }
        }
      }
    }
    set pin_group [lsort -unique $pin_group]
    if {[llength $pin_group] > 1} {
      continue
    }
    set keep {}
    set cut [list $piece]
    for {set group 0} {$group < [llength $groups]} {incr group} {
      foreach member [lindex $groups $group] {
        if {$group in $pin_group || [llength $pin_shapes] == 0} {
          lappend keep [lindex $trial $member]
        } else {
          lappend cut [lindex $trial $member]
        }
      }
    }
    if {[llength $pin_shapes] == 0} {
      set keep $trial
    }
    foreach piece_cut $cut {
      foreach other $keep {
        if {[shapes_touch [piece_shapes $block $piece_cut] [piece_shapes $block $other]]} {
          lappend queue $other
        }
      }
    }
    set pieces $keep
    lappend taken {*}$cut
  }
  return [list $pieces $taken]
}

# Only the via stack on a pin that has left the net, where a new pin takes the rest of the wire: the pieces that
# touch the pin, then vias and patches left hanging from one other piece
proc cut_pin {net pieces left_shapes} {
  set block [$net getBlock]
  set pin_shapes {}
  foreach iterm [$net getITerms] {
    lappend pin_shapes {*}[pin_shapes $iterm]
  }
  set keep {}
  set taken {}
  foreach piece $pieces {
    if {[shapes_touch [piece_shapes $block $piece] $left_shapes]} {
      lappend taken $piece
    } else {
      lappend keep $piece
    }
  }
  set again 1
  while {$again} {
    set again 0
    foreach piece $keep {
      if {[lindex $piece 0] eq "seg"} {
        continue
      }
      set shapes [piece_shapes $block $piece]
      set neighbours 0
      foreach other $keep {
        if {$other ne $piece && [shapes_touch $shapes [piece_shapes $block $other]]} {
          incr neighbours
        }
      }
      if {$neighbours <= 1 && ![shapes_touch $shapes $pin_shapes]} {
        set index [lsearch -exact $keep $piece]
        set keep [lreplace $keep $index $index]
        lappend taken $piece
        set again 1
        break
      }
    }
  }
  return [list $keep $taken]
}

# Whether the rectangle {layer x1 y1 x2 y2} lies within the union of the others on its layer
proc covered {shape others} {
  lassign $shape layer x1 y1 x2 y2
  set boxes {}
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach other $others {
    lassign $other other_layer u1 v1 u2 v2
    if {$other_layer ne $layer || $u2 <= $x1 || $u1 >= $x2 || $v2 <= $y1 || $v1 >= $y2} {
      continue
    }
    lappend boxes [list $u1 $v1 $u2 $v2]
    foreach x [list $u1 $u2] {
      if {$x > $x1 && $x < $x2} {
        lappend xs $x
      }
    }
    foreach y [list $v1 $v2] {
      if {$y > $y1 && $y < $y2} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach box $boxes {
        lassign $box u1 v1 u2 v2
        if {$x > $u1 && $x < $u2 && $y > $v1 && $y < $v2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# Rectangles of a list of pieces, on every layer of their vias too
proc pieces_shapes {block pieces} {
  set shapes {}
  foreach piece $pieces {
    lappend shapes {*}[piece_shapes $block $piece]
  }
  return $shapes
}
