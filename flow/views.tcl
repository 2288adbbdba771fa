source [file dirname [info script]]/setup.tcl
# Clock-only constraints
read_constraints $::env(SDC)
estimate_parasitics -placement

# The partition's timing view holds one corner, and the abstract is written once with the slow view.
set suffix [string tolower $corner]
write_timing_model -library_name ${design}_$suffix -cell_name $design $::env(VIEW_DIR)/${design}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
