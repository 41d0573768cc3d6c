# -----------------------------------------------------------------------------
# swz_part_func.sdc : bad input, clock-path slew limit below the tree's slew
# -----------------------------------------------------------------------------
source [file join [pwd] flow/sdc/swz_part_func.sdc]
set_max_transition -clock_path 40 [all_clocks]
