# -----------------------------------------------------------------------------
# route.tcl : swz_part routing settings
# -----------------------------------------------------------------------------
# Signals route up to M5. M6 carries the straps and the supply pins.
set top_signal_layer M5

# Layer adjustments, from the global route of the built tree. With no
# adjustment the layers were used 33% (M2), 34% (M3), 15% (M4) and 8% (M5),
# since the network's lanes cross mostly on M2 and M3. The stock 0.25 on
# every layer gave 197 overflows, all in gcells beside the bank pins where
# M4 and M5 rounded down to no track at all. M2 and M3 carry the cells' pin
# access and the rail vias, so they keep a quarter and a fifth of their
# tracks back, and M4 and M5 keep none. That routed with no overflow at
# 39%, 41%, 20% and 14%. With M5 straps every 5.4 um their via stacks take
# M3 tracks themselves, and the incremental route after repair overflowed
# on M3 (GRT-0704 asked for 8% there), so M3 keeps back 15%.
set layer_adjustments {M2 0.25 M3 0.15 M4 0.0 M5 0.0}

# Repair on global-route parasitics, with setup repaired to 10 ps past zero
# for the gap to extraction. Slew is repaired to the limit here, and in the
# ECO stage on extracted parasitics: with a 25% slew margin here, the repair
# put 248 buffers on 20 nets and the incremental global route then failed on
# congestion (GRT-0232).
set global_route_repair 1
set slew_margin         0
set cap_margin          0
set route_setup_margin  10
set hold_margin         10
set route_iterations    20
