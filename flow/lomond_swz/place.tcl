# -----------------------------------------------------------------------------
# place.tcl : lomond_swz placement settings
# -----------------------------------------------------------------------------
source $hook_dir/plan.tcl

set block [ord::get_db_block]

# The top's cells fill about a tenth of its rows. A moderate target keeps
# each group near the pins and macros it serves instead of spreading it
# over the spine.
set place_density 0.60

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The partitions' chains pass straight through. Of the top's own chain
# ports, the last serves pclk and the others clk. No chain ends on the first
# stage of a synchronizer.
set top_in  {}
set top_out {}
foreach in_port [bus scan_in] out_port [bus scan_out] {
  set wired 0
  foreach iterm [[[$block findBTerm $in_port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $part_master} {
      set wired 1
    }
  }
  if {!$wired} {
    lappend top_in  $in_port
    lappend top_out $out_port
  }
}
set scan_groups [list \
  [list clk  [lrange $top_in 0 end-1] [lrange $top_out 0 end-1]] \
  [list pclk [lrange $top_in end end] [lrange $top_out end end]]]
set scan_not_last {*_sync.stage1*}

# The cells driving a net, back through buffers and inverters to the first
# other cell
proc drivers {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

# The combinational cells behind a register's D input, back to registers,
# macros, partitions and ports, that drive nothing else or that a
# partition's output feeds
proc logic_cone {register} {
  set cone {}
  set nets [list [[$register findITerm D] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]] ||
          [lsearch -exact $cone $cell] >= 0} {
        continue
      }
      lappend cone $cell
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }

  # A cell that also feeds logic outside the cone stays with that logic,
  # and so then do the cells behind it.
  set kept [concat [list $register] $cone]
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell $cone {
      if {[lsearch -exact $kept $cell] < 0} {
        continue
      }
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [lsearch -exact $kept [$load getInst]] < 0} {
            set kept [lsearch -all -inline -not -exact $kept $cell]
            set changed 1
            break
          }
        }
        if {[llength [[$output getNet] getBTerms]] > 0} {
          set kept [lsearch -all -inline -not -exact $kept $cell]
          set changed 1
        }
      }
    }
  }

  # Cells that a partition's output feeds stay in, since that output (busy)
  # comes late and would otherwise cross to the sequencer and back.
  set fed {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell $cone {
      if {[lsearch -exact $fed $cell] >= 0} {
        continue
      }
      foreach input [$cell getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$input getNet] getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {[[$source getMaster] getName] eq $::part_master || [lsearch -exact $fed $source] >= 0} {
            lappend fed $cell
            set changed 1
          }
        }
        if {$changed && [lindex $fed end] eq $cell} {
          break
        }
      }
    }
  }
  return [lsort -unique [concat [lrange $kept 1 end] $fed]]
}

# -----------------------------------------------------------------------------
# Root clock gates
# -----------------------------------------------------------------------------
# Each partition's root clock gate stands at the east end of the row level
# with the partition's clock pin, so that the gated clock has no wire to
# speak of and the partition's insertion delay starts at the pin. It keeps
# two sites from the end cap for the placement padding.
set site_step [dbu $site_width]
set cap_width [[[ord::get_db] findMaster $tap_cell] getWidth]

dict for {index part} [instances_of $part_master] {
  set pin  [$part findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 130 "The clock of partition $index comes from no clock gate"
  }

  set box   [$pin getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west  [[$part getBBox] xMin]
  set row   ""
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax] && [$row_box xMax] <= $west &&
        ($row eq "" || [$row_box xMax] > [[$row getBBox] xMax])} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    utl::error FLW 131 "No row beside the clock pin of partition $index"
  }

  # The gate's enable register stands west of it in the same row.
  set enable [lindex [drivers [[$gate findITerm ENA] getNet]] end]
  if {$enable eq "" || ![string match SDF* [[$enable getMaster] getName]]} {
    utl::error FLW 134 "The root clock gate of partition $index has no enable register"
  }

  set row_box [$row getBBox]
  set x [expr {[$row_box xMax] - $cap_width - 2 * $site_step}]
  foreach inst [list $gate $enable] {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_step) * $site_step}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x - 2 * $site_step}]
  }
  utl::info FLW 132 [format "Root clock gate %s and its enable register at (%.3f, %.3f)" \
    [$gate getName] [um [[$gate getBBox] xMin]] [um [[$gate getBBox] yMin]]]
}

# -----------------------------------------------------------------------------
# Interface groups
# -----------------------------------------------------------------------------
# Every partition input is driven by a register of the top, and the root
# clock gate by its enable register. Left free, the placer pulls the small
# control registers towards the sequencer, up to 150 um from their
# partition, so each group is fenced into a column against its partition's
# halo. The column is sized for 40% use, since every cell also carries a
# site of padding on each side.
set fence_use 0.40
set halo_x    [dbu $halo]

# A register that synthesis has shared between partitions (the reset
# register, for one) stays out of every fence.
set served {}
set groups {}
dict for {index part} [instances_of $part_master] {
  set members {}
  foreach iterm [$part getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend members {*}[drivers [$iterm getNet]]
    }
  }
  foreach inst $members {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend members {*}[drivers [[$inst findITerm ENA] getNet]]
    }
  }

  # The enable register's logic joins the partition's busy to the
  # sequencer's state. Left free it stood beside the sequencer, so busy
  # crossed the die and came back (run clean-1: -72.1 ps at partition 3).
  # Its cells that serve this partition alone join the group.
  foreach inst $members {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend members {*}[logic_cone [lindex [drivers [[$inst findITerm ENA] getNet]] end]]
    }
  }
  dict set groups $index [lsort -unique $members]
  foreach inst [dict get $groups $index] {
    dict incr served $inst
  }
}

dict for {index part} [instances_of $part_master] {
  set members {}
  foreach inst [dict get $groups $index] {
    if {[dict get $served $inst] == 1} {
      lappend members $inst
    }
  }

  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set box    [$part getBBox]
  set height [um [$box getDY]]
  set width  [expr {ceil($area / $height / $fence_use / $column_step) * $column_step}]
  set east   [expr {[$box xMin] - $halo_x}]

  set region [odb::dbRegion_create $block interface_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {$east - [dbu $width]}] [$box yMin] $east [$box yMax]
  set group [odb::dbGroup_create $region interface_$index]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 133 [format "Interface group %d: %d cells, %.0f um2, fenced %.3f um wide" \
    $index [llength $members] $area $width]
}

# -----------------------------------------------------------------------------
# Line registers
# -----------------------------------------------------------------------------
# The fill buffer's 512 line registers take the macros' read data and drive
# the fill bus to the four interface groups. Left free in run route-top-3,
# the placer pulled them down the spine as far as partition 1 and 18 of them
# into the east strip beside partition 0: their clock came over 121 um
# across the partition (352.4 ps of clock slew at SS) and arrived at up to
# 1,068 ps against 672 ps at partition 3's dispatch registers, which cost the
# fill bus its setup (-171.5 ps). They are fenced into the bands below the
# fill buffer's macros, as the plan places them, where they need 5.6 of the
# 12 rows with their padding.
set line_registers {}
foreach inst [$block getInsts] {
  if {[string match {u_fill_buffer.line_data*} [$inst getName]] &&
      [string match {SDF*} [[$inst getMaster] getName]]} {
    lappend line_registers $inst
  }
}
if {[llength $line_registers] != 512} {
  utl::error FLW 135 "Expected 512 line registers, found [llength $line_registers]"
}
set core [$block getCoreArea]
set fill_low   [$core yMax]
set store_east [$core xMin]
set north_part [$core yMin]
dict for {index inst} [instances_of $fill_master] {
  set fill_low [expr {min($fill_low, [[$inst getBBox] yMin])}]
}
dict for {index inst} [instances_of $store_master] {
  set store_east [expr {max($store_east, [[$inst getBBox] xMax])}]
}
dict for {index inst} [instances_of $part_master] {
  set north_part [expr {max($north_part, [[$inst getBBox] yMax])}]
}
set band_low  [dbu [band_above [um [expr {$north_part + $halo_x}]]]]

set region [odb::dbRegion_create $block line_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$store_east + $halo_x}] $band_low [$core xMax] $fill_low
set group [odb::dbGroup_create $region line_registers]
foreach inst $line_registers {
  $group addInst $inst
}
utl::info FLW 136 [format "Line registers fenced in x %.3f to %.3f um, y %.3f to %.3f um" \
  [um [expr {$store_east + $halo_x}]] [um [$core xMax]] [um $band_low] [um $fill_low]]

# The fill bus runs up to 520 um from the cap to partition 3's interface
# group. In run route-top-3 its far inputs had up to 612.7 ps of slew once
# routed (24 pins over 320 ps), which sizing in the ECO could not reach, and
# the top repairs nothing at global route. Placement repair therefore
# breaks wires at 100 um and keeps 20% of slew and capacitance in hand.
set place_repair_options {-max_wire_length 100 -slew_margin 20 -cap_margin 20}
