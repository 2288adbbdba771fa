source [file dirname [info script]]/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# BUMP ARRAY
# One 50 um array with VDD and VSS alternating as a checkerboard, so each rail's nearest bumps stand 70.7 um apart.
set bump_pitch 50.0
set bump_origin 25.0
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_box [$block getCoreArea]
set core_x [expr {[$core_box xMin] / double($dbu)}]
set core_y [expr {[$core_box yMin] / double($dbu)}]

# M8 and M9 straps run in VDD and VSS pairs 5 um apart on a 10 um pitch, placed so that every bump, of either rail,
# has two straps of its own rail under its 16 um pad.
set strap_width 1.6
set strap_pitch 10.0
set strap_centre [expr {fmod($bump_origin - 2.5, $strap_pitch)}]
set strap_spacing [expr {5.0 - $strap_width}]

# SPINE AND CHANNEL GRID
# The rails and the M5 and M6 straps match the partition's grid. M7 straps run over the whole die and land on the
# partitions' M6 pins.
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$strap_centre - $core_y}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$strap_centre - $core_x}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's deck wants 45 nm between V6 cuts and wider V8 spacing than pdngen's default arrays give.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
define_pdn_grid -name partitions -macro -cells ldpc_core -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRID
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match fake* [$master getName]] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name macros -macro -cells $sram_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# BUMP LIST
# Each bump feeds the straps of its own rail under its pad, which sign-off reads as source points on M9.
set sources {VDD {} VSS {}}
for {set i 0} {$bump_origin + $i * $bump_pitch < $die_width} {incr i} {
  for {set j 0} {$bump_origin + $j * $bump_pitch < $die_height} {incr j} {
    set x [expr {$bump_origin + $i * $bump_pitch}]
    set y [expr {$bump_origin + $j * $bump_pitch}]
    if {($i + $j) % 2 == 0} {
      dict lappend sources VDD [list [expr {$x - 2.5}] $y] [list [expr {$x + 7.5}] $y]
    } else {
      dict lappend sources VSS [list [expr {$x + 2.5}] $y] [list [expr {$x - 7.5}] $y]
    }
  }
}
set file [open $::env(BUMP_LIST) w]
puts $file "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $sources $net] {
    lappend points [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $file "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $file
set file [open $::env(BUMP_LIST)]
puts [read $file]
close $file

write_db $::env(OUTPUT)
