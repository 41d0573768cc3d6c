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
