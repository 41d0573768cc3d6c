# -----------------------------------------------------------------------------
# backend_route.tcl : detailed-route steps shared by the route and ECO stages
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Macro edges
# -----------------------------------------------------------------------------
# The kit macros keep their M4 obstruction 0.1 um inside their edge, and
# their M4 pins stand in that strip beside the ends of the M4 supply bars.
# The router ran M5 wires along a macro's pin edge, over the strip, and
# dropped vias from them into it, against the obstruction and the bars. M5
# is blocked over the strip on the pin side while the router runs, so that
# every pin is reached on M4 from outside the macro. The blockage reaches
# 0.3 um past the strip into the macro: with the strip alone, the router
# still dropped V4 vias 0.15 um inside the pin edge, onto the supply bars
# that run under the obstruction. Returns the blockages,
# which remove_blockages takes away before the database is saved.
proc block_macro_edges {macro_names} {
  set blockages {}
  set depth [expr {round(0.3 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set m4 [[[ord::get_db] getTech] findLayer M4]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $macro_names} {
      continue
    }
    set inner {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m4} {
        set inner [list [$box xMin] [$box xMax]]
      }
    }
    if {![llength $inner]} {
      continue
    }
    lassign $inner left right
    set strips {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m4} {
            continue
          }
          if {[$box xMax] <= $left} {
            dict set strips west [list 0 [expr {$left + $depth}]]
          } elseif {[$box xMin] >= $right} {
            dict set strips east [list [expr {$right - $depth}] [$master getWidth]]
          }
        }
      }
    }

    # Strips in the macro's own frame, then placed by its orientation
    set bbox  [$inst getBBox]
    set width [$master getWidth]
    foreach {side strip} $strips {
      lassign $strip low high
      if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
      }
      lappend blockages [odb::dbObstruction_create [ord::get_db_block] $m5 \
        [expr {[$bbox xMin] + $low}] [$bbox yMin] \
        [expr {[$bbox xMin] + $high}] [$bbox yMax]]
    }
  }
  return $blockages
}

proc remove_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# Vias in pins are kept to the cells' own layers. A via on a macro's M4 pin
# reaches past the pin's inner end, which stands 24 nm from a supply bar
# inside the macro on every eighth pin.
proc route_details {drc_report} {
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter $::route_iterations \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer M3 \
    -verbose 1
}
