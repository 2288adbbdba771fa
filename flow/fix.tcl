source [file dirname [info script]]/scenes.tcl
set reports $::env(REPORT_DIR)

# EXTRACTED PARASITICS
# The route is extracted in a session of its own (flow/extract.tcl), since extraction drops the router's patches from
# the database that this stage writes. Written after extraction, the partition's database held nine wires that its
# GDS lacked at sign-off. The SDC comes after the SPEF, since its port budgets are measured on the extracted tree.
rename_nets_apart
foreach scene {ss ff} {
  read_spef -corner $scene $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_scenes $reports/pre_fix.txt

# THRESHOLD SWAPS
# The last misses on the routed database are mended by swapping cells between the RVT and LVT flavours of the same
# name, which differ only in their threshold implant layers, so every pin, wire and extracted parasitic stays as it is
# and no route is needed. Setup misses at SS take LVT cells on their worst path, the slowest arc first, and hold
# misses take RVT cells on theirs, from the endpoint back; a clock gate that ends a setup path is swapped after the
# path's cells (the partition's eighth build kept -1.2 ps at SS into u_layer_seq/u_swap_gate's enable with every cell
# on the path LVT and the gate RVT). A swap is taken back when it brings the other side's worst
# slack in any scene below the lower of its value at the start and its floor (FIX_HOLD_FLOOR for hold, the setup
# target for setup). Hold buffers keep their flavour in the setup pass.
proc worst {side} {
  set values {}
  foreach scene {ss ff} {
    dict set values $scene [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  }
  return $values
}

proc floors {side floor} {
  return [dict map {scene value} [worst $side] {expr {min($value, $floor)}}]
}

proc kept {side floors} {
  dict for {scene value} [worst $side] {
    if {$value < [dict get $floors $scene] - 0.05} {
      return 0
    }
  }
  return 1
}

proc twin {inst from to} {
  if {![regexp "^(.*)_ASAP7_75t_$from\$" [[$inst getMaster] getName] -> base]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Cells with the delay of their arc, in path order
proc path_cells {path_end} {
  set cells {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend cells [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $cells
}

# Path objects go stale once a cell is swapped, so each endpoint's path is found afresh by name.
proc endpoint_path {name side scene} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene] 0]
}

proc swap_pass {side scenes target from to guard_side guard_floor log_name} {
  global block
  set guard [floors $guard_side $guard_floor]
  set swapped {}
  set refused {}
  set stuck {}
  for {set round 0} {$round < $::env(FIX_ROUNDS)} {incr round} {
    set progress 0
    foreach scene $scenes {
      set endpoints [lmap path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $target -sort_by_slack] {get_full_name [get_property $path_end endpoint]}]
      foreach endpoint $endpoints {
        if {"$scene $endpoint" in $stuck} {
          continue
        }
        set path_end [endpoint_path $endpoint $side $scene]
        if {[get_property $path_end slack] >= $target} {
          continue
        }
        set cells [path_cells $path_end]
        if {$side eq "max"} {
          set cells [lsort -real -decreasing -index 1 $cells]
          # A clock gate that ends the path comes last: its setup time is the endpoint's, and its own clock arc moves
          # the gated registers, which the hold guard judges.
          set end_pin [get_property $path_end endpoint]
          if {![get_property $end_pin is_port]} {
            set gate [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
            if {[string match ICG* [[$gate getMaster] getName]]} {
              lappend cells [list $gate 0.0]
            }
          }
        } else {
          set cells [lreverse $cells]
        }
        set changed 0
        foreach cell $cells {
          set inst [lindex $cell 0]
          set name [$inst getName]
          set master [twin $inst $from $to]
          if {$master eq "" || $name in $refused || ($side eq "max" && [string match hold* [lindex [split $name /] end]])} {
            continue
          }
          set before [$inst getMaster]
          $inst swapMaster $master
          if {[kept $guard_side $guard]} {
            lappend swapped $name
            incr changed
            if {[get_property [endpoint_path $endpoint $side $scene] slack] >= $target} {
              break
            }
          } else {
            $inst swapMaster $before
            lappend refused $name
          }
        }
        if {$changed == 0} {
          lappend stuck "$scene $endpoint"
        } else {
          incr progress
        }
      }
    }
    if {$progress == 0} {
      break
    }
  }
  set file [open $log_name w]
  foreach name $swapped {
    puts $file "$name [[[$block findInst $name] getMaster] getName]"
  }
  close $file
  puts "Threshold swaps for $side: [llength $swapped] cells, [llength $refused] taken back, [llength $stuck] endpoints\
    left under $target ps"
}

swap_pass max ss $::env(FIX_SETUP_TARGET) R L min $::env(FIX_HOLD_FLOOR) $reports/swaps_setup.txt
swap_pass min {ff ss} $::env(FIX_HOLD_TARGET) L R max $::env(FIX_SETUP_TARGET) $reports/swaps_hold.txt
report_scenes $reports/fixed.txt

write_db $::env(OUTPUT)
