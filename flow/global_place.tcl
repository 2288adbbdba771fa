source [file dirname [info script]]/setup.tcl
# Flow constraints
read_constraints $::env(SDC)

# FENCES
# Global placement diverges on a fence as sparse as the test control one, even an empty one, so fences are taken out
# for it. Their members are then moved into them, keeping their spread, for the legalizer to finish.
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
    odb::dbGroup_destroy $group
  }
  lappend fences [list [$region getName] [$region getRegionType] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
  odb::dbRegion_destroy $region
}

# GLOBAL PLACEMENT
# The instances before this stage, so that its own buffers can be told apart afterwards
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}
# scan_en gets its own tree once the chains are stitched, so the timing-driven passes leave it alone.
set_dont_touch [get_nets scan_en]
# The routability passes diverged in one of two runs of the same partition netlist, so a divergence falls back to
# timing-driven placement alone and says so; congestion is judged again at global routing.
if {[catch {global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1} message]} {
  puts "WARNING: routability-driven placement stopped ($message), placing again timing-driven only"
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
}
unset_dont_touch [get_nets scan_en]

# Fence members
foreach fence $fences {
  lassign $fence name type box_x0 box_y0 box_x1 box_y1 members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $box_x0 $box_y0 $box_x1 $box_y1
  set group [odb::dbGroup_create $region $name]
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set ys [lmap inst $members {lindex [$inst getLocation] 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {$box_x1 - $box_x0}]
  set height [expr {$box_y1 - $box_y0}]
  set x_scale [expr {min(1.0, 0.8 * $width / max(1, [tcl::mathfunc::max {*}$xs] - $x0))}]
  set y_scale [expr {min(1.0, 0.8 * $height / max(1, [tcl::mathfunc::max {*}$ys] - $y0))}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$box_x0 + $width / 10 + round(($x - $x0) * $x_scale)}] \
      [expr {$box_y0 + $height / 10 + round(($y - $y0) * $y_scale)}]
    $group addInst $inst
  }
  puts "Fence $name: [llength $members] instances moved in"
}
if {[llength $fences]} {
  source [file dirname [info script]]/fence_buffers.tcl
}

write_db $::env(OUTPUT)
