# Vias of the routed grid that land on the supply pins of each macro and slice

# Returns one list a via: instance, net, cut layer, x and y (database units),
# cut count and the index of the pin shape that it lands on. A via counts
# when its metal on the pin's layer overlaps the pin.
proc supply_joins {block} {
  set outlines {}
  set pins {}
  set nets {}
  set layers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set outline [$inst getBBox]
    dict set outlines $name [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [[$iterm getNet] getName]
      if {$net ni $nets} { lappend nets $net }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set layer [$layer getName]
        dict lappend pins [list $net $name] [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$layer ni $layers} { lappend layers $layer }
      }
    }
  }

  set joins {}
  foreach net $nets {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] ni $layers && [[$via getTopLayer] getName] ni $layers} continue
        lassign [$box getViaXY] x y

        # Metal of the via on each of its two layers, and its cuts
        set metal {}
        set cuts 0
        set cut ""
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {[$layer getType] eq "CUT"} {
            incr cuts
            set cut [$layer getName]
          } else {
            dict set metal [$layer getName] [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        }

        # Instance under the via, then its pins of this net
        dict for {name outline} $outlines {
          lassign $outline x0 y0 x1 y1
          if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
          if {![dict exists $pins [list $net $name]]} continue
          set index -1
          foreach shape [dict get $pins [list $net $name]] {
            incr index
            lassign $shape layer x0 y0 x1 y1
            if {![dict exists $metal $layer]} continue
            lassign [dict get $metal $layer] left low right high
            if {$left < $x1 && $right > $x0 && $low < $y1 && $high > $y0} {
              lappend joins [list $name $net $cut $x $y $cuts $index]
              break
            }
          }
        }
      }
    }
  }
  return $joins
}
