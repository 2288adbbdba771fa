source [file dirname [info script]]/setup.tcl
read_constraints $::env(SDC)

# GLOBAL PLACEMENT
# scan_en gets its own tree once the chains are stitched, so the timing-driven passes leave it alone.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
unset_dont_touch [get_nets scan_en]

write_db $::env(OUTPUT)
