set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ni {place final}} {
  error "STAGE must be place or final, not $stage"
}
set build build/$level
set odb_file $build/$stage/$level.odb
set floorplan_odb $build/floorplan/$level.odb
if {[info exists ::env(ODB)]} { set odb_file $::env(ODB) }
if {[info exists ::env(FLOORPLAN_ODB)]} { set floorplan_odb $::env(FLOORPLAN_ODB) }

# LIMITS
set square_tolerance_um 0.5
set utilization_target_pct 54.0
set utilization_tolerance_pct 2.0
set aspect_target 1.4
set aspect_tolerance 0.02
set channel_max_um 12.0
set slvt_max_pct 28.0
set chain_count 8
set chain_spread_max_pct 5.0
set signal_top_layer [dict get {ldpc_core M6 ldpc_cluster M7} $level]
set supply_top_layer [dict get {ldpc_core M6 ldpc_cluster M9} $level]
set partitions {u_core0 north-west R0 u_core1 north-east MY u_core2 south-west MX u_core3 south-east R180}

# REPORTING
set passed 0
set failed 0

proc judge {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-24s %s" $item $detail]
  } else {
    incr failed
    puts [format "FAIL  %-24s %s" $item $detail]
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc some {names {separator " "}} {
  set names [lmap name $names { string map {\\ {}} $name }]
  if {[llength $names] > 6} { return "[join [lrange $names 0 5] $separator] and [expr {[llength $names] - 6}] more" }
  return [join $names $separator]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# GEOMETRY
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_edges {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
  }
  return [lsort -unique $edges]
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc pins_on_edge {item patterns edge} {
  set ports [ports_matching $patterns]
  set off {}
  foreach bterm $ports {
    if {[pin_edges $bterm] ne $edge} { lappend off [$bterm getName] }
  }
  set detail "[expr {[llength $ports] - [llength $off]}] of [llength $ports] ports on the $edge edge"
  if {[llength $off]} { append detail ", elsewhere: [some $off]" }
  judge $item [expr {[llength $ports] && ![llength $off]}] $detail
}

proc bus_ascends {bus} {
  set bits {}
  foreach bterm [ports_matching [list "$bus\\\[*"]] {
    regexp {\[(\d+)\]$} [$bterm getName] -> bit
    lappend bits [list $bit [pin_x $bterm]]
  }
  set previous ""
  foreach pair [lsort -integer -index 0 $bits] {
    if {$previous ne "" && [lindex $pair 1] <= $previous} { return 0 }
    set previous [lindex $pair 1]
  }
  return [expr {[llength $bits] > 0}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# DATABASE
if {![file exists $odb_file]} {
  judge database 0 "$odb_file is missing"
  finish
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
judge database 1 "$odb_file ($stage), die [format {%.2f x %.2f} $width $height] um"

# OUTLINE
if {$level eq "ldpc_core"} {
  set difference [expr {abs($width - $height)}]
  judge outline/square [expr {$difference <= $square_tolerance_um}] \
    "sides differ by [format %.2f $difference] um (at most $square_tolerance_um)"
} else {
  set aspect [expr {$width / $height}]
  judge outline/aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    "width over height [format %.3f $aspect] ($aspect_target +- $aspect_tolerance)"
}

# UTILIZATION AT THE FLOORPLAN
# Placement repair and the clock tree add buffers, so the floorplan checkpoint is read for this figure.
if {$level eq "ldpc_core"} {
  if {![file exists $floorplan_odb]} {
    judge utilization 0 "$floorplan_odb is missing"
  } else {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_odb
    set floorplan [[$floorplan_db getChip] getBlock]
    set area 0.0
    foreach inst [$floorplan getInsts] {
      set master [$inst getMaster]
      if {[is_physical $master]} continue
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$floorplan getCoreArea]
    set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
    judge utilization [expr {abs($utilization - $utilization_target_pct) <= $utilization_tolerance_pct}] \
      "[format %.1f $utilization]% of the core, macros counted ($utilization_target_pct +- $utilization_tolerance_pct)"
  }
}

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} { lappend srams $inst }
}

# A keep-out is an instance halo, or rows cut back at least 1 um from the macro, as tapcell leaves them.
set keep_out [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set rows [lmap row [$block getRows] { $row getBBox }]
set bare {}
foreach inst $srams {
  if {[$inst getHalo] ne "NULL"} continue
  set box [$inst getBBox]
  foreach row $rows {
    if {[$row xMin] < [$box xMax] + $keep_out && [$box xMin] - $keep_out < [$row xMax]
        && [$row yMin] < [$box yMax] + $keep_out && [$box yMin] - $keep_out < [$row yMax]} {
      lappend bare [$inst getName]
      break
    }
  }
}
set detail "[expr {[llength $srams] - [llength $bare]}] of [llength $srams] SRAMs have a keep-out"
if {[llength $bare]} { append detail ", rows within 1 um of: [some $bare]" }
judge macros/keep_out [expr {[llength $srams] && ![llength $bare]}] $detail

# The SRAM pins lie on one vertical edge, and only N and FN keep that edge vertical and facing its channel.
if {$level eq "ldpc_core"} {
  set turned {}
  foreach inst $srams {
    if {[$inst getOrient] ni {R0 MY}} { lappend turned "[$inst getName] [$inst getOrient]" }
  }
  set detail "[expr {[llength $srams] - [llength $turned]}] of [llength $srams] SRAMs in R0 or MY"
  if {[llength $turned]} { append detail ", others: [some $turned]" }
  judge macros/orientation [expr {[llength $srams] && ![llength $turned]}] $detail
}

# The global route stage obstructs M3 and V4 for 0.084 um outside every SRAM pin edge so that no via lands its M2 or
# M4 enclosure within the kit's spacing of the SRAM (flow/global_route.tcl); the supply's via stacks on its M5 straps
# must stand clear of that strip and of the pin escape beyond it. The grid keeps every M5 strap beside an SRAM's pin
# edge at least 1.0 um from it.
if {$level eq "ldpc_core"} {
  set strap_clearance_um 1.0
  set m5_straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend m5_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set close {}
  set nearest_um 1e9
  set rams 0
  foreach inst $srams {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    incr rams
    set box [$inst getBBox]
    # Pins on the west edge in R0, on the east edge in MY
    set west [expr {[$inst getOrient] eq "R0"}]
    set gap_um 1e9
    foreach strap $m5_straps {
      lassign $strap x0 y0 x1 y1
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
      if {$west && $x1 <= [$box xMin]} {
        set gap_um [expr {min($gap_um, [microns [expr {[$box xMin] - $x1}]])}]
      } elseif {!$west && $x0 >= [$box xMax]} {
        set gap_um [expr {min($gap_um, [microns [expr {$x0 - [$box xMax]}]])}]
      }
    }
    set nearest_um [expr {min($nearest_um, $gap_um)}]
    if {$gap_um < $strap_clearance_um} {
      lappend close "[$inst getName] [format %.3f $gap_um]"
    }
  }
  set detail "[llength $m5_straps] M5 supply shapes; nearest to an SRAM pin edge [format %.3f $nearest_um] um"
  append detail " over $rams SRAMs (at least $strap_clearance_um)"
  if {[llength $close]} { append detail ", closer: [some $close {, }]" }
  judge power/pin_edge_straps [expr {$rams && [llength $m5_straps] && ![llength $close]}] $detail
}

# PARTITIONS
if {$level eq "ldpc_cluster"} {
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach {name side orient} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      judge partition/$name 0 "no such instance"
      continue
    }
    set box [$inst getBBox]
    set found [expr {[$box yMin] >= $centre_y ? "north" : "south"}]-[expr {[$box xMin] >= $centre_x ? "east" : "west"}]
    judge partition/$name [expr {$found eq $side && [$inst getOrient] eq $orient}] \
      "$found in [$inst getOrient] (plan: $side in $orient)"

    # Every signal pin of the partition lies on its edge that faces the spine.
    set spine_edge [expr {[$box xMax] <= $centre_x ? [$box xMax] : [$box xMin]}]
    set total 0
    set off {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      incr total
      set pin [$iterm getBBox]
      if {[$pin xMin] > $spine_edge || [$pin xMax] < $spine_edge} { lappend off [$iterm getName] }
    }
    judge pins/$name [expr {$total && ![llength $off]}] \
      "[expr {$total - [llength $off]}] of $total pins on the spine edge[expr {[llength $off] ? ", elsewhere: [some $off]" : ""}]"
  }

  foreach {upper lower} {u_core0 u_core2 u_core1 u_core3} {
    set north [$block findInst $upper]
    set south [$block findInst $lower]
    if {$north eq "NULL" || $south eq "NULL"} {
      judge channel/$upper 0 "$upper or $lower is missing"
      continue
    }
    set gap [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    judge channel/$upper [expr {$gap >= 0 && $gap <= $channel_max_um}] \
      "[format %.2f $gap] um from $upper down to $lower (at most $channel_max_um)"
  }
}

# PINS
if {$level eq "ldpc_core"} {
  pins_on_edge pins/spine {*} east
} else {
  pins_on_edge pins/streams {s_axis_* m_axis_*} north
  pins_on_edge pins/test {tck tms tdi tdo trst_n scan_en test_mode scan_in* scan_out*} west

  set ingress_x [lmap bterm [ports_matching s_axis_*] { pin_x $bterm }]
  set egress_x [lmap bterm [ports_matching m_axis_*] { pin_x $bterm }]
  set apart [expr {[llength $ingress_x] && [llength $egress_x]
    && [tcl::mathfunc::max {*}$ingress_x] < [tcl::mathfunc::min {*}$egress_x]}]
  judge pins/stream_sides $apart "s_axis wholly west of m_axis: [expr {$apart ? "yes" : "no"}]"

  set disordered {}
  foreach bus {s_axis_tdata s_axis_tuser m_axis_tdata m_axis_tuser} {
    if {![bus_ascends $bus]} { lappend disordered $bus }
  }
  judge pins/bit_order [expr {![llength $disordered]}] \
    "buses out of ascending west-to-east order: [expr {[llength $disordered] ? $disordered : "none"}]"
}

# ROUTING LAYERS
set signal_limit [[$tech findLayer $signal_top_layer] getRoutingLevel]
set supply_limit [[$tech findLayer $supply_top_layer] getRoutingLevel]

set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
      if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high [$bterm getName] }
    }
  }
}
set high [lsort -unique $high]
judge layers/pins [expr {![llength $high]}] \
  "[llength $high] ports above their layer (signals $signal_top_layer, supplies $supply_top_layer)[expr {[llength $high] ? ": [some $high]" : ""}]"

# Before routing only the router's setting can be read. After it, every signal wire and via is decoded.
if {$stage eq "place"} {
  set highest [$block getMaxRoutingLayer]
  judge layers/signal [expr {$highest == $signal_limit}] "highest signal routing layer M$highest (plan: $signal_top_layer)"
} else {
  set decoder [odb::dbWireDecoder]
  set wired 0
  set highest 0
  set offenders {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_RULE \
                    $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM]} continue
      set layer [$decoder getLayer]
      if {$layer eq "NULL"} continue
      set routing [$layer getRoutingLevel]
      if {$routing > $highest} { set highest $routing }
      if {$routing > $signal_limit} { lappend offenders [$net getName] }
    }
  }
  set offenders [lsort -unique $offenders]
  if {!$wired} {
    judge layers/signal 0 "no signal net has wires, so the database is not routed"
  } else {
    judge layers/signal [expr {![llength $offenders]}] \
      "$wired routed nets, highest layer M$highest (at most $signal_top_layer)[expr {[llength $offenders] ? ", above it: [some $offenders]" : ""}]"
  }
}

# Layers above the signal limit carry supply straps only, and nothing stands above the supply limit.
set strays {}
set supply_highest 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      }
      set routing [$layer getRoutingLevel]
      if {$supply && $routing > $supply_highest} { set supply_highest $routing }
      if {(!$supply && $routing > $signal_limit) || $routing > $supply_limit} { lappend strays [$net getName] }
    }
  }
}
set strays [lsort -unique $strays]
judge layers/supply [expr {$supply_highest > 0 && ![llength $strays]}] \
  "supply straps up to M$supply_highest (at most $supply_top_layer), above $signal_top_layer only supplies[expr {[llength $strays] ? ", not: [some $strays]" : ""}]"

# SCAN ELEMENTS
# A scan element is a scan flop, an asynchronous flop behind its AO22 scan mux, a lockup latch or a partition. Its
# scan input is SI, the mux's A2, the latch's D or the partition's scan_in pin.
proc clock_domain {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [list [[lindex $ports 0] getName] $inverted] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {none 0}
}

set elements {}
set scan_inputs {}
set flops 0
set unstitched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind ""
  if {[regexp {^SDF([HL])x\d+_} $master -> edge]} {
    set kind flop
    set scan_input [$inst findITerm SI]
    set clock_pin [$inst findITerm CLK]
  } elseif {[regexp {^DFF} $master]} {
    set kind flop
    set edge [expr {[string match DFFL* $master] ? "L" : "H"}]
    set mux [$block findInst ${name}_scan_mux]
    set scan_input [expr {$mux eq "NULL" ? "NULL" : [$mux findITerm A2]}]
    set clock_pin [$inst findITerm CLK]
  } elseif {[regexp {^D([HL])Lx\d+_} $master -> edge]} {
    set kind latch
    set scan_input [$inst findITerm D]
    set clock_pin [$inst findITerm CLK]
  } elseif {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    set kind partition
    set edge H
    set scan_input ""
    set clock_pin [$inst findITerm clk]
  }
  if {$kind eq ""} continue

  lassign [clock_domain $clock_pin] domain inverted
  dict set elements $name [dict create inst $inst kind $kind domain $domain \
    falling [expr {($edge eq "L") != $inverted}] first_stage [regexp {\.stage1\$} $name]]
  if {$kind eq "partition"} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]]} { dict set scan_inputs [$iterm getId] $name }
    }
    continue
  }
  if {$scan_input ne "NULL"} { dict set scan_inputs [$scan_input getId] $name }
  if {$kind eq "flop"} {
    incr flops
    set net [expr {$scan_input eq "NULL" ? "NULL" : [$scan_input getNet]}]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
      }
    }
    if {$tied} { lappend unstitched $name }
  }
}
set detail "[expr {$flops - [llength $unstitched]}] of $flops flops take their scan input from a net with a driver"
if {[llength $unstitched]} { append detail ", not: [some $unstitched]" }
judge scan/stitched [expr {$flops && ![llength $unstitched]}] $detail

# A synchronizer's first stage is also known by its data, which comes straight from another clock domain.
foreach name [dict keys $elements] {
  set element [dict get $elements $name]
  if {[dict get $element kind] ne "flop" || [dict get $element first_stage]} continue
  set inst [dict get $element inst]
  set mux [$block findInst [$inst getName]_scan_mux]
  set data [expr {$mux eq "NULL" ? [$inst findITerm D] : [$mux findITerm B2]}]
  set net [expr {$data eq "NULL" ? "NULL" : [$data getNet]}]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [[$iterm getInst] getName]
    if {[dict exists $elements $source]
        && [dict get $elements $source domain] ne [dict get $element domain]} {
      dict set elements $name first_stage 1
    }
  }
}

# CHAIN TRACE
# From each scan_in port the chain is followed through buffers and hold cells to the one scan input that each
# output feeds, until a scan_out port. A partition is entered at scan_in[i] and left at scan_out[i]. At the top the
# trace also passes either input of an AND2, since repair may swap them, and every sink carries the AND2 gates on its
# way for the gate check.
proc scan_sinks {net visited {gates {}}} {
  global scan_inputs level
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port [$bterm getName] "" $gates] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[dict exists $scan_inputs [$iterm getId]]} {
      lappend sinks [list element [dict get $scan_inputs [$iterm getId]] [[$iterm getMTerm] getName] $gates]
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set crossed $gates
    if {$level eq "ldpc_cluster" && [string match AND2x* $master] && $pin in {A B}} {
      lappend crossed [$inst getName]
    } elseif {$pin ne "A" || ![regexp {^(BUF|HB|INV)} $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![dict exists $visited [$output getId]]} {
      dict set visited [$output getId] 1
      lappend sinks {*}[scan_sinks $output $visited $crossed]
    }
  }
  return $sinks
}

proc element_output {element pin} {
  set inst [dict get $element inst]
  switch [dict get $element kind] {
    flop      { set iterm [$inst findITerm QN]; if {$iterm eq "NULL"} { set iterm [$inst findITerm Q] } }
    latch     { set iterm [$inst findITerm Q] }
    partition { set iterm [$inst findITerm [string map {scan_in scan_out} $pin]] }
  }
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set chains {}
set broken {}
set order_faults {}
set seen {}
set chain_gates {}
for {set i 0} {$i < $chain_count} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$i\] missing"
    continue
  }
  set net [$port getNet]
  set path {}
  set end ""
  while {$end eq ""} {
    set sinks [scan_sinks $net [dict create [$net getId] 1]]
    if {[llength $sinks] != 1} {
      set end "fault"
      lappend broken "chain $i forks or stops after [expr {[llength $path] ? [plain [lindex $path end 0]] : "scan_in\[$i\]"}] ([llength $sinks] scan loads)"
      break
    }
    lassign [lindex $sinks 0] type name pin gates
    if {$type eq "port"} {
      set end $name
      dict set chain_gates $i $gates
      break
    }
    if {[llength $gates]} {
      set end "fault"
      lappend broken "chain $i passes [plain [lindex $gates 0]] on its way to [plain $name], inside the chain"
      break
    }
    set key [expr {[dict get $elements $name kind] eq "partition" ? "$name $pin" : $name}]
    if {[dict exists $seen $key]} {
      set end "fault"
      lappend broken "chain $i meets [plain $name] a second time"
      break
    }
    dict set seen $key $i
    lappend path [list $name $pin]
    set net [element_output [dict get $elements $name] $pin]
    if {$net eq "NULL"} {
      set end "fault"
      lappend broken "chain $i stops at [plain $name], whose output is open"
    }
  }
  if {$end ne "fault" && $end ne "scan_out\[$i\]"} {
    lappend broken "chain $i ends at $end"
  }
  if {$end ne "fault"} { dict set chains $i $path }
}

judge scan/chains [expr {[dict size $chains] == $chain_count && ![llength $broken]}] \
  "[dict size $chains] chains traced from scan_in to scan_out (plan: $chain_count)[expr {[llength $broken] ? ", faults: [some $broken {; }]" : ""}]"

# Lengths
set lengths {}
dict for {i path} $chains {
  set count 0
  foreach step $path {
    if {[dict get $elements [lindex $step 0] kind] eq "flop"} { incr count }
  }
  lappend lengths $count
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / max($longest, 1)}]
  set scope [expr {$level eq "ldpc_core" ? "flops a chain" : "top flops a chain, partitions apart"}]
  judge scan/balance [expr {$spread <= $chain_spread_max_pct && [llength $lengths] == $chain_count}] \
    "[llength $lengths] chains of $shortest to $longest $scope, [format %.1f $spread]% apart (at most $chain_spread_max_pct)"
} else {
  judge scan/balance 0 "no chain could be traced"
}

set on_chain 0
set off_chain {}
dict for {name element} $elements {
  if {[dict get $element kind] ne "flop"} continue
  if {[dict exists $seen $name]} { incr on_chain } else { lappend off_chain [plain $name] }
}
judge scan/coverage [expr {$flops && ![llength $off_chain]}] \
  "$on_chain of $flops flops on a traced chain[expr {[llength $off_chain] ? ", not: [some $off_chain]" : ""}]"

# At the top every chain passes the four partitions in order, each on its own chain index.
if {$level eq "ldpc_cluster"} {
  set disordered {}
  dict for {i path} $chains {
    set visits {}
    foreach step $path {
      lassign $step name pin
      if {[dict get $elements $name kind] eq "partition"} { lappend visits "$name/$pin" }
    }
    set plan [lmap {name side orient} $partitions { string cat $name "/scan_in\[$i\]" }]
    if {$visits ne $plan} { lappend disordered "chain $i: $visits" }
  }
  judge scan/partitions [expr {[dict size $chains] && ![llength $disordered]}] \
    "chains pass u_core0 to u_core3 on their own index[expr {[llength $disordered] ? ", not: [some $disordered]" : ""}]"
}

# SCAN OUTPUT GATES
# At the top an AND2 drives each scan_out port, through buffers at most, with the chain on one input and scan_en on
# the other, so that the port holds low outside shift. It inverts nothing and holds no state, so shift keeps its cycle count and
# polarity. The net in front of the gate must not keep the port's name, or a written netlist joins it to the port.
proc buffered_driver {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list NULL $net] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [list $driver $net] }
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL NULL]
}

proc driver_name {driver net} {
  if {$driver ne "NULL"} { return "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName] ([[[$driver getInst] getMaster] getName])" }
  if {$net eq "NULL"} { return "nothing" }
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  return [expr {[llength $ports] ? "port [join $ports {, }]" : "nothing, net [plain [$net getName]] is undriven"}]
}

if {$level eq "ldpc_cluster"} {
  set gate_faults {}
  set gated 0
  for {set i 0} {$i < $chain_count} {incr i} {
    set faults {}
    set port [$block findBTerm "scan_out\[$i\]"]
    set gate NULL
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "scan_out\[$i\] is missing or open"
    } else {
      lassign [buffered_driver [$port getNet]] driver net
      if {$driver ne "NULL" && [string match AND2x* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      } else {
        lappend faults "scan_out\[$i\] is driven by [driver_name $driver $net]"
      }
    }

    if {$gate ne "NULL"} {
      set name [plain [$gate getName]]
      set enable_pins {}
      set sources {}
      foreach pin {A B} {
        set input [[$gate findITerm $pin] getNet]
        lassign [expr {$input eq "NULL" ? {NULL NULL} : [buffered_driver $input]}] input_driver input_net
        set input_ports [expr {$input_net eq "NULL" ? {} : [lmap bterm [$input_net getBTerms] { $bterm getName }]}]
        if {$input_driver eq "NULL" && "scan_en" in $input_ports} { lappend enable_pins $pin }
        lappend sources "$pin from [driver_name $input_driver $input_net]"
      }
      if {[llength $enable_pins] != 1} {
        lappend faults "$name takes scan_en on [llength $enable_pins] inputs ([join $sources {, }]), not on one"
      }

      set crossed [expr {[dict exists $chain_gates $i] ? [dict get $chain_gates $i] : "none"}]
      if {$crossed ne [list [$gate getName]]} {
        set found [expr {$crossed eq "none" ? "a chain that was not traced" : [llength $crossed] ? [some $crossed] : "no gate"}]
        lappend faults "chain $i reaches scan_out\[$i\] through $found, not $name alone"
      }
    }

    set named [$block findNet "scan_out\[$i\]"]
    if {$port ne "NULL" && $named ne "NULL" && $named ne [$port getNet]} {
      set loads {}
      foreach iterm [$named getITerms] {
        if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
      }
      lappend faults "net scan_out\[$i\] is off the port and feeds [some $loads], so a written netlist shorts it to the port"
    }

    if {![llength $faults]} { incr gated }
    lappend gate_faults {*}$faults
  }
  judge scan/out_gates [expr {$gated == $chain_count}] \
    "$gated of $chain_count scan_out ports behind an AND2 of their chain and scan_en[expr {[llength $gate_faults] ? ", faults: [some $gate_faults {; }]" : ""}]"
}

# LOCKUPS AND SEGMENT ENDS
# A segment ends where the next element has another clock or stands on another level. Such a hop must pass a lockup
# latch that is clocked from the segment's own clock and is open on the phase after its launch edge. The element that
# closes a segment, or a chain, is never a synchronizer's first stage.
set hops 0
set missing {}
set sync_ends {}
dict for {i path} $chains {
  set previous ""
  foreach step [concat $path [list [list "scan_out\[$i\]" ""]]] {
    set name [lindex $step 0]
    set current [expr {[dict exists $elements $name] ? [dict get $elements $name] : ""}]
    if {$previous eq ""} {
      set previous $name
      continue
    }
    if {$current ne "" && [dict get $current kind] eq "latch"} continue
    set source [dict get $elements $previous]
    set leaves_level [expr {$current ne "" && ([dict get $source kind] eq "partition" || [dict get $current kind] eq "partition")}]
    set leaves_domain [expr {$current ne "" && [dict get $source domain] ne [dict get $current domain]}]
    set closes [expr {$current eq "" || $leaves_level || $leaves_domain}]

    # Latch between the two
    set index [lsearch -exact -index 0 $path $name]
    if {$index < 0} { set index [llength $path] }
    set latch [expr {$index > 0 ? [lindex $path [expr {$index - 1}] 0] : ""}]
    set has_latch [expr {$latch ne "" && [dict get $elements $latch kind] eq "latch"}]

    if {$leaves_level || $leaves_domain} {
      incr hops
      set ok $has_latch
      if {$has_latch} {
        set latch_element [dict get $elements $latch]
        set open_low [dict get $latch_element falling]
        set ok [expr {[dict get $latch_element domain] eq [dict get $source domain]
                      && $open_low != [dict get $source falling]}]
      }
      if {!$ok} { lappend missing "[plain $previous] to [plain $name]" }
    }
    if {$closes && [dict get $source kind] eq "flop" && [dict get $source first_stage]} {
      lappend sync_ends [plain $previous]
    }
    set previous $name
  }
}
judge scan/lockups [expr {[dict size $chains] && ![llength $missing]}] \
  "$hops level or clock crossings, [expr {$hops - [llength $missing]}] through a lockup latch on the launching clock[expr {[llength $missing] ? ", not: [some $missing]" : ""}]"
set first_stages [llength [lmap {name element} $elements { expr {[dict exists $element first_stage] && [dict get $element first_stage] ? $name : [continue]} }]]
judge scan/sync_ends [expr {[dict size $chains] && ![llength $sync_ends]}] \
  "$first_stages synchronizer first stages on the chains, segments ending on one: [expr {[llength $sync_ends] ? [some $sync_ends] : "none"}]"

# SCAN INPUTS OUTSIDE SHIFT
# The top's func, capture and bist constraints declare paths from the top's scan_in ports and through a partition's
# scan_in pins false, since timing views and scan flops keep the arcs of their scan inputs in every mode. That holds if
# every scan_in port, of the partition and of the top, reaches through buffers and inverters only nothing but the SI
# pins of scan flops whose SE follows scan_en uninverted, or the scan input of an asynchronous flop's scan mux whose
# select does (scan/in_selects, at both levels), and if the top drives each partition's scan_en pin from its scan_en
# port uninverted (scan/partition_enables): those modes hold scan_en at 0, so no scan input is selected.
proc repeater_input {inst} {
  # The input of a buffer, hold cell or inverter, and 1 for an inverter; an empty list for any other cell
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} { return [list [$inst findITerm A] 0] }
  if {[regexp {^INV} $master]} { return [list [$inst findITerm A] 1] }
  return {}
}

proc port_behind {net} {
  # The port that drives a net through repeaters, and the number of inversions on the way, or {} for any other source
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    if {[llength $ports]} { return [list [lindex $ports 0] $inversions] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return {} }
    set repeater [repeater_input [$driver getInst]]
    if {![llength $repeater]} { return {} }
    incr inversions [lindex $repeater 1]
    set net [[lindex $repeater 0] getNet]
  }
  return {}
}

set faults {}
set selected 0
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  incr ports
  set pending [list [$bterm getNet]]
  set seen {}
  set port_faults {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {[llength [lmap b [$net getBTerms] {expr {[$b getIoType] eq "OUTPUT" ? $b : [continue]}}]]} {
      lappend port_faults "[plain [$bterm getName]] reaches an output port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set repeater [repeater_input $inst]
      if {[llength $repeater]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {([string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI")
                || ([string match AO22* $master] && [string match *_scan_mux [$inst getName]]
                    && [[$iterm getMTerm] getName] eq "A2")} {
        # A scan flop's SI, or the A2 input of the scan mux in front of an asynchronous flop, which A1 selects
        set select [expr {[string match SDF* $master] ? "SE" : "A1"}]
        set behind [port_behind [[$inst findITerm $select] getNet]]
        if {[lindex $behind 0] eq "scan_en" && [lindex $behind 1] % 2 == 0} {
          incr selected
        } else {
          lappend port_faults "[plain [$inst getName]]/[[$iterm getMTerm] getName], whose $select follows [expr {[llength $behind] ? "port [lindex $behind 0] with [lindex $behind 1] inversions" : "no port through repeaters"}]"
        }
      } else {
        lappend port_faults "[plain [$inst getName]]/[[$iterm getMTerm] getName] ($master)"
      }
    }
  }
  if {[llength $port_faults]} { lappend faults "[plain [$bterm getName]] reaches [some $port_faults {, }]" }
}
judge scan/in_selects [expr {$ports == $chain_count && ![llength $faults]}] \
  "$ports scan_in ports reach $selected scan inputs, each a flop's SI or scan mux input selected by scan_en uninverted[expr {[llength $faults] ? "; not: [some $faults {; }]" : ""}]"
if {$level eq "ldpc_cluster"} {
  set faults {}
  set held 0
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldpc_core"} continue
    incr found
    set pin [$inst findITerm scan_en]
    set behind [expr {$pin eq "NULL" ? {} : [port_behind [$pin getNet]]}]
    if {[lindex $behind 0] eq "scan_en" && [lindex $behind 1] % 2 == 0} {
      incr held
    } else {
      lappend faults "[plain [$inst getName]]/scan_en follows [expr {[llength $behind] ? "port [lindex $behind 0] with [lindex $behind 1] inversions" : "no port through repeaters"}]"
    }
  }
  judge scan/partition_enables [expr {$found == 4 && $held == $found}] \
    "$held of $found partitions take scan_en on their scan_en pin uninverted[expr {[llength $faults] ? "; not: [some $faults {; }]" : ""}]"

  # The flow's SDC bounds paths through the partitions' scan_out pins by the shift period, and func, capture and bist
  # set them false. Both hold only if the pins reach nothing but the next partition's scan_in, through repeaters and
  # lockup latches, or a scan_out port's gate.
  set faults {}
  set pins 0
  set ends 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldpc_core"} continue
    foreach iterm [$inst getITerms] {
      if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
      incr pins
      set pending [list [$iterm getNet]]
      set seen {}
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        if {[llength [$net getBTerms]]} {
          lappend faults "[plain [$inst getName]]/[[$iterm getMTerm] getName] reaches port [[lindex [$net getBTerms] 0] getName]"
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set other [$load getInst]
          set name [plain [$other getName]]
          set master [[$other getMaster] getName]
          if {[llength [repeater_input $other]]} {
            lappend pending [[$other findITerm Y] getNet]
          } elseif {[string match scan_lockup_* $name] && [[$load getMTerm] getName] eq "D"} {
            lappend pending [[$other findITerm Q] getNet]
          } elseif {$master eq "ldpc_core" && [string match scan_in* [[$load getMTerm] getName]]} {
            incr ends
          } elseif {[string match scan_out_gate_* $name]} {
            incr ends
          } else {
            lappend faults "[plain [$inst getName]]/[[$iterm getMTerm] getName] reaches $name/[[$load getMTerm] getName] ($master)"
          }
        }
      }
    }
  }
  judge scan/partition_outputs [expr {$pins == 4 * $chain_count && ![llength $faults]}] \
    "$pins partition scan_out pins reach $ends ends, each a partition's scan_in or a scan_out port's gate[expr {[llength $faults] ? "; not: [some $faults {; }]" : ""}]"
}

# THRESHOLD VOLTAGE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
judge cells/slvt [expr {$cells && $share <= $slvt_max_pct}] \
  "$slvt of $cells cells are SLVT, [format %.1f $share]% (at most $slvt_max_pct)"

finish
