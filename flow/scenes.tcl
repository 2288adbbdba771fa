set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set vt_tags {RVT R LVT L SLVT SL}

# SLOW AND FAST SCENES
# This is setup.tcl with both corners loaded, for the stages that repair or report setup at SS and hold at FF in one
# session. The scenes must exist before the first set_layer_rc, which sizes the per-scene wire tables, so the
# libraries and scenes come ahead of the database here.
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}

proc libraries_read_by {script} {
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  uplevel 1 $script
  set added {}
  foreach library [get_libs *] {
    if {[get_name $library] ni $before} {
      lappend added [get_name $library]
    }
  }
  return $added
}

# Each fast view comes from the release of its slow view. The kit's later SIMPLE RVT fast file has arcs that the slow
# one lacks, and the kit's own corner lists leave it out.
set slow_libraries {}
set fast_libraries {}
foreach vt $::env(FLOW_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set slow_file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
    lappend slow_libraries {*}[libraries_read_by {read_liberty $slow_file}]
    lappend fast_libraries {*}[libraries_read_by {read_liberty [string map {_SS_ _FF_} $slow_file]}]
  }
}

# The macros have one typical view for both scenes, and the partition has a view for each.
foreach macro $::env(MACROS) {
  set shared [libraries_read_by {read_liberty $platform/lib/NLDM/$macro.lib}]
  lappend slow_libraries {*}$shared
  lappend fast_libraries {*}$shared
}
foreach lib $::env(BLOCK_LIBS) {
  lappend slow_libraries {*}[libraries_read_by {read_liberty $lib}]
}
foreach lib $::env(BLOCK_LIBS_FAST) {
  lappend fast_libraries {*}[libraries_read_by {read_liberty $lib}]
}
define_scene ss -liberty $slow_libraries
define_scene ff -liberty $fast_libraries
puts "Scene ss: $slow_libraries"
puts "Scene ff: $fast_libraries"

# DESIGN
read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# As in setup.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_*}]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -line {not found|no valid objects} $warnings]
  if {$unmatched} {
    error "$unmatched constraints in $sdc match nothing"
  }
}

# SCENE REPORT
# Setup and hold at each scene, then the clock's latency and skew with and without the macros' internal insertion.
proc report_scenes {file_name} {
  set file [open $file_name w]
  puts $file [format "%-6s %12s %14s %12s %14s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach name {ss ff} {
    set scene [sta::find_scene $name]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $file [format "%-6s %12.1f %14.1f %12.1f %14.1f" $name {*}$values]
    puts [format "Scene %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $name {*}$values]
  }
  close $file
  sta::redirect_file_append_begin $file_name
  foreach name {ss ff} {
    puts "\nScene $name"
    report_clock_latency -scenes $name -digits 1
    report_clock_latency -scenes $name -include_internal_latency -digits 1
    report_clock_skew -setup -scenes $name -digits 1
    report_clock_skew -hold -scenes $name -digits 1
  }
  sta::redirect_file_end
}

# NET NAMES
# A Verilog module holds its instances and nets in one name space, and a SPEF node name such as net:12 reads as a pin
# of an instance of that name. The tree stage names each leaf copy, balance buffer and SRAM chain buffer like its
# output net, so every net that shares its name with an instance takes the suffix _net.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        error "net $name cannot take the name $new_name, which is in use"
      }
      $net rename $new_name
      incr renamed
    }
  }
  puts "Nets renamed apart from instances: $renamed"
}
