source [file dirname [info script]]/scenes.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set reports $::env(REPORT_DIR)

# ROUTING LAYERS
# Signals stay at or below the level's top layer, and M8 and M9 carry only the top's power grid. Clock nets that drive
# no register start at CLOCK_BOTTOM, and leaf nets take the signal layers. The top's trunks run on M5 to M7, as the tree
# and every estimate assume, and the partition's on M4 to M6, the clock port's pin being on M4. On M2 to M7 the top's
# third tree read 104 ps more setup miss and 212 ps more hold miss at FF after global routing than on the placement
# estimate.
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(CLOCK_BOTTOM)-$top_layer

# CLOCK SPACING RULE
# The partition's trunks are routed without the tree's double-spacing rule. Sixteen of its position clock gates stand in
# one 10.8 um channel between message macros, and their trunks run 30 to 40 um along it. Once no layer in a trunk's
# range has room for the rule on an edge, the router charges every further trunk there 100 times its cost. On M2 to M6
# the other nets then went around those edges (6% more wire, setup -631 ps at SS before repair), and with M5 as the
# trunks' only vertical layer one edge in the channel went past the router's limit (GRT-0229).
if {$design eq "ldpc_core"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# The macros block M1 to M4, so every route across a tier runs on M5, or on M3 in the channels. At the stock 0.25 on
# every layer the placed partition overflowed by 101,000 on those two layers with M4 and M6 at 16% use, so the vertical
# layers keep more of their tracks.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM PIN EDGE VIA KEEP-OUT
# Each SRAM obstructs M1 to M4 over its whole outline, and the kit spaces a shape from M4 metal wider than 25 nm by
# 72 nm, from M2 metal by 18 nm. A via beside a pin edge lands its M4 or M2 enclosure closer than that: the partition's
# seventh build ended its reroute with four M4 spacing markers where VIA34 sat on the M3 track 65 nm off a pin edge
# (its M4 landing 45 nm from the SRAM), and its second route with eleven M2 markers where VIA23 sat on the track 29 nm
# off (its M2 landing 15 nm from the SRAM). The router reported them and did not mend them. So M3 and the cut layer V4
# are obstructed along every SRAM pin edge for KEEP_OUT_UM outside it: no M3 track there carries a wire or a VIA23 or
# VIA34, and no VIA45 (M4 landing 23 nm each side) stands there. The pins are on M4 and are reached along M4 across the
# strip. The grid keeps its M5 straps and their vias 1.0 um or more from these edges (check_floorplan.tcl). A database
# that has the obstructions already (the repair stage's global route) gets none twice.
set keep_out [expr {round(0.084 * $dbu)}]
set existing {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set keep_out_edges 0
set kept_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACROS)} continue
  set outline [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$outline xMin]} { dict set edges west 1 }
    if {[$pin xMax] == [$outline xMax]} { dict set edges east 1 }
  }
  foreach edge [dict keys $edges] {
    set x [expr {$edge eq "west" ? [$outline xMin] - $keep_out : [$outline xMax]}]
    foreach layer {M3 V4} {
      set key [list $layer $x [$outline yMin] [expr {$x + $keep_out}] [$outline yMax]]
      if {[dict exists $existing $key]} {
        incr kept_before
        continue
      }
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lrange $key 1 end]
    }
    incr keep_out_edges
  }
}
puts "SRAM pin edges kept free of vias: $keep_out_edges ($kept_before strips there already)"

# GLOBAL ROUTE
# A route that keeps overflow stops the stage, unless ALLOW_CONGESTION is set to carry the database on to detailed
# routing. The second floorplan of the partition kept 10 after 20 passes, which detailed routing takes up.
pin_access
set congestion [list -congestion_iterations 20 {*}[expr {$::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]]
global_route {*}$congestion -congestion_report_file $reports/congestion.rpt -verbose

# DESIGN REPAIR
estimate_parasitics -global_routing
report_scenes $reports/pre_repair.txt
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[lrange $congestion 2 end] -congestion_report_file $reports/congestion_repair_design.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
repair_timing -setup -skip_buffer_removal -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(REPAIR_ITERATIONS)
# Hold was repaired at the tree. On a route that keeps overflow, hold repair found 2,192 endpoints and made no
# recorded progress in 30 minutes, so there it is skipped. A repair that reaches its buffer limit (RSZ-0060) keeps the
# buffers it inserted. The misses left stand in the stage's timing report.
if {!$::env(ALLOW_CONGESTION)} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20} message]} {
    puts "WARNING: hold repair stopped: $message"
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[lrange $congestion 2 end] -congestion_report_file $reports/congestion_repair_timing.rpt
global_connect
check_placement -verbose

# ANTENNAS
# The kit's LEF has no antenna rules, so the check normally finds nothing and no diode cell is needed. Jumpers are the
# only repair available, and a violation that remains stops the stage.
set antenna_violations [check_antennas -report_file $reports/antennas.txt]
if {$antenna_violations} {
  repair_antennas -jumper_only
  if {[check_antennas -report_file $reports/antennas.txt]} {
    error "antenna violations remain after jumper insertion"
  }
}

# REPORTS
estimate_parasitics -global_routing
report_scenes $reports/timing.txt
sta::redirect_file_append_begin $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_design_area

write_db $::env(OUTPUT)
