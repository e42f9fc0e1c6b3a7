# ============================================================================
# floorplan.tcl : top level die, tiles, buffer macros and keep-out
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
if {[get_lib_cells -quiet */wgu_tile] eq ""} { error "no timing view of wgu_tile" }

proc to_dbu {um} { return [expr {round($um * $::dbu)}] }
proc to_um  {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc up     {value grid} { return [expr {(($value + $grid - 1) / $grid) * $grid}] }
proc down   {value grid} { return [expr {($value / $grid) * $grid}] }

# ----------------------------------------------------------------------------
# Netlist figures
# ----------------------------------------------------------------------------
# The top's own standard cells, without the tiles and macros.
set cells 0
set flops 0
set gates 0
set slvt  0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match ICG* [$master getName]]} {
    incr gates
  } elseif {[$master isSequential]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set stats [open $reports/synth_stats.txt w]
puts $stats [format "%-16s %d"   cells       $cells]
puts $stats [format "%-16s %d"   flops       $flops]
puts $stats [format "%-16s %d"   clock_gates $gates]
puts $stats [format "%-16s %.1f" area_um2    $cell_area]
puts $stats [format "%-16s %.1f" slvt_pct    [expr {100.0 * $slvt / max($cells, 1)}]]
close $stats

# ----------------------------------------------------------------------------
# Objects by query
# ----------------------------------------------------------------------------
set tiles {}
for {set i 0} {$i < 8} {incr i} {
  set inst [$block findInst u_tile_$i]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "wgu_tile"} {
    error "u_tile_$i is not an instance of wgu_tile"
  }
  lappend tiles $inst
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_w [$tile_master getWidth]
set tile_h [$tile_master getHeight]

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend rams $inst }
}
if {[llength $rams] != 8} { error "expected 8 buffer macros, found [llength $rams]" }
set ram_master [[lindex $rams 0] getMaster]
set ram_w [$ram_master getWidth]
set ram_h [$ram_master getHeight]

set ram_of [dict create]
dict for {role pattern} $macro_names {
  set found [lsearch -all -inline -glob [lmap inst $rams { $inst getName }] $pattern]
  if {[llength $found] != 1} { error "buffer macro $role: '$pattern' matches {$found}" }
  dict set ram_of $role [$block findInst [lindex $found 0]]
}

# ----------------------------------------------------------------------------
# Die from the tile outline
# ----------------------------------------------------------------------------
set grid_x [to_dbu $tile_x_grid]
set site_w [to_dbu $site_width]
set row_h  [to_dbu $row_height]
if {$tile_w % $site_w || $tile_h % $row_h} {
  error "wgu_tile is [to_um $tile_w] x [to_um $tile_h], not whole sites and rows"
}

# Tile origins step by the track pitch common to M3, M5 and M7.
set tile_x0   [up [to_dbu $edge_margin] $grid_x]
set tile_step [up [expr {$tile_w + [to_dbu $tile_channel]}] $grid_x]
if {$tile_step - $tile_w > [to_dbu $channel_limit]} {
  error "channel between tiles is [to_um [expr {$tile_step - $tile_w}]] um"
}
set tile_east [expr {$tile_x0 + 3 * $tile_step + $tile_w}]

# Rows, and a y grid on which rows and M4 tracks (0.048) coincide.
set core_y0   [expr {2 * $row_h}]
set core_x0   [expr {10 * $site_w}]
set y_grid    [expr {8 * $row_h}]
set south_y   [expr {$core_y0 + [up [expr {[to_dbu $edge_margin] - $core_y0}] $row_h]}]
set band_y    [down [expr {$south_y + $tile_h + [to_dbu $tile_to_macro]}] $y_grid]
set north_y   [expr {$core_y0 + [down [expr {$band_y + $ram_h + [to_dbu $tile_to_macro] - $core_y0}] $row_h]}]
set die_h     [expr {$north_y + $tile_h + $south_y}]

foreach gap [list [expr {$band_y - $south_y - $tile_h}] [expr {$north_y - $band_y - $ram_h}]] {
  if {$gap > [to_dbu $channel_limit]} { error "channel between tiles and band is [to_um $gap] um" }
}

# The band holds four macro pairs, the pipelines between them and the
# collector strip, so it may set the width instead of the tile rows.
set pair_w     [expr {2 * $ram_w + [to_dbu $pair_channel]}]
set pipe_min   [to_dbu $pipeline_width]
set pair_step  [expr {$pair_w + [to_dbu $pair_gap]}]
set band_need  [expr {[to_dbu $band_west] + 2 * $pair_step + 2 * $pair_w + $pipe_min + [to_dbu $east_strip] + [to_dbu 2]}]
set tile_need  [expr {$tile_east + [to_dbu 2] + [to_dbu $east_strip]}]
set die_w      [up [expr {max($band_need, $tile_need)}] $grid_x]
set core_x1    [expr {$core_x0 + [down [expr {$die_w - 2 * $core_x0}] $site_w]}]

# Where the band sets the width, the tile rows are centred between the west
# edge and the collector strip, so that the columns lie evenly about the
# pipelines.
set tile_x0    [expr {$tile_x0 + [down [expr {($die_w - $tile_need) / 2}] $grid_x]}]
set core_y1    [expr {$die_h - $core_y0}]

initialize_floorplan -site $core_site \
  -die_area  [list 0 0 [to_um $die_w] [to_um $die_h]] \
  -core_area [list [to_um $core_x0] [to_um $core_y0] [to_um $core_x1] [to_um $core_y1]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "die %s x %s um, tile %s x %s um, tile step %s um" \
  [to_um $die_w] [to_um $die_h] [to_um $tile_w] [to_um $tile_h] [to_um $tile_step]]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# North row R0 and south row MX, so that every tile's pin edge faces the band.
for {set i 0} {$i < 4} {incr i} {
  set x [expr {$tile_x0 + $i * $tile_step}]
  place_macro -macro_name u_tile_$i       -location [list [to_um $x] [to_um $north_y]] -orientation R0 -exact
  place_macro -macro_name u_tile_[expr {$i + 4}] -location [list [to_um $x] [to_um $south_y]] -orientation MX -exact
}

# ----------------------------------------------------------------------------
# Buffer macros
# ----------------------------------------------------------------------------
# Each pair faces its own channel: the low half mirrored (pins east), the
# high half upright (pins west). Activation pairs sit west of the pipelines,
# gradient pairs east of them.
# A macro's pin column is moved onto the nearest M5 track away from the
# macro it backs onto: low halves move east, high halves west.
proc m5_track_shift {inst direction} {
  set box  [[$inst findITerm clk] getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set grid [$::block findTrackGrid [$::tech findLayer M5]]
  set best {}
  foreach track [$grid getGridX] {
    set shift [expr {$track - $x}]
    if {$shift * $direction < 0} continue
    if {$best eq "" || abs($shift) < abs($best)} { set best $shift }
  }
  return $best
}

set act_x  [up [to_dbu $band_west] $grid_x]
set grad_x [expr {$die_w - [to_dbu $east_strip] - [to_dbu 2] - $pair_step - $pair_w}]
foreach operand {act grad} start [list $act_x $grad_x] {
  for {set pair 0} {$pair < 2} {incr pair} {
    set x [expr {$start + $pair * $pair_step}]
    foreach half {low high} orient {MY R0} direction {1 -1} dx [list 0 [expr {$ram_w + [to_dbu $pair_channel]}]] {
      set inst [dict get $ram_of ${operand}_${pair}_${half}]
      $inst setOrient $orient
      $inst setLocation [expr {$x + $dx}] $band_y
      set shift [m5_track_shift $inst $direction]
      $inst setLocation [expr {$x + $dx + $shift}] $band_y
      $inst setPlacementStatus FIRM
      puts [format "%-12s %-40s %2s at %8s %8s" ${operand}_${pair}_${half} [$inst getName] $orient \
        [to_um [expr {$x + $dx + $shift}]] [to_um $band_y]]
    }
  }
}

# ----------------------------------------------------------------------------
# Tile pins on the top's tracks
# ----------------------------------------------------------------------------
set off_track 0
foreach inst $tiles {
  set box [$inst getBBox]
  if {[$box xMin] % $grid_x || ([$box yMin] - $core_y0) % $row_h} {
    puts "ERROR: [$inst getName] at [to_um [$box xMin]] [to_um [$box yMin]] is off the 0.576 um grid or the rows"
    incr off_track
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid  [$block findTrackGrid $layer]
    set box   [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      puts "ERROR: [$inst getName]/[$mterm getName] on [$layer getName] at [to_um $centre] is off the top's tracks"
      incr off_track
    }
  }
}
if {$off_track} { error "$off_track tile origins or pins off the top's grid" }
puts "tile origins and pins on the top's tracks: checked [llength $tiles] tiles"

# ----------------------------------------------------------------------------
# Keep-out at the south-east corner
# ----------------------------------------------------------------------------
# No cell, macro, pin, wire or via on any layer: a hard placement blockage
# and a routing blockage on every metal and cut layer.
set keepout [list [expr {$die_w - [to_dbu $keepout_size]}] 0 $die_w [to_dbu $keepout_size]]
create_blockage -region [lmap value $keepout { to_um $value }]
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer {*}$keepout
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $keepout 3] || [$box xMax] <= [lindex $keepout 0]} continue
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  set sites  [expr {([lindex $keepout 0] - [lindex $origin 0]) / $site_w}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_w
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $pdn_script

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source $flow_top/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/scan_swap.tcl
global_connect

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Inclusive regions hold the named registers, and the gates that read
# only those registers (a skid buffer's read multiplexer, say), so that such
# logic is not spread out of the region and its inputs across the die.
# Members are taken after the scan swap, which makes every flop anew.
set band_top  [expr {$band_y + $ram_h}]
set west_end  [expr {[[[dict get $ram_of act_0_low] getBBox] xMin] - [to_dbu $macro_halo_x]}]
set east_x    [expr {$die_w - [to_dbu $east_strip]}]
# The stream and collector regions stand beside the band, at its height.
# Run 125 let them reach into the channels above and below the band, which
# packed logic into the mouth of the north channel next to tile 0, where
# the write buses turn east: detailed routing left 91 markers there, and
# in the next run global routing overflowed at the same place. Buffers
# that serve a region join its group instead (regions.tcl).
set region_boxes [dict create \
  streams   [list [list $core_x0 $band_y $west_end $band_top]] \
  collector [list [list $east_x  $band_y $core_x1  $band_top]] \
  config    [list [list $east_x  $north_y $core_x1 $core_y1]]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Whether a net comes from one of the input ports given to a region
proc from_region_port {net patterns} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { return 1 }
    }
  }
  return 0
}

dict for {name patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box [dict get $region_boxes $name] { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region $name]
  set registers 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr registers
        break
      }
    }
  }
  if {!$registers} { error "region $name: {$patterns} matches no instance" }

  set ports {}
  if {[dict exists $region_ports $name]} { set ports [dict get $region_ports $name] }
  set gates 0
  for {set depth 0} {$depth < $region_logic_depth} {incr depth} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isSequential] || [$master getType] ne "CORE"} continue
      set inputs 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        incr inputs
        if {[from_region_port [$iterm getNet] $ports]} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [$driver getGroup] ne $group} { set inside 0; break }
      }
      if {$inputs && $inside} {
        $group addInst $inst
        incr gates
      }
    }
  }
  puts [format "region %-10s %5d registers and %5d gates in %s" $name $registers $gates \
    [lmap box [dict get $region_boxes $name] { lmap value $box { to_um $value } }]]
}

report_design_area
write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
