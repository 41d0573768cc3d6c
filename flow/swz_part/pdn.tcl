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
# about as many M3 tracks, so a VDD and VSS pair every 10.8 um takes 3% of
# the upright tracks, where the stock 5.4 um takes 7%. The M1 and M2 rails
# between straps then drop about 0.6 mV at 1.25 times peak current, a
# seventh of the partition's 4.2 mV.
set m5_pitch 10.8

# The first straps stand 1.3 um into the core, so that the last pair falls
# 0.9 um inside its east edge. At 2.7 um the last pair stood 10.7 um west of
# the edge, and sign-off read 1.63% (VDD) and 1.82% (VSS) of static drop at
# the row output buffers there, against 0.6%.
set m5_offset 1.3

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
