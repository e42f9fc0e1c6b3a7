# ============================================================================
# spares.tcl : spare cell clusters and kept revision cells
# ============================================================================
# Sourced after the timing-driven placement, with the level's settings:
#   spare_prefix    instance name prefix of the level
#   spare_kinds     kind and cell of each member of a cluster
#   spare_grid      columns and rows of the tile's cluster grid, or
#   spare_cover     covering radius in um for the top's clusters, with
#   spare_pitch     the lattice pitch of the first clusters and
#   spare_units     unit instance patterns that must each hold a cluster
#   spare_main_clock  clock of a flop with no other flop near it
#   spare_keep      instance patterns kept with their nets (revision cells)

set db [ord::get_db]
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_flop_kinds {dff DFFHQNx1_ASAP7_75t_R}

proc spare_um {value} { expr {$value / double($::dbu_per_um)} }
proc spare_dbu {value} { expr {round($value * $::dbu_per_um)} }
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [spare_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
       [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Free places: row points outside blocks and blockages
# ----------------------------------------------------------------------------
# Points every 3 um along every eighth row stand for the area where cells
# can be placed.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend obstacles [list [spare_um [$box xMin]] [spare_um [$box yMin]] \
                          [spare_um [$box xMax]] [spare_um [$box yMax]]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [spare_um [$box xMin]] [spare_um [$box yMin]] \
                          [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

proc spare_free {x y} {
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} { return 0 }
  }
  return 1
}

set free_points {}
set row_heights [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
set sampled {}
for {set index 4} {$index < [llength $row_heights]} {incr index 8} {
  dict set sampled [lindex $row_heights $index] 1
}
foreach row [$block getRows] {
  if {![dict exists $sampled [[$row getBBox] yMin]]} continue
  set box [$row getBBox]
  set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  for {set x [expr {[spare_um [$box xMin]] + 1.5}]} {$x < [spare_um [$box xMax]] - 1.0} {set x [expr {$x + 3.0}]} {
    if {[spare_free $x $y]} { lappend free_points [list $x $y] }
  }
}
if {![llength $free_points]} { error "spares: no free row points" }

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
proc spare_nearest_free {x y} {
  set best ""
  set best_distance 1e30
  foreach point $::free_points {
    lassign $point px py
    set distance [expr {($px - $x) ** 2 + ($py - $y) ** 2}]
    if {$distance < $best_distance} { set best_distance $distance; set best $point }
  }
  return $best
}

set centres {}
set core [$block getCoreArea]
set core_x0 [spare_um [$core xMin]]
set core_y0 [spare_um [$core yMin]]
set core_x1 [spare_um [$core xMax]]
set core_y1 [spare_um [$core yMax]]
if {[info exists spare_grid]} {
  # A regular grid of columns by rows over the core
  lassign $spare_grid columns rows
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
      set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]
      lappend centres [spare_nearest_free $x $y]
    }
  }
} else {
  # Lattice over the core, each point moved to the nearest free place
  for {set y [expr {$core_y0 + $spare_pitch / 2.0}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$core_x0 + $spare_pitch / 2.0}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
      set point [spare_nearest_free $x $y]
      lassign $point px py
      if {hypot($px - $x, $py - $y) > $spare_pitch / 2.0} continue
      if {$point ni $centres} { lappend centres $point }
    }
  }

  # Every unit holds a cluster among its own cells
  foreach pattern $spare_units {
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || ![string match $pattern [$inst getName]]} continue
      lappend cells [spare_centre $inst]
    }
    if {![llength $cells]} { error "spares: unit $pattern has no cells" }
    set xs [lsort -real [lmap cell $cells { lindex $cell 0 }]]
    set ys [lsort -real [lmap cell $cells { lindex $cell 1 }]]
    set x0 [lindex $xs [expr {[llength $xs] / 10}]]
    set x1 [lindex $xs [expr {[llength $xs] * 9 / 10}]]
    set y0 [lindex $ys [expr {[llength $ys] / 10}]]
    set y1 [lindex $ys [expr {[llength $ys] * 9 / 10}]]
    set inside 0
    foreach centre $centres {
      lassign $centre cx cy
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} { set inside 1; break }
    }
    if {$inside} continue
    set middle [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
    lappend centres [spare_nearest_free {*}$middle]
    puts "spares: cluster added in unit $pattern"
  }

  # Free places left uncovered get a cluster each, farthest first
  while 1 {
    set worst ""
    set worst_distance 0.0
    foreach point $free_points {
      lassign $point px py
      set nearest 1e30
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($px - $cx, $py - $cy)}]
        if {$distance < $nearest} { set nearest $distance }
        if {$nearest <= $spare_cover} break
      }
      if {$nearest > $spare_cover && $nearest > $worst_distance} {
        set worst_distance $nearest
        set worst $point
      }
    }
    if {$worst eq ""} break
    lappend centres $worst
  }
}

# ----------------------------------------------------------------------------
# Clocks of the logic around each centre
# ----------------------------------------------------------------------------
set flop_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set root [clock_root $clock_pin]
  if {$root eq ""} continue
  lappend flop_clocks [list {*}[spare_centre $inst] $root]
}
if {![info exists spare_clock_radius]} { set spare_clock_radius 30.0 }

proc spare_clocks_near {x y} {
  set clocks {}
  foreach flop $::flop_clocks {
    lassign $flop fx fy root
    if {$root in $clocks} continue
    if {hypot($fx - $x, $fy - $y) <= $::spare_clock_radius} { lappend clocks $root }
  }
  if {![llength $clocks]} { set clocks [list $::spare_main_clock] }
  lsort $clocks
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set region_of {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_of [list [spare_um [$box xMin]] [spare_um [$box yMin]] \
                            [spare_um [$box xMax]] [spare_um [$box yMax]] [$region getName]]
  }
}

proc spare_group {x y} {
  foreach box $::region_of {
    lassign $box x0 y0 x1 y1 name
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return [[ord::get_db_block] findGroup $name]
    }
  }
  return NULL
}

set spare_count 0
set spare_area 0.0
set spare_flops 0
set cluster 0
set kept {}
foreach centre $centres {
  lassign $centre cx cy
  set name [format "%s_c%03d" $spare_prefix $cluster]
  if {$spare_prefix eq "spare_tile"} { set name [format "%s_c%02d" $spare_prefix $cluster] }
  incr cluster
  set group [spare_group $cx $cy]

  set members {}
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${name}_tielo]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  [$tie findITerm L] connect $tie_net
  lappend members $tie
  foreach {kind cell} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    lappend members $inst
  }
  foreach clock [spare_clocks_near $cx $cy] {
    set suffix [expr {$clock eq $spare_main_clock ? "dff" : "dff_[string map {_clk {}} $clock]"}]
    set inst [odb::dbInst_create $block [$db findMaster [lindex $spare_flop_kinds 1]] ${name}_$suffix]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    lappend members $inst
    incr spare_flops
  }

  # Two rows of cells about the centre; legalization moves them apart
  set x [expr {$cx - 1.5}]
  set row 0
  foreach inst $members {
    set width [spare_um [[$inst getMaster] getWidth]]
    $inst setLocation [spare_dbu $x] [spare_dbu [expr {$cy - 0.27 + 0.27 * $row}]]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $inst }
    set x [expr {$x + $width}]
    if {$x > $cx + 1.5} { set x [expr {$cx - 1.5}]; incr row }
    incr spare_count
    set spare_area [expr {$spare_area + $width * [spare_um [[$inst getMaster] getHeight]]}]
    if {![[$inst getMaster] isSequential]} { lappend kept $inst }
  }
  lappend kept $tie_net
}

# Gates, ties and tie nets are kept by every repair. Flops stay free, so that
# the clock tree builder takes them as sinks.
foreach object $kept { $object setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Kept cells of the logic
# ----------------------------------------------------------------------------
# An open cell of a revision pair (its net, if any, has no load) stands
# beside its twin, whose net the placer pulled to the read logic.
set kept_cells 0
if {[info exists spare_keep]} {
  foreach pattern $spare_keep {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      $inst setDoNotTouch 1
      incr kept_cells
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
      }
    }
  }
  if {!$kept_cells} { error "spares: {$spare_keep} matches no instance" }

  set pairs {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] || [string match ${spare_prefix}_* [$inst getName]]} continue
    set name [$inst getName]
    dict lappend pairs [string range $name 0 [string last . $name]] $inst
  }
  dict for {prefix insts} $pairs {
    set open {}
    set driving {}
    foreach inst $insts {
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
      }
      if {$used} { lappend driving $inst } else { lappend open $inst }
    }
    if {[llength $driving] != 1 || [llength $open] != 1} {
      error "spares: $prefix should hold one driving and one open cell"
    }
    lassign [[lindex $driving 0] getLocation] x y
    set twin [lindex $driving 0]
    set cell [lindex $open 0]
    $cell setLocation [expr {$x + [[$twin getMaster] getWidth]}] $y
    $cell setPlacementStatus PLACED
    if {[$twin getGroup] ne "NULL" && [$cell getGroup] eq "NULL"} { [$twin getGroup] addInst $cell }
  }
  puts "spares: [dict size $pairs] kept pairs, open cells beside their twins"
}

global_connect

set spare_report [open $reports/spares.txt w]
puts $spare_report [format "%-16s %d" clusters $cluster]
puts $spare_report [format "%-16s %d" spare_cells $spare_count]
puts $spare_report [format "%-16s %d" spare_flops $spare_flops]
puts $spare_report [format "%-16s %.2f" spare_area_um2 $spare_area]
puts $spare_report [format "%-16s %d" kept_cells $kept_cells]
close $spare_report
puts "spares: $cluster clusters, $spare_count cells ($spare_flops flops), [format %.2f $spare_area] um2"
