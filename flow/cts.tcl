source [file dirname [info script]]/scenes.tcl
read_constraints $::env(SDC)
set reports $::env(REPORT_DIR)

# CLOCK WIRES
# The kit estimates clock wires at 51 ohm/um, while the trunks run on M5 and M6 (19 and 12), so the tree and every
# later estimate take M5.
set_wire_rc -clock -layer M5

# A tree buffer named NAME at (x, y) on the clock net INPUT, with a clock net of the same name at its output
proc clock_buffer {name input x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# TIE CELLS
# Synthesis leaves one tie cell a module, and at the top one TIEHI drove the 51 unused set pins of the TAP and its
# neighbours, with 611 ps of slew at SS on the second build. Each load gets a tie cell of its own beside it.
foreach master [lsort -unique [lmap inst [$block getInsts] {
  expr {[string match TIE* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
}]] {
  repair_tie_fanout $master/[expr {[string match TIEHI* $master] ? "H" : "L"}]
}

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

# PARTITION CLOCK PINS
# The tree builder clusters the partitions' clock pins with the clock gates, and on the top's second build a leaf
# buffer drove two partitions 155 um away, with 447 ps of slew at their pins and 147 ps of wire (placement estimate).
# They leave the net here and are fed after the tree is built (PARTITION FEEDS).
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend partition_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Partition clock pins taken off the tree: [llength $partition_clock_pins]"

# CLOCK TREE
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
  # Below a module's clock gate the tree builder prefixes the name with the module's (u_ingress/delaybuf_57_clk), so the
  # last part of the name is matched.
  if {[string match delaybuf_* [lindex [split [$inst getName] /] end]]} {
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

# Input pins of the driven clock nets with their slew at SS, as net and slew pairs
proc clock_pin_slews {} {
  global block
  set slews {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "clock net [$net getName]: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend slews $net [get_property $pin slew_max]
    }
  }
  return $slews
}

# UPPER CLOCK NETS
# The leaf copies hang on the net above their leaf. On the partition's fourth build each position gate's second-level
# net carried 11 to 14 buffers over 250 to 270 um, with up to 307 ps of slew in the placement estimate and 320 to 505 ps
# on the routed database at SS, and the repairs after the tree leave clock nets alone. In the partition, each clock net
# whose loads see more than 150 ps in the estimate (180 ps at most once routed on that build) gets a buffer level below
# it. Its loads are grouped like the leaves, and each group is fed by a buffer half way between the net's driver and
# the group's centre, so that both nets stay short. The other nets under the same parent get the level as well, to
# keep the branches of a gate at one depth. A net that this step built is never split again, since that would only
# lengthen a chain.
proc add_clock_levels {limit span count} {
  global block
  set built {}
  set index 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set over {}
    set left {}
    foreach {net slew} [clock_pin_slews] {
      if {$slew <= $limit} {
        continue
      }
      if {[dict exists $built [$net getName]]} {
        dict set left [$net getName] 1
      } else {
        dict set over [$net getName] $net
      }
    }
    puts "Clock level round $round: [dict size $over] nets over $limit ps, [dict size $left] more on nets of this step"
    if {![dict size $over]} {
      break
    }

    # Siblings under the same parent
    set nets {}
    dict for {name net} $over {
      set driver [[$net getFirstOutput] getInst]
      set input [$driver findITerm A]
      if {![string match BUF* [[$driver getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
        dict set nets $name $net
        continue
      }
      foreach iterm [[$input getNet] getITerms] {
        set sibling [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$sibling getMaster] getName]]} {
          set output [[$sibling findITerm Y] getNet]
          if {$output ne "NULL" && ![dict exists $built [$output getName]]} {
            dict set nets [$output getName] $output
          }
        }
      }
    }

    set added 0
    dict for {name net} $nets {
      lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        }
      }
      foreach group [load_groups $loads $span $count] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
        set output [clock_buffer clock_level_$index $net [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]]
        foreach load $group {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $output
        }
        dict set built [$output getName] 1
        incr index
        incr added
      }
    }
    puts "Clock level round $round: [dict size $nets] nets with their siblings, $added buffers"
  }
}

if {![llength $partition_clock_pins]} {
  add_clock_levels 150.0 [expr {60 * $dbu}] 6
}

# PARTITION FEEDS
# Each partition's clock pin is fed from the tree net that gives it the earliest estimated arrival: the net's driver
# arrival, 0.3 ps an um of wire and 27 ps a repeater (as for the SRAMs below), with repeaters every 50 um from the
# net's pin to the partition's edge and a buffer of its own beside the clock pin. An early partition lets the top's
# registers be padded less (GATED BRANCH BALANCE).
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
set feed_users {}
set feed_index 0
foreach entry $partition_clock_pins {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [[$iterm getInst] getBBox]
  # Just outside the partition, across the nearest edge from the pin
  set gap [expr {2 * $dbu}]
  set edges [list [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] depth end_x end_y
  set best {}
  foreach tree_net [tree_nets $net] {
    if {[dict exists $feed_users [$tree_net getName]] && [dict get $feed_users [$tree_net getName]] >= 2} {
      continue
    }
    set driver [$tree_net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    foreach member [$tree_net getITerms] {
      lassign [$member getAvgXY] found x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      set repeaters [expr {int(ceil($distance / (50.0 * $dbu)))}]
      set estimate [expr {$arrival + 0.3 * $distance / $dbu + 27.0 * ($repeaters + 1)}]
      if {$best eq {} || $estimate < [lindex $best 0]} {
        set best [list $estimate $tree_net $x $y $distance $repeaters]
      }
    }
  }
  if {$best eq {}} {
    error "no tree net found to feed [[$iterm getInst] getName]"
  }
  lassign $best estimate tree_net tap_x tap_y distance repeaters
  dict incr feed_users [$tree_net getName]
  set feed $tree_net
  for {set i 0} {$i <= $repeaters} {incr i} {
    set f [expr {double($i + 1) / ($repeaters + 1)}]
    set feed [clock_buffer partition_clock_[incr feed_index] $feed [expr {$tap_x + $f * ($end_x - $tap_x)}] \
      [expr {$tap_y + $f * ($end_y - $tap_y)}]]
  }
  $iterm connect $feed
  puts [format "%s fed from %s, %.1f um away, %d buffers, estimated %.1f ps" [[$iterm getInst] getName] \
    [$tree_net getName] [expr {$distance / double($dbu)}] [expr {$repeaters + 1}] $estimate]
}
estimate_parasitics -placement
foreach entry $partition_clock_pins {
  set pin [get_pins [[[lindex $entry 0] getInst] getName]/clk]
  puts [format "%s clock pin at %.1f ps, slew %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max]]
}

# GATED BRANCH BALANCE
# The tree builder gives each clock gate a tree of its own, and a gate over a thousand registers spread over the lanes
# ends 150 to 200 ps later than one over the 32 registers of a queue entry or than the ungated registers: on the second
# route of the partition its groups' mean arrivals at SS ran from 528 to 773 ps, and paths between early and late groups
# set both the worst setup miss and most of the hold buffers. Each early group is padded at its root, the gate's clock
# pin or the top of the ungated register tree, with a chain of tree buffers until its mean arrival at SS lies within
# half a buffer of the
# latest group's before padding. Only groups of at least 100 registers set that target.
proc clock_group_root {iterm} {
  # The first clock gate upstream of a register's clock pin, or the register tree's root net for ungated registers
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {[$net getName] eq "clk_regs"} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "clock path through [$inst getName] ([[$inst getMaster] getName]) is neither buffer nor gate"
    }
    set net [$input getNet]
  }
}

proc clock_group_means {} {
  set groups {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_group_root [$inst findITerm [get_property $pin lib_pin_name]]]
    dict lappend groups $root [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {root arrivals} $groups {
    dict set means $root [list [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  # A partition is a group of its own, rooted at its clock pin, whose registers next to its data ports arrive at the
  # pin's arrival plus their latency in the partition's view. It counts as a large group.
  global block partition_latency
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $partition_latency $master]} {
      set pin [$inst findITerm clk]
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      dict set means $pin [list 1000000 [expr {$arrival + [dict get $partition_latency $master]}]]
    }
  }
  return $means
}

proc clock_group_name {root} {
  if {[string match *Net* $root]} {
    return "tree below [$root getName]"
  }
  return [[$root getInst] getName]
}

proc pad_clock_root {root count index_var} {
  upvar 1 $index_var index
  if {[string match *Net* $root] && [$root getName] ne "clk_regs"} {
    puts "Clock group below [$root getName] is not padded"
    return
  }
  if {[string match *Net* $root]} {
    # Ungated tree: the chain goes between clk_regs and its single load
    set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "clk_regs has [llength $loads] loads, expected one"
    }
    set load [lindex $loads 0]
  } else {
    set load $root
  }
  set net [$load getNet]
  lassign [$load getAvgXY] found x y
  $load disconnect
  for {set i 0} {$i < $count} {incr i} {
    set net [clock_buffer clock_pad_$index $net $x $y]
    incr index
  }
  $load connect $net
}

# At the top, the tree builder sets the partitions' clock pins beside the top's registers, so that the partitions'
# registers arrive their own latency later (about 640 ps at SS); on the top's first build paths across the partitions'
# edges missed setup by 258 ps and hold by 301 ps. Each partition is a group here (see clock_group_means), with the
# latency of its port registers read from the .latency file beside its view, so the top's groups are padded to the
# partitions' registers, and an early partition at its clock pin.
set partition_latency {}
foreach lib $::env(BLOCK_LIBS) {
  set file [open [file rootname $lib].latency]
  set text [read $file]
  close $file
  if {![regexp -line {^cell (\S+)$} $text -> cell] || ![regexp -line {^port_registers \d+ mean ([-0-9.]+)} $text -> mean]} {
    error "[file rootname $lib].latency gives no cell or no port register mean"
  }
  dict set partition_latency $cell $mean
  puts "Partition $cell: port registers at $mean ps from its clock pin"
}
estimate_parasitics -placement
set pad_index 0
set buffer_delay 23.0
set target {}
set rounds 4
for {set round 0} {$round < $rounds} {incr round} {
  set means [clock_group_means]
  if {$target eq {}} {
    set target 0.0
    dict for {root entry} $means {
      lassign $entry count mean
      if {$count >= 100 && $mean > $target} {
        set target $mean
      }
    }
  }
  # SHARED TRUNK
  # At the top, the padding that every register group needs goes once, ahead of the split into the gate and register
  # trees, with the partitions' feeds left before it. On the top's second build each group had a chain of its own of
  # 24 to 27 buffers, and the chains and the wires between them scaled apart at FF (168 ps of skew between two
  # dispatch rows, with 1,280 hold misses there after repair).
  if {$round == 0 && [llength $partition_clock_pins]} {
    set shortest {}
    dict for {root entry} $means {
      lassign $entry count mean
      if {$count < 1000000 && ($shortest eq {} || $target - $mean < $shortest)} {
        set shortest [expr {$target - $mean}]
      }
    }
    set trunk [expr {int(floor($shortest / $buffer_delay)) - 1}]
    if {$trunk > 0} {
      set split_net [[[[$block findNet clk_regs] getFirstOutput] getInst] findITerm A]
      set split_net [$split_net getNet]
      set roots [lmap iterm [$split_net getITerms] {
        expr {[$iterm isInputSignal] && ![string match partition_clock_* [[$iterm getInst] getName]] ? $iterm : [continue]}
      }]
      lassign [[lindex $roots 0] getAvgXY] found x y
      set net $split_net
      for {set i 0} {$i < $trunk} {incr i} {
        set net [clock_buffer clock_trunk_$i $net $x $y]
      }
      foreach iterm $roots {
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "Clock trunk: %d buffers ahead of %s (earliest group %.1f ps short)" $trunk \
        [join [lmap iterm $roots {[$iterm getInst] getName}] ", "] $shortest]
      estimate_parasitics -placement
      set means [clock_group_means]
    }
  }

  set padded 0
  set short_total 0.0
  dict for {root entry} $means {
    lassign $entry count mean
    set short [expr {$target - $mean}]
    if {$short > 0.5 * $buffer_delay} {
      set add [expr {max(1, int(round($short / $buffer_delay)))}]
      pad_clock_root $root $add pad_index
      incr padded $add
      set short_total [expr {$short_total + $short}]
    }
  }
  set spread [lmap {root entry} $means {lindex $entry 1}]
  puts [format "Clock balance round %d: target %.1f ps, group means %.1f to %.1f ps, %d buffers added" $round \
    $target [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $padded]
  if {$padded == 0} {
    break
  }
  # The delay a buffer gave is measured from this round's gain
  estimate_parasitics -placement
  set after [clock_group_means]
  set gain 0.0
  set count_added 0
  dict for {root entry} $means {
    if {$target - [lindex $entry 1] > 0.5 * $buffer_delay} {
      set gain [expr {$gain + [lindex [dict get $after $root] 1] - [lindex $entry 1]}]
    }
  }
  if {$gain > 0} {
    set buffer_delay [expr {$gain / $padded}]
  }
  puts [format "Clock balance round %d: %.1f ps a buffer" $round $buffer_delay]
}
if {$rounds > 0} {
  dict for {root entry} [clock_group_means] {
    lassign $entry count mean
    puts [format "Clock group %-50s %s, mean %.1f ps" [clock_group_name $root] \
      [expr {$count == 1000000 ? "partition" : "$count registers"}] $mean]
  }
}
puts "Clock balance buffers: $pad_index"

# TEST CLOCK
# In shift the tester drives tck with the waveform of clk, and the TAP's registers, which open each chain, meet clk
# registers as one clock. Once clk's groups are padded to the partitions, the tck tree arrived 976 ps before them at SS
# on the top's second tree, and shift hold from test_ctrl into core_inject_sel missed by 808 ps. The tck tree is padded
# at its root until its rising-edge registers' mean arrival at SS lies within half a buffer of clk's.
proc mean_register_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "no rising-edge register on clock $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

if {[llength [get_clocks -quiet tck]]} {
  set buffer_delay 23.0
  set test_pads 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set short [expr {[mean_register_arrival clk] - [mean_register_arrival tck]}]
    puts [format "Test clock round %d: tck registers %.1f ps before clk's" $round $short]
    if {$short <= 0.5 * $buffer_delay} {
      break
    }
    set loads [lmap iterm [[[$block findBTerm tck] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "the tck port's net has [llength $loads] loads, expected the root of its tree"
    }
    set add [expr {max(1, int(round($short / $buffer_delay)))}]
    pad_clock_root [lindex $loads 0] $add pad_index
    incr test_pads $add
    estimate_parasitics -placement
    set gain [expr {$short - ([mean_register_arrival clk] - [mean_register_arrival tck])}]
    if {$gain > 0} {
      set buffer_delay [expr {$gain / $add}]
    }
  }
  estimate_parasitics -placement
  puts [format "Test clock buffers: %d; tck registers %.1f ps before clk's" $test_pads \
    [expr {[mean_register_arrival clk] - [mean_register_arrival tck]}]]
}

# SRAMS ON THE REGISTER TREE
# Hung on the nearest leaf, the SRAMs were clocked 150 ps after the registers that write them, and hold repair faced
# 8,267 endpoints. Hung straight on upper nets of the tree, their load slowed whole branches. So each SRAM gets a clock
# buffer of its own beside its pin, fed from a net of the register tree whose arrival lies near the registers' mean
# less the lead (the SRAM's 50 ps hold) and the buffer's own delay, and which passes closest to the pin. Once the gated
# branches are balanced, the nets that arrive at that time are the upper levels and the balance chains, up to 320 um
# from the pins (median 111 um), and the long wires put the SRAMs' clocks up to 250 ps late. So each SRAM is fed by a
# chain of tree buffers from a net that may arrive up to 300 ps early: repeaters every 50 um or less from the net's pin
# to the SRAM, then buffers beside the pin for the rest of the lead. The net and its pin are chosen for the chain's
# estimated arrival nearest the target, and for distance.

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set buffer_delay 30.0
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD) - $buffer_delay}]
puts [format "Register clock arrival mean %.1f ps, SRAM buffer input target %.1f ps" $mean $target]

# Candidate nets from 300 ps before to 20 ps after the target, each with the places of its pins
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
      if {$arrival >= $target - 300.0 && $arrival <= $target + 20.0} {
        set places [lmap member [$tree_net getITerms] {lrange [$member getAvgXY] 1 2}]
        lappend candidates [list $tree_net $arrival $places]
      }
    }
  }
  if {$candidates eq {}} {
    error "no net of the tree below [$net getName] arrives between 300 ps before and 20 ps after $target ps"
  }
  dict set candidates_by_net [$net getName] $candidates
}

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
      # Repeaters every 50 um at most, then as many more as the lead needs. A chain buffer takes 27 ps at SS and the
      # wire 0.3 ps an um (fitted to a trial on the balanced tree of the placed partition); the estimate misses the
      # target by the error, and ties go to the nearer place.
      set wire [expr {0.3 * $distance / $dbu}]
      set repeaters [expr {int(ceil($distance / (50.0 * $dbu)))}]
      set chain [expr {max($repeaters, int(round(($target - $arrival - $wire) / 27.0)))}]
      set error [expr {abs($arrival + $wire + 27.0 * $chain - $target)}]
      set cost [expr {$error + 0.05 * $distance / $dbu}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $tree_net $arrival $x $y $distance $repeaters $chain]
      }
    }
  }
  lassign $best cost tree_net arrival tap_x tap_y distance repeaters chain
  dict incr users [$tree_net getName]
  # The chain's first buffers stand evenly along the way from the tree net's pin to the SRAM, so that no buffer drives
  # more than 50 um of wire and the tree's branch carries only a short stub; the rest stand beside the pin.
  set feed $tree_net
  for {set i 0} {$i < $chain} {incr i} {
    if {$i < $repeaters} {
      set f [expr {double($i) / $repeaters}]
      set feed [clock_buffer sram_clock_pad_${index}_$i $feed [expr {$tap_x + $f * ($pin_x - 2 * $dbu - $tap_x)}] \
        [expr {$tap_y + $f * ($pin_y - $tap_y)}]]
    } else {
      set feed [clock_buffer sram_clock_pad_${index}_$i $feed [expr {$pin_x - 2 * $dbu}] $pin_y]
    }
  }
  # The SRAM's own buffer and net keep the names sram_clock_buffer_N and sram_clock_N
  set clock_net [clock_buffer sram_clock_$index $feed [expr {$pin_x - 2 * $dbu}] $pin_y]
  [$block findInst sram_clock_$index] rename sram_clock_buffer_$index
  $iterm connect $clock_net
  puts [format "%s from %s at %.1f ps, %.1f um away, %d chain buffers" [[$iterm getInst] getName] [$tree_net getName] \
    $arrival [expr {$distance / double($dbu)}] $chain]
  incr index
}
global_connect
estimate_parasitics -placement

# LEVEL STEPS
# Steps of one level only, on the built tree ahead of legalization and timing repair (CTS_SCRIPTS, set by make)
if {[info exists ::env(CTS_SCRIPTS)]} {
  foreach script $::env(CTS_SCRIPTS) {
    source $script
  }
}

# Clock slew left by the tree
if {![llength $partition_clock_pins]} {
  set slews [lmap {net slew} [clock_pin_slews] {set slew}]
  puts [format "Clock pins: %d, worst slew %.1f ps, %d over 150 ps (placement estimate)" [llength $slews] \
    [tcl::mathfunc::max {*}$slews] [llength [lmap slew $slews {expr {$slew > 150.0 ? $slew : [continue]}}]]]
}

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
# The first pass can stop early (RSZ-0064): on the top's third tree it left the input port registers at -72.1 ps with
# the margin, and a second pass from there reached -22.3 ps.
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

rename_nets_apart
write_db $::env(OUTPUT)
