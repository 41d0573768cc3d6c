# -----------------------------------------------------------------------------
# route.tcl : lomond_swz routing settings
# -----------------------------------------------------------------------------
# Signals route up to M7. M8 and M9 carry power only.
set top_signal_layer M7

# Layer adjustments, from the global route of the built tree. With no
# adjustment the fill bus and the row outputs loaded the upright layers, M3
# (29%) and M5 (24%), while M2, M4, M6 and M7 stayed under 10%. M3 keeps a
# fifth of its tracks back for pin access and rail vias, as in the
# partition. M2 keeps a tenth: at the partition's quarter, six gcells beside
# the north pins of the cap overflowed on M4 and M6. That routed with no
# overflow, M3 at 32% and M5 at 31%.
set layer_adjustments {M2 0.10 M3 0.20 M4 0.0 M5 0.0 M6 0.0 M7 0.0}

# Timing is not repaired on global-route parasitics here. In the crowded cap
# the incremental reroute after that repair had not ended after 90 minutes.
set global_route_repair 0
set slew_margin         25
set cap_margin          10
set route_setup_margin  10
set hold_margin         10
set route_iterations    20
