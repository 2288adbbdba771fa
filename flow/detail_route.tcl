source [file dirname [info script]]/setup.tcl
set reports $::env(REPORT_DIR)

if {![grt::have_routes]} {
  error "the input database has no global route"
}

# DETAILED ROUTE
# DRT_END_ITERATION caps the search and repair passes (the router's default is 64) on a database that global routing
# left congested.
set iteration_limit [expr {$::env(DRT_END_ITERATION) ne "" ? [list -droute_end_iter $::env(DRT_END_ITERATION)] : {}}]
# The layers are those of the global route; this router takes them from set_routing_layers (DRT-0510).
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log \
  -drc_report_iter_step 10 -verbose 1 {*}$iteration_limit

# Remaining violations are counted from the router's last report.
set violations 0
set file [open $reports/drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $file
puts "Detailed route violations: $violations"

global_connect
check_placement -verbose
report_design_area

if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $::env(OUTPUT)
