# -----------------------------------------------------------------------------
# pdn.tcl : lomond_swz power grid
# -----------------------------------------------------------------------------
source $hook_dir/plan.tcl

set core   [[ord::get_db_block] getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
# Rails and M5 and M6 straps serve the top's own rows in the spine, the cap,
# the channels and the strip. The partitions block M1 to M6, so these
# layers stop at their edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rows of the spine end at the partitions' halo, where the interface
# groups and the root clock gates are packed. One M5 pair stands a further
# halo inside that end, since the gates drive the partitions' clock pins and
# would otherwise hang on 10 um of rail. M5 stands at half the partitions'
# pitch, since at 10.8 um the cap, which draws about the partitions' power
# density, dropped 15 mV (run route-top-19, own IR check). M6 takes the
# partitions' own strap size and pitch.
set m5_pitch 5.4
set m5_first [expr {$spine_width - 2 * $halo - $core_x}]
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch \
  -offset [expr {fmod($m5_first, $m5_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

# M7 joins the partitions' M6 pins and the top's M6 to M8. A partition's
# current runs along its 0.288 um M6 pins to the nearest M7 strap, so M7
# takes a pair every 3.6 um, 30% of its tracks. At a pair every 10.8 um the
# partitions' pins dropped 17 to 18 mV of the 12.6 mV share (run
# route-top-19, own IR check); the global route used 12.7% of M7.
set m7_width 0.544
set m7_pitch 3.6
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.16

# Bumps alternate VDD and VSS at 50 um from (25, 25), so each rail must be
# reachable at every 16 um pad. M9 straps of 2.0 um, VDD centred at
# x = 3.2 + 6.4k and VSS 3.2 um east of it, put two or three straps of the
# pad's own net under every pad, and each strap under it is a feed point.
# That gives each rail 31% of the layer. The 1.2 um gap keeps the 1.0 um
# spacing of wide M9, and 2.0 um is the widest M8 allowed. M8 runs the same
# pattern across, from y = 3.2 um.
set bump_width   2.0
set bump_spacing 1.2
set bump_pitch   6.4
set bump_first   3.2

# A strap offset counts from the core's edge to the centre of the first
# strap, and pdngen starts with VSS unless told otherwise.
add_pdn_stripe -grid core -layer M8 -width $bump_width -spacing $bump_spacing -pitch $bump_pitch \
  -offset [expr {$bump_first - $core_y}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $bump_width -spacing $bump_spacing -pitch $bump_pitch \
  -offset [expr {$bump_first - $core_x}] -starts_with POWER

# The kit's default via arrays break the V6 and V8 cut spacing, so both
# connections take an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Partition grid
# -----------------------------------------------------------------------------
# Each partition has its supply pins on its M6 straps, which the top's M7
# straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $part_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# Store and fill buffer supplies are M4 bars across each macro, joined by M5
# straps every 2.16 um up to the top's M6.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $store_master $fill_master] \
  -halo [lrepeat 4 $halo] -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
