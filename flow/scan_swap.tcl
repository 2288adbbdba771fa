source [file dirname [info script]]/setup.tcl

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# CLOCK GATES
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne $scan_enable} {
      error "clock gate [$inst getName] has its SE off scan_en"
    }
    incr gates
  }
}

# FLOP SWAP
# SDFHx1 and SDFLx1 keep the D, CLK and QN pins of DFFHQNx1 and DFFLQNx1, so only SE and SI are new. SI stays open until the
# chains are stitched after global placement. A new flop joins the placement group of the one it replaces.
set swapped 0
set muxed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx1_ASAP7_75t_(\w+)$} $master_name all edge vt]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

# ASYNCHRONOUS FLOPS
# No kit scan flop has an asynchronous reset, so these keep DFFASRHQNx1 and take the scan data through an AO22 in front of D.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFASRHQNx1_ASAP7_75t_(\w+)$} $master_name all vt]} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_invert]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
  set shift_off [odb::dbNet_create $block ${name}_scan_off]
  set mux_out [odb::dbNet_create $block ${name}_scan_d]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $shift_off
  [$mux findITerm A1] connect $scan_enable
  [$mux findITerm B1] connect $shift_off
  [$mux findITerm B2] connect $data
  [$mux findITerm Y] connect $mux_out
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $mux_out
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $inverter
    [$inst getGroup] addInst $mux
  }
  incr muxed
}

global_connect

set remaining {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set master_name [$master getName]
  if {![$master isBlock] && ![regexp {^(SDF|DFFASRHQN)} $master_name]} {
    lappend remaining "[get_full_name $cell] ($master_name)"
  }
}
if {$remaining ne {}} {
  error "flops without a scan path: $remaining"
}
puts "Scan swap: $swapped flops to SDFH or SDFL, $muxed asynchronous flops behind a scan mux, $gates clock gates on scan_en"

write_db $::env(OUTPUT)
