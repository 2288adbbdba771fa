set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set report_dir $::env(REPORT_DIR)
set partitions {u_core0 u_core1 u_core2 u_core3}
set crossing_paths 10

# REPORTING
set passed 0
set failed 0
set label [expr {$estimate ? "ESTIMATE" : "FLAT"}]

proc judge {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-30s %s" $item $detail]
  } else {
    incr failed
    puts [format "FAIL  %-30s %s" $item $detail]
  }
}

proc finish {} {
  global passed failed label mode corner
  puts "$label $mode $corner: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc need {item path} {
  if {$path eq "" || ![file readable $path]} {
    judge $item 0 "missing file: [expr {$path eq "" ? "none given" : $path}]"
    finish
  }
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# INPUT FILES
set top_netlist $::env(TOP_NETLIST)
set core_netlist $::env(CORE_NETLIST)
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set core_spef [expr {[info exists ::env(CORE_SPEF)] ? $::env(CORE_SPEF) : ""}]
set sdc constraints/ldpc_cluster/$mode.sdc
need netlist/top $top_netlist
need netlist/core $core_netlist
need sdc $sdc
if {!$estimate || $top_spef ne "" || $core_spef ne ""} {
  need spef/top $top_spef
  need spef/core $core_spef
}

# LIBRARIES
# Every threshold flavour is read, since a final netlist may hold any of them, and the newer of two dated views wins.
# The kit's timing groups on output ports (STA-1212) are silenced as the platform does.
suppress_msg 1212
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set views [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $views]} {
      judge liberty 0 "no $group $vt view at $corner in $platform/lib/NLDM"
      finish
    }
    lappend libraries [lindex $views end]
  }
}
foreach macro $::env(MACROS) {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  need liberty $library
  read_liberty $library
}

# DESIGN
# The partition's netlist defines ldpc_core, so the four copies link to its gates and not to a timing view.
read_verilog $core_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set link_failed [catch {link_design ldpc_cluster} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
judge link [expr {!$link_failed}] [expr {$link_failed ? $message : "ldpc_cluster linked with [sta::network_leaf_instance_count] leaf instances"}]
if {$link_failed} { finish }

# A cell without Liberty stops timing where it is connected. Taps and fillers have no signal pins and are left out.
set unlinked {}
set physical 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set connected 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin net] ne "NULL"} { incr connected }
  }
  if {$connected} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  } else {
    incr physical
  }
}
judge cells [expr {![llength $unlinked]}] \
  "[llength $unlinked] connected instances without Liberty[expr {[llength $unlinked] ? ": [lrange $unlinked 0 5]" : ""}], $physical physical cells left out"

set missing_copies {}
foreach copy $partitions {
  set inst [get_cells -quiet $copy]
  if {![llength $inst] || [get_property $inst ref_name] ne "ldpc_core"} { lappend missing_copies $copy }
}
judge partitions [expr {![llength $missing_copies]}] \
  "copies of ldpc_core linked flat: [expr {[llength $partitions] - [llength $missing_copies]}] of [llength $partitions]"
if {[llength $missing_copies]} { finish }

# PARASITICS
# The top's SPEF covers its own nets. Each copy takes the partition's SPEF under its own path, which joins a port net's
# part inside the copy to the top's part at the hierarchical pin. Every file is read once and the top's first, because
# a later read of the top's SPEF rebuilds each port net from the top's part alone. The SDC sets its port loads before
# its first timing query, so the loads need no second read either.
if {$top_spef ne ""} {
  read_spef $top_spef
  foreach copy $partitions {
    read_spef -path $copy $core_spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set found [regexp -all -line -inline {^Found (\d+) (?:partially )?unannotated drivers\.$} $annotation]

  # A driver whose net reaches no other pin has nothing to annotate and is left out.
  set unannotated {}
  set dangling 0
  foreach line [regexp -all -line -inline {^ \S+$} $annotation] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq "NULL"} {
      incr dangling
    } elseif {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      incr dangling
    } else {
      lappend unannotated [string trim $line]
    }
  }
  if {![llength $found]} {
    judge parasitics 0 "report_parasitic_annotation gave no count"
  } else {
    judge parasitics [expr {![llength $unannotated]}] \
      "[llength $unannotated] loaded drivers without full parasitics[expr {[llength $unannotated] ? ": [lrange $unannotated 0 4]" : ""}], $dangling drivers of nothing left out"
  }
  set file [open $report_dir/annotation.txt w]
  puts $file $annotation
  close $file
} else {
  puts "NOTE  no parasitics read, so net delays are zero and every figure is an estimate"
}

# CONSTRAINTS
# After the tree the SDC takes the clocks as propagated and budgets ports from the mean clock arrival.
if {!$estimate} { set ::clock_tree_built 1 }
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $sdc_log]
judge sdc [expr {!$sdc_failed && ![llength $unmatched]}] \
  [expr {$sdc_failed ? $message : "$sdc read, [llength $unmatched] constraints match nothing[expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"}]
if {$sdc_failed} { finish }

# The top's SDC names only its own macros. The partition's macros also have a typical view alone, and take the same
# 10% derate here that the partition's SDC gives them.
foreach macro $::env(MACROS) {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# SLACK
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  judge $check/$mode/$corner [expr {$worst >= 0}] "WNS [picoseconds $worst] ps, TNS [picoseconds $total] ps"
}

# BOUNDARY NETS
# A load across a copy's boundary from its driver must be reached through the parasitics of both levels and see wire
# delay. The net's part on the far side is missing when the load has no path from the driver, or when the wire arc
# to it is exactly zero in all four delays.
if {$top_spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unreached [dict create]
  set partial_section 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set partial_section 1
    } elseif {$partial_section && [regexp {^  (\S+)$} $line -> load]} {
      dict set unreached $load 1
    }
  }
  set far_loads [dict create]
  set boundary_pins 0
  foreach copy $partitions {
    foreach hierarchical_pin [get_pins $copy/*] {
      set net [get_nets -quiet -of_objects $hierarchical_pin]
      if {$net eq "" || $net eq "NULL"} continue
      set counted 0
      foreach driver [sta::net_driver_pins $net] {
        set driver_name [get_full_name $driver]
        set driver_inside [string match $copy/* $driver_name]
        foreach load [sta::net_load_pins $net] {
          set load_name [get_full_name $load]
          if {[string match $copy/* $load_name] == $driver_inside} continue
          if {!$counted} { incr boundary_pins; set counted 1 }
          if {[dict exists $far_loads [list $driver_name $load_name]]} continue
          if {[dict exists $unreached $load_name]} {
            set fault "no parasitic path"
          } else {
            set edges [get_timing_edges -from $driver -to $load]
            if {![llength $edges]} {
              set fault "no wire arc"
            } else {
              set delays [lmap property {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
                get_property [lindex $edges 0] $property
              }]
              set fault [expr {[tcl::mathfunc::max {*}$delays] == 0 ? "zero wire delay" : ""}]
            }
          }
          dict set far_loads [list $driver_name $load_name] $fault
        }
      }
    }
  }
  set faults [dict filter $far_loads value ?*]
  set file [open $report_dir/boundary.txt w]
  dict for {pair fault} $faults {
    puts $file "[lindex $pair 1] from [lindex $pair 0]: $fault"
  }
  close $file
  if {![dict size $far_loads]} {
    judge boundary 0 "no load found across a partition boundary"
  } else {
    set examples [lrange [lmap {pair fault} $faults { string cat [lindex $pair 1] " (" $fault ")" }] 0 2]
    judge boundary [expr {![dict size $faults]}] \
      "[dict size $faults] of [dict size $far_loads] loads across $boundary_pins partition pins lack the far side's parasitics[expr {[dict size $faults] ? ": [join $examples {, }]" : ""}]"
  }
}

# PATHS ACROSS THE PARTITION BOUNDARY
set boundary [get_pins -quiet [lmap copy $partitions { string cat $copy /* }]]
if {![llength $boundary]} {
  judge boundary 0 "no hierarchical pins found on the partitions"
  finish
}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count $crossing_paths -sort_by_slack]
  if {![llength $ends]} {
    judge crossing/$check 0 "no constrained path crosses a partition boundary"
    continue
  }
  set worst [[lindex $ends 0] slack]
  set path [[lindex $ends 0] path]
  set from [get_full_name [[$path start_path] pin]]
  set to [get_full_name [[lindex $ends 0] pin]]
  judge crossing/$check [expr {$worst >= 0}] "worst [picoseconds $worst] ps, $from to $to"
  report_checks -through $boundary -path_delay $side -group_path_count $crossing_paths \
    -format full_clock_expanded -fields {capacitance slew fanout input_pin} -digits 1 \
    > $report_dir/crossing_$check.txt
}

# REPORTS
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/hold_ends.txt
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew fanout input_pin} -digits 1 \
  > $report_dir/setup_worst.txt
report_checks -path_delay min -format full_clock_expanded -fields {capacitance slew fanout input_pin} -digits 1 \
  > $report_dir/hold_worst.txt
report_check_types -violators -max_count 20 > $report_dir/violators.txt

finish
