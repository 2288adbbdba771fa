# RESET PORT REGISTERS (the top's step of flow/cts.tcl, run on the built tree)
# In capture the reset bypass makes rst_n a clocked input, so the registers that rst_n reaches through logic alone
# (the reset synchronizer's first stage and top_rst_n) are port registers there, and their clock must lie near the
# registers' mean arrival. They stand in the test control fence at the west end of the die, where the leaves hang on
# long nets from the fifth level: on the top's seventh build they arrived 73 ps after the mean at the tree (placement
# estimate) and 85.6 ps after it at sign-off (at most 50). They get a leaf of their own, fed from the register tree
# net and the pin on it whose own arrival gives the estimated arrival nearest the mean, by the estimate of the chain
# of the SRAM feeds above (0.3 ps an um of wire, 27 ps a buffer, a repeater every 50 um), and the chain is then
# lengthened or shortened by measure. On the tree database of the top's eighth build (partition's seventh build) this
# put both at 1,173.9 ps against the mean of 1,172.1 ps (at 1,233.1 against 1,164.1 from the driver's arrival alone).
estimate_parasitics -placement
set reset_registers {}
set pending [list [[$block findBTerm rst_n] getNet]]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      if {$clock_pin ne $iterm && [$clock_pin getNet] ne "NULL" && [lsearch -exact $reset_registers $inst] < 0} {
        lappend reset_registers $inst
      }
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend pending [$other getNet]
      }
    }
  }
}
if {![llength $reset_registers]} {
  error "cts_cluster: no register is reached from rst_n"
}
set root_net [[$block findBTerm clk] getNet]
set mean [mean_register_arrival clk]
set sum_x 0
set sum_y 0
foreach inst $reset_registers {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  puts [format "Reset port register %s: clock at %.1f ps (mean %.1f)" [$inst getName] \
    [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] $mean]
}
set pin_x [expr {$sum_x / double([llength $reset_registers])}]
set pin_y [expr {$sum_y / double([llength $reset_registers])}]

# The registers' own leaf buffer adds one buffer delay after the chain.
set target [expr {$mean - 27.0}]
set best {}
foreach tree_net [tree_nets $root_net] {
  set driver [$tree_net getFirstOutput]
  # The feeds of SRAMs and partitions stay as their own balance set them.
  if {$driver eq "NULL" || [$tree_net getSigType] ne "CLOCK"
      || [string match sram_clock* [[$driver getInst] getName]]
      || [string match partition_clock* [[$driver getInst] getName]]} {
    continue
  }
  set driver_arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
    arrival_max_rise]
  if {$driver_arrival < $target - 300.0 || $driver_arrival > $target} {
    continue
  }
  foreach member [$tree_net getITerms] {
    if {[[$member getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    # The tap's arrival is the member pin's own, wire from the driver included
    set arrival [get_property [get_pins [[$member getInst] getName]/[[$member getMTerm] getName]] arrival_max_rise]
    lassign [$member getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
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
if {$best eq {}} {
  error "cts_cluster: no clk tree net arrives between 300 ps before and at $target ps"
}
lassign $best cost tree_net arrival tap_x tap_y distance repeaters chain
set feed $tree_net
for {set i 0} {$i < $chain} {incr i} {
  set f [expr {double(min($i, $repeaters)) / max(1, $repeaters)}]
  set feed [clock_buffer reset_clock_$i $feed [expr {$tap_x + $f * ($pin_x - $tap_x)}] \
    [expr {$tap_y + $f * ($pin_y - $tap_y)}]]
}
set leaf [clock_buffer reset_clock_leaf $feed $pin_x $pin_y]
foreach inst $reset_registers {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
}
# The estimate behind the choice is coarse over a long chain: while the leaf arrives more than half a buffer early,
# one more buffer goes ahead of it, and while it arrives more than half a buffer late, the chain buffer ahead of it is
# taken out. On the top's eighth build the tap's driver arrival and 27 ps a buffer put the leaf 69.0 ps after the mean.
set leaf_buffer [$block findInst reset_clock_leaf]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set first_clock [get_pins [[lindex $reset_registers 0] getName]/CLK]
  set early [expr {[mean_register_arrival clk] - [get_property $first_clock arrival_max_rise]}]
  set input [$leaf_buffer findITerm A]
  if {$early > 13.5} {
    set feed [clock_buffer reset_clock_pad_$round [$input getNet] $pin_x $pin_y]
    $input disconnect
    $input connect $feed
    incr chain
  } elseif {$early < -13.5 && $chain > 0} {
    set ahead [[[$input getNet] getFirstOutput] getInst]
    set ahead_net [$input getNet]
    set feed [[$ahead findITerm A] getNet]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $ahead
    odb::dbNet_destroy $ahead_net
    incr chain -1
  } else {
    break
  }
}
estimate_parasitics -placement
puts [format "Reset port registers: %d on their own leaf from %s (%.1f ps, %.1f um away, %d chain buffers)" \
  [llength $reset_registers] [$tree_net getName] $arrival [expr {$distance / double($dbu)}] $chain]
foreach inst $reset_registers {
  puts [format "Reset port register %s: clock at %.1f ps (mean %.1f)" [$inst getName] \
    [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] [mean_register_arrival clk]]
}
