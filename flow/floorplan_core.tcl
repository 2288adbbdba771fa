source [file dirname [info script]]/setup.tcl

# DIE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is sized to the utilization with macros counted. The die side is rounded up to 2.16 um, a whole number of rows
# and of M4 tracks, so that macros on that grid have their pins on track.
set grid 2.16
set margin 1.08
set core_side [expr {sqrt(($cell_area + $macro_area) / $::env(CORE_UTILIZATION))}]
set side [expr {$grid * ceil(($core_side + 2 * $margin) / $grid)}]
set core_area [expr {($side - 2 * $margin) * ($side - 2 * $margin)}]
puts [format "Cell area %.0f um2, macro area %.0f um2, side %.2f um, utilization %.1f%% of the core" \
  $cell_area $macro_area $side [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# MACRO COLUMNS
set message [macros_matching *cm_mem*]
set posterior [macros_matching *llr_mem*]
set fifo [macros_matching *vfifo*]
set schedule [macros_matching *sched_mem*]
if {[llength $message] != 24 || [llength $posterior] != 8 || [llength $fifo] != 4 || [llength $schedule] != 2} {
  error "expected 24 message, 8 posterior, 4 FIFO and 2 schedule macros"
}

# A lane group's three message macros hold one address range each (g_tier) for the same four lanes (g_column), and its
# read path selects among all three. They stand side by side in one row of macros, so that the read and write buses
# run across the macros on M6, which the vertical traffic leaves free, rather than through the other rows on M5 and M3.
# Three macros to a group do not divide eight slots to a row, so the groups are laid in a snake: the row above
# continues where the row below ended, and each of the two groups that wrap has one macro directly above or below
# another of its own. Stacked by address instead, the three macros of a group stood in three rows, and global routing
# overflowed by 34,430 in all, 86% of it over the middle row.
set sequence {}
for {set m 0} {$m < 8} {incr m} {
  for {set t 0} {$t < 3} {incr t} {
    lappend sequence [lindex $message [expr {8 * $t + $m}]]
  }
}
set rows {}
for {set r 0} {$r < 3} {incr r} {
  set row [lrange $sequence [expr {8 * $r}] [expr {8 * $r + 7}]]
  lappend rows [expr {$r % 2 ? [lreverse $row] : $row}]
}
set columns {}
for {set m 0} {$m < 8} {incr m} {
  lappend columns [list [lindex $rows 0 $m] [lindex $rows 1 $m] [lindex $rows 2 $m]]
}

# Banks 0 to 2 face each other across one channel. Bank 3 stands in the third column in the two southern tiers, next to
# the shifters, and leaves its northern slot to logic.
lappend columns [list [lindex $posterior 0] [lindex $posterior 2] [lindex $posterior 4]]
lappend columns [list [lindex $posterior 1] [lindex $posterior 3] [lindex $posterior 5]]
lappend columns [list [lindex $posterior 6] [lindex $posterior 7] {}]

# Core edges and macro size
set core_box [$block getCoreArea]
set x0 [expr {double([$core_box xMin]) / $dbu}]
set y0 [expr {double([$core_box yMin]) / $dbu}]
set y1 [expr {double([$core_box yMax]) / $dbu}]
set column_width [expr {[[[lindex $message 0] getMaster] getWidth] / double($dbu)}]
set tier_height [expr {[[[lindex $message 0] getMaster] getHeight] / double($dbu)}]

# Tiers stand flush with the core's north and south edges, so the two gaps between them are wide enough for logic.
set tiers [list \
  [expr {$grid * ceil($y0 / $grid)}] \
  [expr {$grid * floor(($y0 + $y1 - $tier_height) / 2.0 / $grid)}] \
  [expr {$grid * floor(($y1 - $tier_height) / $grid)}]]

# Columns pair up with their pin edges facing across a channel and their backs abutting.
set channel $::env(MACRO_CHANNEL)
set x $x0
set index 0
foreach column $columns {
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  for {set t 0} {$t < 3} {incr t} {
    set inst [lindex $column $t]
    if {$inst ne ""} {
      place_macro -macro_name [$inst getName] -location [list $x [lindex $tiers $t]] -orientation $orientation
    }
  }
  set x [expr {$x + $column_width}]
  if {$index % 2 == 0} {
    set x [expr {$x + $channel}]
  }
  set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
  incr index
}
set small_x $x

# The FIFO macros stand two by two at the south end of the last column, backs abutting: the western pair faces west
# (R0), the eastern pair east (MY). Stacked four high they reached y = 114.4 um, into the southern gap between the
# tiers, and the gap's horizontal traffic then funnelled over the stack's north end, where the first two routes of the
# partition left most of their violations (design review F2). Two high, they end below the southern tier's top edge.
set fifo_width [expr {[[[lindex $fifo 0] getMaster] getWidth] / double($dbu)}]
set fifo_x [list $small_x [expr {0.054 * ceil(($small_x + $fifo_width) / 0.054 - 1e-6)}]]
set fifo_y [list [lindex $tiers 0] \
  [expr {$grid * ceil(([lindex $tiers 0] + [[[lindex $fifo 0] getMaster] getHeight] / double($dbu)) / $grid)}]]
foreach {part column orientation} {0 0 R0 1 0 R0 2 1 MY 3 1 MY} {
  set inst [lindex $fifo $part]
  place_macro -macro_name [$inst getName] -location [list [lindex $fifo_x $column] [lindex $fifo_y [expr {$part % 2}]]] \
    -orientation $orientation
}
# The schedule stack stands at the north end of the last column.
set y [expr {[lindex $tiers 2] + $tier_height}]
foreach inst [lreverse $schedule] {
  set y [expr {$grid * floor(($y - [[$inst getMaster] getHeight] / double($dbu)) / $grid)}]
  place_macro -macro_name [$inst getName] -location [list $small_x $y] -orientation R0
}

# Lock and check
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
check_macros

# PINS
# Every port sits on the east edge, the spine side. The LLR bus and the clock are at the south end, which lies next to
# the die centre in every placement of the partition at the top. scan_en comes in near the middle of the edge, which is
# the shortest reach to all of its scan flops.
set pin_groups {
  {clk rst_n}
  {llr_valid llr_data*}
  {job_valid job_ready job_*}
  {scan_en test_mode}
  {sch_valid sch_*}
  {bist_start bist_inject_* bist_done bist_fail*}
  {hd_ready hd_valid hd_data* hd_last hd_*}
  {scan_in* scan_out*}
}
suppress_message PPL 70
place_edge_pins $pin_groups east M4 2.16 0.384 2.304
check_pins_placed

# ROWS AND TAPS
block_narrow_channels $::env(NARROW_CHANNEL)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_db $::env(OUTPUT)
