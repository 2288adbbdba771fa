source [file dirname [info script]]/scenes.tcl
read_constraints $::env(SDC)
set reports $::env(REPORT_DIR)

# CLOCK WIRES
# The kit estimates clock wires at 51 ohm/um, while the trunks run on M5 and M6 (19 and 12), so the tree and every
# later estimate take M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers, and fakeram
# needs 50 ps of hold at its inputs. Their clock pins leave the net here and join the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# CLOCK TREE
# The partition's clock pin stays a sink, and the tree builder balances the top's registers against the insertion
# delay of the partition's timing view.
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# DELAY BUFFERS
# The tree builder balances the ungated registers against the clock gates' subtrees with chains of delay buffers. In
# the partition it put 27 of them on the ungated branch, which then arrived 160 ps after the gated registers at FF
# (the input port registers 170 ps after the mean), and hold repair stopped at its buffer limit. The chains are
# bypassed: on the same tree that took setup from -275.7 to -129.5 ps and hold from -242.5 to -171.6 ps at SS.
set bypassed 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr bypassed
  }
}
puts "Delay buffers bypassed: $bypassed"

# LEAF NETS
# A clock gate with 200 registers or fewer gets no sink clustering, and its H-tree stops at 15 sinks a leaf however far
# apart they stand. The lanes spread each position gate's 32 registers over about 100 x 200 um, so one leaf buffer drove
# 10 registers over 70 x 125 um of wire, and their clock edge took 268 ps at TT whatever the corner. Each leaf net whose
# registers see more than 35 ps is split into groups of at most 30 um half perimeter and 12 loads, and each group gets a
# copy of the leaf buffer at its centre, fed from the same net, so that the tree keeps its depth.
proc load_groups {loads span {limit 12}} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ($width + $height <= $span && [llength $loads] <= $limit)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $span $limit] \
    [load_groups [lrange $sorted $half end] $span $limit]]
}

estimate_parasitics -placement
set slow_nets {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] && [get_property $pin slew_max] > 35.0} {
    dict set slow_nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
  }
}
set copies 0
foreach net [dict keys $slow_nets] {
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "clock net [$net getName] is not driven by a buffer"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  set input_net [[$driver findITerm A] getNet]
  set groups [load_groups $loads [expr {30 * $dbu}]]
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    if {$group eq [lindex $groups 0]} {
      $driver setLocation $x $y
      continue
    }
    set name "[$driver getName]_split_$copies"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set output_net [odb::dbNet_create $block $name]
    $output_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $output_net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "Leaf nets split: [dict size $slow_nets], buffer copies: $copies"

# SRAMS ON THE REGISTER TREE
# Hung on the nearest leaf, the SRAMs were clocked 150 ps after the registers that write them, and hold repair faced
# 8,267 endpoints. Hung straight on upper nets of the tree, their load slowed whole branches. So each SRAM gets a clock
# buffer of its own beside its pin, fed from a net of the register tree whose arrival lies near the registers' mean
# less the lead (the SRAM's 50 ps hold) and the buffer's own delay, and which passes closest to the pin.
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set buffer_delay 30.0
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD) - $buffer_delay}]
puts [format "Register clock arrival mean %.1f ps, SRAM buffer input target %.1f ps" $mean $target]

# Candidate nets within 20 ps of the target, each with the places of its pins
set candidates_by_net {}
foreach entry $sram_clock_pins {
  lassign $entry iterm net
  if {[dict exists $candidates_by_net [$net getName]]} {
    continue
  }
  set candidates {}
  foreach tree_net [tree_nets $net] {
    foreach driver [$tree_net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      if {abs($arrival - $target) <= 20.0} {
        set places [lmap member [$tree_net getITerms] {lrange [$member getAvgXY] 1 2}]
        lappend candidates [list $tree_net $arrival $places]
      }
    }
  }
  if {$candidates eq {}} {
    error "no net of the tree below [$net getName] arrives within 20 ps of $target ps"
  }
  dict set candidates_by_net [$net getName] $candidates
}

set buffer_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set users {}
set index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  foreach candidate [dict get $candidates_by_net [$net getName]] {
    lassign $candidate tree_net arrival places
    if {[dict exists $users [$tree_net getName]] && [dict get $users [$tree_net getName]] >= 2} {
      continue
    }
    foreach place $places {
      lassign $place x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $tree_net $arrival]
      }
    }
  }
  lassign $best distance tree_net arrival
  dict incr users [$tree_net getName]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s from %s at %.1f ps, %.1f um away" [[$iterm getInst] getName] [$tree_net getName] $arrival \
    [expr {$distance / double($dbu)}]]
  incr index
}
global_connect
estimate_parasitics -placement

# Tree report
sta::redirect_file_begin $reports/clock_tree.txt
report_cts
sta::redirect_file_end
report_scenes $reports/tree_only.txt

# LEGALIZATION
detailed_placement
check_placement -verbose

# The tree before timing repair is kept beside the stage's reports, for study of the tree alone.
write_db $reports/tree.odb

# PORT BUDGETS
# The SDC is read again with the tree built, so each port delay counts from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired with a margin, since a partition's hold reads 4 to 6 ps worse in flat timing than alone.
report_scenes $reports/pre_repair.txt
repair_design
repair_timing -setup -skip_buffer_removal -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(REPAIR_ITERATIONS)
# At a buffer share of 20% the repair of the partition stopped (RSZ-0060) after 16,942 buffers, with the input port
# registers' paths still 217 ps short, so the share is raised to carry the database on; see runs/route_ldpc_core.rst.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_scenes $reports/timing.txt
sta::redirect_file_append_begin $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
report_design_area

write_db $::env(OUTPUT)
