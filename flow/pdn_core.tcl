source [file dirname [info script]]/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD CELL GRID
# The drop inside the partition is set by single cells of up to 60 uW (clock gates, tie cells and large buffers before
# the clock tree) on the 0.018 um rails, which carry 28 ohm/um with M1 and M2 together. The 2.7 um M5 pitch keeps every
# cell within 1.35 um of a via stack.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ROW END STRAPS
# Rows that end against a macro halo would otherwise be fed from a strap up to 2.7 um in from their end, so one more M5
# pair stands over the endcaps at each such end. The first strap's centre sits 0.08 um inside a west end and 0.272 um
# inside an east end, which keeps the 0.312 um pair over the row. Where the regular pair of the 2.7 um pitch would
# stand closer than its spacing, the grid builder drops the end strap that collides: at the west end x = 196.02 um the
# VSS strap went, and the project IR check found its worst VSS drop next to it (0.75% against 0.5%). Such an end pair
# moves inward past the regular pair, or is left out where the regular pair already stands on the row. The builder
# also dropped a moved VSS strap 0.072 and 0.132 um from the regular VDD strap and kept it at 0.172 um, so a moved pair
# keeps 0.172 um from the regular one.
set core_box [$block getCoreArea]
set pair [expr {round(0.312 * $dbu)}]

set clearance [expr {round(0.172 * $dbu)}]
set pitch [expr {round(2.7 * $dbu)}]
# Left edge of the first regular pair (its first strap's centre is at the 0.3 um offset)
set first [expr {[$core_box xMin] + round(0.24 * $dbu)}]
proc regular_pair {x} {
  # Left edge of the regular pair nearest to x
  upvar pitch pitch first first
  return [expr {$first + round(double($x - $first) / $pitch) * $pitch}]
}
set row_ends {}
set moved {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core_box xMin]} {
    set left [expr {[$box xMin] + round(0.02 * $dbu)}]
    set r [regular_pair $left]
    if {$left < $r + $pair + $clearance && $r < $left + $pair + $clearance} {
      if {$r >= [$box xMin]} { continue }
      set left [expr {$r + $pair + $clearance}]
      dict set moved $left 1
    }
    dict set row_ends [expr {$left + round(0.06 * $dbu)}] west
  }
  if {[$box xMax] < [$core_box xMax]} {
    set left [expr {[$box xMax] - round(0.332 * $dbu)}]
    set r [regular_pair $left]
    if {$left < $r + $pair + $clearance && $r < $left + $pair + $clearance} {
      if {$r + $pair <= [$box xMax]} { continue }
      set left [expr {$r - $clearance - $pair}]
      dict set moved $left 1
    }
    dict set row_ends [expr {$left + round(0.06 * $dbu)}] east
  }
}
foreach x [lsort -integer [dict keys $row_ends]] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -number_of_straps 1 \
    -offset [expr {($x - [$core_box xMin]) / double($dbu)}]
}
puts "Row end strap pairs: [dict size $row_ends], [dict size $moved] of them moved past a regular pair"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The fakeram supply pins are M4 bars across the whole macro, so M5 straps over the macro land on every bar. The
# signal pins are M4 pins on one edge, the west one in R0 and MX and the east one in MY and R180. With a halo of
# 0.5 um on every side, the grid put an M5 strap 0.72 to 0.80 um from three pin edges, against 1.068 um or more
# elsewhere, and the partition's sixth build kept its last 4 router markers (M4 spacing) at exactly those three edges.
# A halo of 1.0 um on the pin edge, with the grid split by orientation, keeps every M5 strap 1.10 um or more from
# every pin edge (scripts/check_floorplan.tcl, power/pin_edge_straps).
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
set register_files [lsearch -all -inline -glob $macro_masters fakeregfile_*]
set rams [lsearch -all -inline -not -glob $macro_masters fakeregfile_*]
if {$register_files eq {} || $rams eq {}} {
  error "macro grid: register files {$register_files} or RAMs {$rams} not found"
}
foreach {grid orients halo} {
  macros_west {R0 MX} {1.0 0.5 0.5 0.5}
  macros_east {MY R180} {0.5 0.5 1.0 0.5}
} {
  define_pdn_grid -name $grid -macro -cells $rams -orient $orients -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# REGISTER FILE GRID
# A 64x64 register file draws about 10 mA on 8.4 x 28 um, seven times the current density of a 256x128 RAM, and its
# drop sits in the M5 straps and V5 cuts over it. The straps are 0.216 um wide there, which doubles the cuts at every
# M6 crossing and halves the strap resistance. The static drop at the register files falls from 4.1 to 1.7 mV, while a
# second 0.12 um pair per pitch would take more M5 tracks and reach only 3.2 mV.
define_pdn_grid -name register_files -macro -cells $register_files -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# SUPPLY PINS
# Each M6 strap becomes a row of 10.8 um pin pieces. An IR analysis at the top draws an instance's current from the
# centre of every pin shape, so whole-strap pins would load the partition's centre line alone. Pieces no longer than the
# top's M7 pitch spread the draw along every strap.
set piece [expr {round(10.8 * $dbu)}]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set straps {}
    foreach box [$bpin getBoxes] {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus $status
    set pieces 0
    foreach strap $straps {
      lassign $strap layer x0 y0 x1 y1
      if {$x1 - $x0 >= $y1 - $y0} {
        for {set x $x0} {$x < $x1} {incr x $piece} {
          odb::dbBox_create $pin $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
          incr pieces
        }
      } else {
        for {set y $y0} {$y < $y1} {incr y $piece} {
          odb::dbBox_create $pin $layer $x0 $y $x1 [expr {min($y + $piece, $y1)}]
          incr pieces
        }
      }
    }
    puts "$name pins: [llength $straps] straps in $pieces pieces"
  }
}

write_db $::env(OUTPUT)
