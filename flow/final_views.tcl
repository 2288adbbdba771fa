source [file dirname [info script]]/setup.tcl
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics: the routed database's SPEF, or, for views of the tree database (no SPEF given), the placement estimate
# with the clock wires on M5 as the tree stage took them.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# One corner is loaded in this session, so the model's clock-to-output is that corner's own.
set suffix [string tolower $corner]
write_timing_model -library_name ${design}_$suffix -cell_name $design $::env(VIEW_DIR)/${design}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
