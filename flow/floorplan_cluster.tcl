source [file dirname [info script]]/setup.tcl

# DIE SIZE
set cores {}
foreach name {u_core0 u_core1 u_core2 u_core3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no partition $name"
  }
  lappend cores $inst
}
set master [[lindex $cores 0] getMaster]
set side [expr {[$master getWidth] / double($dbu)}]
if {[$master getHeight] != [$master getWidth]} {
  error "partition [$master getName] is not square"
}

# The die stands at 1.4:1 around two partitions on each side of the spine, one channel between them and a margin all
# round. Heights come on a 2.16 um grid, so that every partition pin lands on an M4 track whatever its orientation.
set grid 2.16
set margin $::env(DIE_MARGIN)
set channel $::env(PARTITION_CHANNEL)
set height [expr {$grid * round((2 * $side + $channel + 2 * $margin) / $grid)}]
set width [expr {$grid * round(1.4 * $height / $grid)}]
set spine [expr {$width - 2 * ($side + $margin)}]
puts [format "Die %.2f x %.2f um (%.3f), partition side %.2f um, spine %.2f um" \
  $width $height [expr {$width / $height}] $side $spine]

# Rows and tracks
set row_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $row_margin $row_margin [expr {$width - $row_margin}] [expr {$height - $row_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# PARTITIONS
# Every port edge faces the spine. A mirrored partition flips its pins about its own centre, so the mirrored ones stand
# 1.08 um off the grid that keeps R0 pins on track.
set south_y [expr {$grid * floor($margin / $grid) + 1.08}]
set north_y [expr {$grid * floor(($south_y + $side + $channel) / $grid)}]
set west_x [expr {0.054 * round($margin / 0.054)}]
set east_x [expr {0.054 * round(($width - $margin - $side) / 0.054)}]
place_macro -macro_name u_core0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_core1 -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_core2 -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_core3 -location [list $east_x $south_y] -orientation R180
puts [format "Channel between partitions %.2f um" [expr {$north_y - $south_y - $side}]]

# Top signals cross a partition only on M7, so M1 to M6 are closed over each of them.
foreach inst $cores {
  set box [$inst getBBox]
  for {set level 1} {$level <= 6} {incr level} {
    odb::dbObstruction_create $block [$tech findRoutingLayer $level] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# SPINE MACROS
set spine_west [expr {$west_x + $side}]
set spine_east $east_x
set centre_x [expr {($spine_west + $spine_east) / 2.0}]
set centre_y [expr {$height / 2.0}]
set macro_channel $::env(PAIR_CHANNEL)

# Each pair faces its pins across a channel centred on the given axis. A fakeram7_256x256 has 525 pins on that edge
# (0.144 um apart on M4), so a pair brings over a thousand nets into the channel, most of them out of its mouths.
proc place_pair {west east axis y} {
  set width [expr {[[$west getMaster] getWidth] / double($::dbu)}]
  set x_west [expr {0.054 * floor(($axis - $::macro_channel / 2.0 - $width) / 0.054)}]
  set x_east [expr {0.054 * ceil(($axis + $::macro_channel / 2.0) / 0.054)}]
  set y [expr {$::grid * round($y / $::grid)}]
  place_macro -macro_name [$west getName] -location [list $x_west $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation R0
}

set staging [macros_matching *staging*]
set store [macros_matching *sched_store*]
set egress [macros_matching *egress*]
if {[llength $staging] != 4 || [llength $store] != 2 || [llength $egress] != 2} {
  error "expected 4 staging, 2 schedule store and 2 egress macros"
}

# Staging banks stand in two pairs at the die centre, between the LLR pins of the four partitions.
set bank_height [expr {[[[lindex $staging 0] getMaster] getHeight] / double($dbu)}]
place_pair [lindex $staging 0] [lindex $staging 1] $centre_x [expr {$centre_y + 1.08}]
place_pair [lindex $staging 2] [lindex $staging 3] $centre_x [expr {$centre_y - 1.08 - $bank_height}]

# The schedule store sits at the south end, and the egress ping-pong pair at the north end under the m_axis pins.
set core_box [$block getCoreArea]
set core_south [expr {[$core_box yMin] / double($dbu)}]
set core_north [expr {[$core_box yMax] / double($dbu)}]
place_pair [lindex $store 0] [lindex $store 1] $centre_x [expr {$grid * ceil($core_south / $grid)}]
set buffer_height [expr {[[[lindex $egress 0] getMaster] getHeight] / double($dbu)}]
place_pair [lindex $egress 0] [lindex $egress 1] [expr {$centre_x + $spine / 4.0}] \
  [expr {$grid * floor(($core_north - $buffer_height) / $grid)}]

# Lock and check
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
check_macros

# PINS
# Both streams enter on the north edge over the spine, s_axis west of m_axis and each bus in ascending bit order.
suppress_message PPL 70
set stream_pins {
  {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready}
  {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid m_axis_tready}
}
set stream_count 0
foreach bterm [$block getBTerms] {
  if {[string match ?_axis_* [$bterm getName]]} {
    incr stream_count
  }
}
set stream_pitch 0.672
set stream_start [expr {$spine_west + ($spine - $stream_count * $stream_pitch) / 2.0}]
place_edge_pins $stream_pins north M5 $stream_start $stream_pitch 2.016

# Test pins enter on the west edge in the channel between u_core0 and u_core2. The clock and reset come in beside them,
# since the channel leads straight to the die centre where all four partition clock pins stand.
set test_pins {
  {tck tms tdi tdo trst_n}
  {scan_en test_mode scan_in* scan_out*}
  {clk rst_n}
}
set test_start [expr {$south_y + $side + 0.5}]
place_edge_pins $test_pins west M4 $test_start 0.336 0.336
check_pins_placed

# TEST CONTROL REGION
# The TAP and BIST control are fenced at the spine end of the west channel, next to the test pins. The reset
# synchronizer and its distribution registers join them, with the gate that feeds a fenced register from the rst_n
# port: in capture the bypass takes rst_n from its pin through that gate to the distribution registers at 1 GHz, and
# without the fence the placer pulls them to the middle of their fanout, about 550 um from the pin. Left outside, the
# gate stays beside port_rst_n in the middle of the spine, and the path runs there and back.
set region [odb::dbRegion_create $block test_control]
$region setRegionType EXCLUSIVE
set box_size 40.0
odb::dbBox_create $region \
  [expr {round($spine_west * $dbu)}] [expr {round(($centre_y - $box_size / 2.0) * $dbu)}] \
  [expr {round(($spine_west + $box_size) * $dbu)}] [expr {round(($centre_y + $box_size / 2.0) * $dbu)}]
set group [odb::dbGroup_create $region test_control]
foreach inst [$block getInsts] {
  if {[regexp {^(u_tap|u_bist_ctrl|u_reset_sync)[./]} [$inst getName]]
      || [regexp {^(top|core)_rst_n(\[[0-9]+\])?[$]} [$inst getName]]} {
    $group addInst $inst
  }
}
set reset_net [[$block findBTerm rst_n] getNet]
foreach inst [$group getInsts] {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$d getNet] getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential] || [$driver getGroup] ne "NULL"} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $reset_net} {
        $group addInst $driver
        puts "Test control region: [$driver getName] feeds [$inst getName] from rst_n"
        break
      }
    }
  }
}
puts "Test control region: [llength [$group getInsts]] instances"

# ROWS AND TAPS
block_narrow_channels $::env(NARROW_CHANNEL)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The channels between partitions and the die margins take only buffers, so they carry soft blockages.
set south_core [[lindex $cores 2] getBBox]
set north_core [[lindex $cores 0] getBBox]
foreach {x0 y0 x1 y1} [list \
  [$core_box xMin] [$south_core yMax] [$south_core xMax] [$north_core yMin] \
  [[[lindex $cores 3] getBBox] xMin] [$south_core yMax] [$core_box xMax] [$north_core yMin] \
  [$core_box xMin] [$core_box yMin] [$south_core xMin] [$core_box yMax] \
  [[[lindex $cores 3] getBBox] xMax] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

write_db $::env(OUTPUT)
