# -----------------------------------------------------------------------------
# pdn.tcl : swz_part power grid
# -----------------------------------------------------------------------------
# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
# M5 strap pitch. The middle stage of the network swaps lanes i and i+16,
# so 256 bits go north and 256 south across the middle of the partition, and
# the two distance-8 stages do the same across the quarter lines. These 512
# wires cross within the network's columns, about 35 um wide as placed, where
# M3 and M5 give 1,700 upright tracks, so one stage takes 30% of them. A
# 0.12 um strap with its spacing takes four M5 tracks and its via stacks
# about as many M3 tracks, so a VDD and VSS pair every 5.4 um takes 7% of
# the upright tracks.
#
# At a pitch of 10.8 um (route-part-3) sign-off read 8.8 mV (1.26%) of static
# drop against 4.2 mV, on M1 rails east of the east bank column. Those rails
# end at the bank's halo and were fed only from the first strap 9 um east
# of it, and a root clock buffer sat at their open end. Away from that
# column the worst was 5.6 mV, on rails between straps. Halving the pitch
# cuts the open ends to 4 um and the rail drop between straps to a quarter.
# Routed M5 was 11% used at 10.8 um.
set m5_pitch 5.4

# The straps start 0.836 um into the core, so that one pair stands just
# west of the west bank column's halo, where the row ends of bank 0 and 4's
# clock buffers would otherwise hang 5.3 um from the pair at 2.2 um (6.0 mV
# at a trial of the 7_cts database with 1.3 um), and the last pair falls
# 1.7 um inside the east edge, beside the row output buffers.
set m5_offset 0.836

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Bank grid
# -----------------------------------------------------------------------------
# Bank supplies are M4 bars across the macro. Straps every 2.16 um give each
# bank at least three pairs, and no signal crosses a bank to need the tracks.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# -----------------------------------------------------------------------------
# West channel pair beside the banks
# -----------------------------------------------------------------------------
# At the uniform pitch, a pair stands at 7.04 to 7.35 um, 1.3 um from the
# pins on the west edge of banks 0 and 4. In run route-part-5 every routing,
# LVS and DRC marker of the partition (35, 5 and 8) lay at bank 4's north-west
# corner, where that bank's pins and the west channel's wires turn into the
# band between the rows past this pair: the strap and its via stacks leave
# the turning wires no room. Beside the banks, and 5.4 um (the channel mouth)
# beyond them into the band, the pair and its via stacks move 34 M5 tracks
# (1.632 um) west, which leaves 2.9 um to the pins, as in the middle channel
# (2.6 um), where no marker was found. The rails it feeds end at the banks'
# halo 1.84 um east of it. Between the rows, the pair keeps its place.
set west_pair_shift 1.632

proc pdn_after {} {
  global west_pair_shift
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set halo  [expr {round(1.08 * $dbu)}]
  set mouth [expr {round(5.4 * $dbu)}]
  set row   [expr {round(0.27 * $dbu)}]
  set dx    [expr {-round($west_pair_shift * $dbu)}]

  # West column banks, and a window beside each, ending half a row from
  # the rails so that no via stack is cut
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend banks [$inst getBBox]
    }
  }
  set west_x [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
  set windows {}
  foreach box $banks {
    if {[$box xMin] != $west_x} {
      continue
    }
    set low  [expr {max([$core yMin], [$box yMin] - $halo - $mouth)}]
    set high [expr {min([$core yMax], [$box yMax] + $halo + $mouth)}]
    foreach edge {low high} {
      set value [set $edge]
      set value [expr {[$core yMin] + (($value - [$core yMin]) / $row) * $row + $row / 2}]
      set $edge [expr {min(max($value, [$core yMin]), [$core yMax])}]
    }
    lappend windows [list $low $high]
  }
  if {[llength $windows] != 2} {
    utl::error FLW 130 "Expected two banks in the west column, found [llength $windows]."
  }
  set windows [lsort -integer -index 0 $windows]

  # The pair: the M3 and M5 shapes and via stacks of the straps within
  # 0.6 um west of the banks' halo
  set pair_x1 [expr {$west_x - $halo - round(0.6 * $dbu)}]
  set pair_x2 [expr {$west_x - $halo}]
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] < $pair_x1 || [$sbox xMax] > $pair_x2} {
          continue
        }
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] ni {M3 M5}} {
          continue
        }
        lappend shapes [list $swire $sbox]
      }
    }
  }

  # A window's end that cuts a via (an M6 strap's) moves out past it.
  proc snap_out {value row origin up} {
    set steps [expr {($value - $origin - $row / 2) / double($row)}]
    set steps [expr {$up ? int(ceil($steps)) : int(floor($steps))}]
    return [expr {$origin + $steps * $row + $row / 2}]
  }
  set windows [lmap window $windows {
    lassign $window low high
    foreach shape $shapes {
      set sbox [lindex $shape 1]
      if {![$sbox isVia]} {
        continue
      }
      if {[$sbox yMin] < $low && [$sbox yMax] > $low} {
        set low [snap_out [$sbox yMin] $row [$core yMin] 0]
      }
      if {[$sbox yMin] < $high && [$sbox yMax] > $high} {
        set high [snap_out [$sbox yMax] $row [$core yMin] 1]
      }
    }
    list $low $high
  }]

  set moved 0
  foreach shape $shapes {
    lassign $shape swire sbox
    set y1   [$sbox yMin]
    set y2   [$sbox yMax]
    set type [$sbox getWireShapeType]
    if {[$sbox isVia]} {
      set inside 0
      foreach window $windows {
        lassign $window low high
        if {$y1 >= $low && $y2 <= $high} {
          set inside 1
        } elseif {$y2 > $low && $y1 < $high} {
          utl::error FLW 132 "A via of the west pair crosses a window's end at [expr {double($y1) / $dbu}] um."
        }
      }
      if {!$inside} {
        continue
      }
      set cx  [expr {([$sbox xMin] + [$sbox xMax]) / 2 + $dx}]
      set cy  [expr {($y1 + $y2) / 2}]
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      odb::dbSBox_create $swire $via $cx $cy $type
    } else {
      # Pieces inside a window move; pieces outside stay.
      set layer [$sbox getTechLayer]
      set dir   [expr {[$layer getName] eq "M5" ? 2 : 1}]
      set x1    [$sbox xMin]
      set x2    [$sbox xMax]
      set cut   $y1
      set touched 0
      foreach window $windows {
        lassign $window low high
        if {$y2 <= $low || $y1 >= $high} {
          continue
        }
        set touched 1
        set in1 [expr {max($y1, $low)}]
        set in2 [expr {min($y2, $high)}]
        if {$in1 > $cut} {
          odb::dbSBox_create $swire $layer $x1 $cut $x2 $in1 $type $dir
        }
        odb::dbSBox_create $swire $layer [expr {$x1 + $dx}] $in1 [expr {$x2 + $dx}] $in2 $type $dir
        set cut $in2
      }
      if {!$touched} {
        continue
      }
      if {$cut < $y2} {
        odb::dbSBox_create $swire $layer $x1 $cut $x2 $y2 $type $dir
      }
    }
    odb::dbSBox_destroy $sbox
    incr moved
  }
  if {!$moved} {
    utl::error FLW 133 "No shape of the west channel pair was found."
  }
  utl::info FLW 131 [format "Moved %d shapes of the west channel pair %.3f um west beside the banks, windows %s um." \
    $moved [expr {-double($dx) / $dbu}] [lmap w $windows {lmap v $w {expr {double($v) / $dbu}}}]]
}
