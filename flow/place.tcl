source [file dirname [info script]]/setup.tcl
read_constraints $::env(SDC)
set reports $::env(REPORT_DIR)

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. Each signal port gets one here, and every later
# setup repair runs with -skip_buffer_removal, whose buffer removal had taken the buffers of 11 ports at the top and 7
# in the partition (and would take hold buffers too). Marked dont_touch instead, the buffers stopped repair_design from
# buffering the nets behind them (RSZ-3006). The clock port is left to the tree builder.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# DESIGN REPAIR
# The clock port's net is left to the tree builder. The two buffers that it still carries come from the timing-driven
# global placement (runs/route_ldpc_core.rst).
estimate_parasitics -placement
set clock_port_nets [get_nets [[[$block findBTerm clk] getNet] getName]]
set_dont_touch $clock_port_nets
repair_design
unset_dont_touch $clock_port_nets
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
# Repair works on the worst endpoint only, since a full TNS pass over thousands of near-equal endpoints does not end
# in useful time.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -repair_tns 0 -max_iterations $::env(REPAIR_ITERATIONS)
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_macros

# Supply pins
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unconnected ne {}} {
  error "[llength $unconnected] unconnected supply pins, first [lrange $unconnected 0 9]"
}

# The top has no supply pins, since sign-off feeds its grid from the bump list.
set terminals [expr {[$block findBTerm VDD] ne "NULL" ? "" : "-dont_require_terminals"}]
check_power_grid -net VDD {*}$terminals
check_power_grid -net VSS {*}$terminals

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "unconstrained endpoints"
}

# REPORTS
sta::redirect_file_begin $reports/timing.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# Worst endpoints with their path's start, logic depth and data delay, for the RTL owners. The second list keeps only
# paths from flops and macros, which leaves out ports and the lockup latches of the scan chains.
set file [open $reports/worst_paths.txt w]
foreach {title from} [list "all endpoints" {} "paths from flops and macros" [list -from [all_registers -edge_triggered -clock_pins]]] {
  puts $file $title
  puts $file [format "%9s %9s %6s  %s" slack delay levels "start -> end"]
  foreach path_end [find_timing_paths -path_delay max {*}$from -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path_end points]
    set levels 0
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr levels
      }
    }
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    puts $file [format "%9.1f %9.1f %6d  %s -> %s" [get_property $path_end slack] $delay $levels \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  puts $file ""
}
close $file

sta::redirect_file_begin $reports/area.txt
report_design_area
report_cell_usage -verbose
sta::redirect_file_end

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# PICTURE
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $reports/$design.png

write_db $::env(OUTPUT)
