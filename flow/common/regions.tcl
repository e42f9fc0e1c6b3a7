# ============================================================================
# regions.tcl : buffers that serve a region join its group
# ============================================================================
# The legalizer keeps every cell outside a region unless the cell belongs to
# the region's group. Buffers that the clock tree and repair add join no
# group, so a leaf clock buffer of the stream registers, a port buffer at
# the west pins or a hold buffer between two skid registers was moved out of
# its region, up to 45 um away (record 105). Before each legalization, a
# buffer or inverter joins a group when every cell that it drives is in the
# group, or when it drives only ports and its driver is in the group. One
# pass a call, so that a chain of repeaters toward a region gives only its
# last stage.

proc join_region_groups {} {
  set block [ord::get_db_block]
  set joins {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
      if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} continue

    # Groups of the cells driven, and whether ports are driven
    set groups {}
    set loads 0
    set free 0
    foreach iterm [[[lindex $outputs 0] getNet] getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
      incr loads
      set group [[$iterm getInst] getGroup]
      if {$group eq "NULL"} { incr free; break }
      if {$group ni $groups} { lappend groups $group }
    }
    if {$free || [llength $groups] > 1} continue

    if {$loads} {
      if {[llength $groups] == 1} { lappend joins [list [lindex $groups 0] $inst] }
      continue
    }
    # Only ports are driven: the driver's group, if it has one
    foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] ne "NULL"} {
        lappend joins [list [[$iterm getInst] getGroup] $inst]
      }
    }
  }
  set counts [dict create]
  foreach pair $joins {
    lassign $pair group inst
    $group addInst $inst
    dict incr counts [$group getName]
  }
  dict for {name count} $counts {
    puts [format "region %-10s %5d buffers joined" $name $count]
  }
  return [llength $joins]
}
