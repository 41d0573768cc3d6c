# -----------------------------------------------------------------------------
# floorplan.tcl : lomond_swz outline
# -----------------------------------------------------------------------------
source $hook_dir/plan.tcl

set part [[ord::get_db] findMaster $part_master]
set part_width  [um [$part getWidth]]
set part_height [um [$part getHeight]]
set part_count  [dict size [instances_of $part_master]]

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------
# The core keeps two rows off the south and north edges, since a rail on the
# die's edge loses its vias. The partitions stand from the first band in the
# core. The fill buffer macros stand on the first band above the north
# partition's halo, and the core ends with their own halo, so that no row
# runs above or below them, where the rails would reach the grid only
# between the macros.
set margin_y   [expr {2 * $row_height}]
set stack_top  [expr {[band_above $margin_y] + ($part_count - 1) * [partition_pitch $part_height] + $part_height}]
set fill       [[ord::get_db] findMaster $fill_master]
set fill_top   [expr {[band_above [expr {$stack_top + $halo}]] + $cap_bands_below * $band_step + \
  [um [$fill getHeight]] + $halo + $cap_bands_above * $band_step}]
set core_top   [expr {$margin_y + ceil(($fill_top - $margin_y) / $row_height - 1e-6) * $row_height}]

set die_height [expr {$core_top + $margin_y}]
set die_width  [expr {$spine_width + $part_width + $strip_width}]

# Signals route up to M7. M8 and M9 carry the supply alone.
set top_signal_layer M7

set die_area  [list 0 0 $die_width $die_height]
set core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] $core_top]

utl::info FLW 105 [format "Die %.3f x %.3f um, cap %.2f um, %d partitions of %.2f x %.2f um" \
  $die_width $die_height [expr {$die_height - $stack_top}] $part_count $part_width $part_height]
