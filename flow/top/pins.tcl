# ============================================================================
# pins.tcl : top level pins from the committed pin order
# ============================================================================

# ----------------------------------------------------------------------------
# Places along the edges, from the tiles and macros
# ----------------------------------------------------------------------------
proc inst_box {name} { return [[$::block findInst $name] getBBox] }

set band_low  [tcl::mathfunc::min {*}[lmap inst $rams { [$inst getBBox] yMin }]]
set band_high [tcl::mathfunc::max {*}[lmap inst $rams { [$inst getBBox] yMax }]]
set band_mid  [expr {($band_low + $band_high) / 2}]

set places [dict create \
  band_south  [list $band_low $band_mid] \
  band_north  [list $band_mid $band_high] \
  band        [list $band_low $band_high] \
  channel_1_2 [list [[inst_box u_tile_1] xMax] [[inst_box u_tile_2] xMin]] \
  channel_2_3 [list [[inst_box u_tile_2] xMax] [[inst_box u_tile_3] xMin]] \
  north_east  [list [[inst_box u_tile_3] xMax] $die_w]]

# Above each tile column, for the chains of its two tiles
for {set column 0} {$column < 4} {incr column} {
  set box [inst_box u_tile_$column]
  dict set places column_$column [list [$box xMin] [$box xMax]]
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
proc expand_bus {word} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} { return [list $word] }
  set bits {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} { lappend bits "$name\[$i\]" }
  return $bits
}

set groups {}
set listed [dict create]
set file [open $pin_order_file]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set names [concat {*}[lmap word [lrange $line 2 end] { expand_bus $word }]]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} { error "pin order names $name, which is no port" }
    if {[dict exists $listed $name]} { error "pin order lists $name twice" }
    dict set listed $name 1
  }
  lappend groups [list [lindex $line 0] [lindex $line 1] $names]
}
close $file

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} { error "port [$bterm getName] is missing from the pin order" }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
foreach group $groups {
  lassign $group edge place names
  lassign [dict get $places $place] begin end
  set_io_pin_constraint -pin_names $names -region "$edge:[to_um $begin]-[to_um $end]"
  set_io_pin_constraint -pin_names $names -group -order
}

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
  -exclude "bottom:[to_um [lindex $keepout 0]]-[to_um $die_w]" \
  -exclude "right:0-[to_um [lindex $keepout 3]]"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set misplaced 0
foreach group $groups {
  lassign $group edge place names
  lassign [dict get $places $place] begin end
  set last -1
  foreach name $names {
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      left   { set on [expr {[$box xMin] == 0}]; set along $y }
      right  { set on [expr {[$box xMax] == $die_w}]; set along $y }
      top    { set on [expr {[$box yMax] == $die_h}]; set along $x }
      bottom { set on [expr {[$box yMin] == 0}]; set along $x }
    }
    if {!$on || $along < $begin || $along > $end || $along <= $last} {
      puts "ERROR: pin $name at [to_um $x] [to_um $y] breaks the order or leaves $edge $place"
      incr misplaced
    }
    set last $along
  }
}
if {$misplaced} { error "$misplaced pins off their place in the pin order" }
puts "pins in order: [dict size $listed] ports in [llength $groups] groups"
