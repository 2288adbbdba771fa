source [file dirname [info script]]/setup.tcl
set reports $::env(REPORT_DIR)

# ROUTER MARKERS
# The last route's own report (ROUTE_REPORT, its drc.rpt) gives each marker's rule, layer and window, and the nets and
# cells whose shapes meet there. A line that is none of these stops the stage.
proc read_markers {path} {
  set markers {}
  set marker {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> rule]} {
      if {$marker ne {}} {
        error "marker without a window in $path: $marker"
      }
      set marker [dict create rule $rule nets {} cells {}]
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
      # The names keep the database's escapes (g_bank\[0\]), so the line is split on blanks, not read as a list.
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict lappend marker nets $name
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          dict lappend marker cells $name
        } elseif {$source ne "obstruction:"} {
          error "unread source in $path: $source"
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
                 -> x1 y1 x2 y2 layer]} {
      if {$marker eq {}} {
        error "window without a marker in $path: $line"
      }
      dict set marker box [list $x1 $y1 $x2 $y2]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } else {
      error "unread line in $path: $line"
    }
  }
  close $file
  if {$marker ne {}} {
    error "marker without a window at the end of $path"
  }
  return $markers
}

set markers [read_markers $::env(ROUTE_REPORT)]
puts "Router markers of the last route: [llength $markers]"
if {[llength $markers] == 0} {
  # Nothing to mend: the routed database goes on as it is.
  file copy -force $::env(INPUT) $::env(OUTPUT)
  exit
}

# REROUTE
# The router left these markers after its last pass; on the partition's fifth build, all 15 lay on M2 between the pin
# edge of a mirrored SRAM and read data wires that drop from the first M3 track beside it. Where a marker lies against
# a macro's edge, its window, widened by REROUTE_BLOAT track pitches of its layer, and that layer along the whole
# length of the edge are obstructed for this route only: with windows alone, a route of the partition's fifth build
# moved 10 of its 15 markers a few hundred nanometres along the same SRAM edges. A marker away from every macro edge
# gets no obstruction: on the partition's seventh build, 25 of the 34 markers left by a reroute that obstructed every
# window were shorts against the windows laid over cell pins in u_cn_lanes logic.
# The detailed route is then run again from the global route's guides. Every signal wire is taken out first: with
# the other wires kept, the router stopped two minutes into its first pass on a pin of an untouched net that had no
# access point (DRT-1231). The obstructions are removed before the database is written.
proc edge_strip {box inst reach} {
  # The strip of width reach outside the edge of inst that box touches, or {} if box touches none.
  lassign $box x1 y1 x2 y2
  set bbox [$inst getBBox]
  set ix1 [$bbox xMin]
  set iy1 [$bbox yMin]
  set ix2 [$bbox xMax]
  set iy2 [$bbox yMax]
  if {$y2 > $iy1 && $y1 < $iy2} {
    if {$x1 >= $ix2 - $reach && $x1 <= $ix2 + $reach} {
      return [list $ix2 $iy1 [expr {$ix2 + $reach}] $iy2]
    }
    if {$x2 <= $ix1 + $reach && $x2 >= $ix1 - $reach} {
      return [list [expr {$ix1 - $reach}] $iy1 $ix1 $iy2]
    }
  }
  if {$x2 > $ix1 && $x1 < $ix2} {
    if {$y1 >= $iy2 - $reach && $y1 <= $iy2 + $reach} {
      return [list $ix1 $iy2 $ix2 [expr {$iy2 + $reach}]]
    }
    if {$y2 <= $iy1 + $reach && $y2 >= $iy1 - $reach} {
      return [list $ix1 [expr {$iy1 - $reach}] $ix2 $iy1]
    }
  }
  return {}
}

set obstructions {}
set strips {}
set marked {}
foreach marker $markers {
  set layer [$tech findLayer [dict get $marker layer]]
  if {$layer eq "NULL"} {
    error "marker on an unknown layer: $marker"
  }
  set bloat [expr {$::env(REROUTE_BLOAT) * [$layer getPitch]}]
  lassign [dict get $marker box] x1 y1 x2 y2
  set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
    [expr {round($y2 * $dbu)}]]
  set window [list [expr {[lindex $box 0] - $bloat}] [expr {[lindex $box 1] - $bloat}] \
    [expr {[lindex $box 2] + $bloat}] [expr {[lindex $box 3] + $bloat}]]
  set shapes {}
  set at_edge 0
  foreach name [dict get $marker cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "marker names an unknown cell: $name"
    }
    if {[[$inst getMaster] isBlock]} {
      set strip [edge_strip $box $inst $bloat]
      if {$strip ne {}} {
        set at_edge 1
      }
      if {$strip ne {} && [lsearch -exact $strips [list [$layer getName] {*}$strip]] < 0} {
        lappend strips [list [$layer getName] {*}$strip]
        lappend shapes $strip
      }
    }
  }
  if {$at_edge} {
    lappend shapes $window
  }
  foreach shape $shapes {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$shape]
  }
  foreach name [dict get $marker nets] {
    if {[$block findNet $name] eq "NULL"} {
      error "marker names an unknown net: $name"
    }
    dict set marked $name 1
  }
}
foreach strip $strips {
  puts "Macro edge obstructed: [lindex $strip 0] ([join [lmap v [lrange $strip 1 end] {format %.3f [expr {$v / double($dbu)}]}] {, }]) um"
}
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Obstructions: [llength $obstructions], [llength $strips] of them along macro edges, the rest windows of markers\
  there; nets named by markers: [dict size $marked]; signal wires taken out: $destroyed"
if {![grt::have_routes]} {
  error "the input database has no global route"
}

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -verbose 1 \
  -droute_end_iter $::env(REROUTE_END_ITERATION)

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

set violations [llength [read_markers $reports/drc.rpt]]
puts "Detailed route violations: $violations"

global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $::env(OUTPUT)
