# STRANDED BUFFERS (sourced by global_place.tcl at a level with fences, after their members are moved in)
# The timing-driven passes buffer nets for the free positions of the fence members, which global_place.tcl then moves
# into their fences, so such buffers stand where the members stood. On the top's seventh build rst_n ran through three
# of them, 80 um east of its fenced gate and back, and read -181 ps at global route in capture. The buffers that this
# stage made on the nets of fence members, and on the nets between such buffers, are taken out here, and placement
# buffers those nets again from the members' places.
set fenced {}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    lappend fenced {*}[$group getInsts]
  }
}
set queue {}
foreach inst $fenced {
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
set seen {}
set stranded {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $placed_before [$inst getName]] || [dict exists $stranded [$inst getName]]} {
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      puts "WARNING: [$inst getName] ([[$inst getMaster] getName]) is new at global placement and not a buffer; left"
      dict set placed_before [$inst getName] 1
      continue
    }
    dict set stranded [$inst getName] 1
    foreach other [$inst getITerms] {
      if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
        lappend queue [$other getNet]
      }
    }
  }
}
# remove_buffers with no name would take out every buffer
if {[dict size $stranded]} {
  remove_buffers {*}[dict keys $stranded]
}
puts "Buffers of global placement on fence members' nets taken out: [dict size $stranded]"
