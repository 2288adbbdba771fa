set level $::env(LEVEL)
set build build/$level
set placed_odb $build/place/$level.odb
set floorplan_odb $build/floorplan/$level.odb
set chains_file $build/scan/chains.txt
if {[info exists ::env(PLACED_ODB)]} { set placed_odb $::env(PLACED_ODB) }
if {[info exists ::env(FLOORPLAN_ODB)]} { set floorplan_odb $::env(FLOORPLAN_ODB) }
if {[info exists ::env(CHAINS)]} { set chains_file $::env(CHAINS) }

# REPORTING
set passed 0
set failed 0

proc judge {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $item $detail]
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc some {names} {
  if {[llength $names] > 6} { return "[lrange $names 0 5] and [expr {[llength $names] - 6}] more" }
  return $names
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
if {![file exists $placed_odb]} {
  judge database 0 "$placed_odb is missing"
  finish
}
read_db $placed_odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
judge database 1 "$placed_odb, die [format {%.2f x %.2f} $width $height] um"

# OUTLINE
if {$level eq "ldpc_core"} {
  set difference [expr {abs($width - $height)}]
  judge outline/square [expr {$difference <= 0.5}] "sides differ by [format %.2f $difference] um (at most 0.5)"
} else {
  set aspect [expr {$width / $height}]
  judge outline/aspect [expr {abs($aspect - 1.4) <= 0.02}] "width over height [format %.3f $aspect] (1.4 +- 0.02)"
}

# UTILIZATION AT THE FLOORPLAN
# Placement repair adds buffers, so the floorplan checkpoint is read for this figure.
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
    judge utilization [expr {abs($utilization - 54.0) <= 2.0}] "[format %.1f $utilization]% of the core, macros counted (54 +- 2)"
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

# PARTITIONS
if {$level eq "ldpc_cluster"} {
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach {name side orient} {u_core0 north-west R0 u_core1 north-east MY u_core2 south-west MX u_core3 south-east R180} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      judge partition/$name 0 "no such instance"
      continue
    }
    set box [$inst getBBox]
    set found [expr {[$box yMin] >= $centre_y ? "north" : "south"}]-[expr {[$box xMin] >= $centre_x ? "east" : "west"}]
    judge partition/$name [expr {$found eq $side && [$inst getOrient] eq $orient}] "$found in [$inst getOrient] (plan: $side in $orient)"
  }

  foreach {upper lower} {u_core0 u_core2 u_core1 u_core3} {
    set north [$block findInst $upper]
    set south [$block findInst $lower]
    if {$north eq "NULL" || $south eq "NULL"} {
      judge channel/$upper 0 "$upper or $lower is missing"
      continue
    }
    set gap [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    judge channel/$upper [expr {$gap >= 0 && $gap <= 12.0}] "[format %.2f $gap] um from $upper down to $lower (at most 12)"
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
  set apart [expr {[llength $ingress_x] && [llength $egress_x] && [tcl::mathfunc::max {*}$ingress_x] < [tcl::mathfunc::min {*}$egress_x]}]
  judge pins/stream_sides $apart "s_axis wholly west of m_axis: [expr {$apart ? "yes" : "no"}]"

  set disordered {}
  foreach bus {s_axis_tdata s_axis_tuser m_axis_tdata m_axis_tuser} {
    if {![bus_ascends $bus]} { lappend disordered $bus }
  }
  judge pins/bit_order [expr {![llength $disordered]}] "buses out of ascending west-to-east order: [expr {[llength $disordered] ? $disordered : "none"}]"
}

# ROUTING LAYERS
set top_layer [expr {$level eq "ldpc_core" ? "M6" : "M7"}]
set limit [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set highest [$block getMaxRoutingLayer]
judge layers/signal [expr {$highest == $limit}] "highest signal routing layer M$highest (plan: $top_layer)"

set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high [$bterm getName] }
    }
  }
}
set high [lsort -unique $high]
judge layers/pins [expr {![llength $high]}] "[llength $high] ports have shapes above $top_layer"

# SCAN CHAINS
# An asynchronous flop takes its scan data through the AO22 named after it. A scan input that no chain drives is left
# on a tie cell or on no net at all.
set flops 0
set unstitched {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  incr flops
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} {
    set mux [$block findInst [$inst getName]_scan_mux]
    set scan_input [expr {$mux eq "NULL" ? "NULL" : [$mux findITerm A2]}]
  }
  set net [expr {$scan_input eq "NULL" ? "NULL" : [$scan_input getNet]}]
  set tied [expr {$net eq "NULL"}]
  if {!$tied} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
  }
  if {$tied} { lappend unstitched [$inst getName] }
}
set detail "[expr {$flops - [llength $unstitched]}] of $flops flops take their scan input from a chain"
if {[llength $unstitched]} { append detail ", not: [some $unstitched]" }
judge scan/stitched [expr {$flops && ![llength $unstitched]}] $detail

if {![file exists $chains_file]} {
  judge scan/chains 0 "$chains_file is missing"
} else {
  set lengths {}
  set channel [open $chains_file]
  foreach line [split [read $channel] \n] {
    regexp {^chain (\d+)$} $line -> chain
    if {[regexp {^\s+length\s+(\d+)$} $line -> length]} { dict set lengths $chain $length }
  }
  close $channel
  judge scan/chains [expr {[dict size $lengths] == 8}] "[dict size $lengths] chains in $chains_file (plan: 8)"

  if {[dict size $lengths]} {
    set counts [dict values $lengths]
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    set spread [expr {100.0 * ($longest - $shortest) / max($longest, 1)}]
    judge scan/balance [expr {$spread <= 5.0}] "lengths $shortest to $longest, [format %.1f $spread]% apart (at most 5)"

    set total [tcl::mathop::+ {*}$counts]
    judge scan/coverage [expr {$total == $flops}] "$total flops on the listed chains, $flops in the database"
  }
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
judge cells/slvt [expr {$cells && $share <= 28.0}] "$slvt of $cells cells are SLVT, [format %.1f $share]% (at most 28)"

finish
