# ============================================================================
# port_clock.tcl : port registers' clock arrivals held near their mean
# ============================================================================
# The port budgets count from the mean clock arrival at the registers on
# port paths, and the sign-off bounds each such register's distance from
# that mean (5% of the period). The tree builder balances leaves, not port
# registers, so a port register that lands on a late or early leaf is moved
# to the nearest leaf of its clock whose registers are reached close to the
# mean. Only clock pins move; the repair that follows mends the data paths.

# Rising-edge arrival at a pin at the slow corner, midway between early and
# late
proc pin_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match DFF* $master] || [string match SDF* $master]}
}

# Flops on a path from an input port other than a clock, or to an output
# port, with the clock of each
proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # scan_en is held at 0 in functional timing, so its loads are no port
  # registers there; the flow leaves it free only for the shift paths' hold.
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ne "scan_en"} { lappend inputs $port }
  }
  set block [ord::get_db_block]
  set found {}
  set ::port_inputs $inputs
  hook port_registers
  foreach pin $::port_register_pins {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL" || ![is_flop $inst]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    dict set found [$inst getName] [$clk getNet]
  }
  return $found
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The leaf's family: its clock, or for a leaf below a clock gate the gate's
# net, which the gate's copies share. Registers move only within a family.
proc clock_of_net {net} {
  set clock ""
  regexp {^clknet_leaf_\d+_(\S+)$} [$net getName] -> clock
  return $clock
}

# Arrival at a pin of a leaf of FAMILY, by the clock that reaches it
proc family_arrival {pin family} {
  if {[llength [get_clocks -quiet $family]]} {
    return [pin_arrival $pin $family]
  }
  foreach clock [all_clocks] {
    set arrival [pin_arrival $pin [get_name $clock]]
    if {$arrival ne ""} { return $arrival }
  }
  return ""
}

# Moves each port register farther than AIM ps from the mean to a leaf
# within RADIUS um whose first flop is reached within WINDOW ps of the mean
# and that has taken fewer than CAPACITY moved registers: of those, the one
# whose arrival is closest to the register's own, so that its data paths
# lose the least. Returns the touched nets; writes one line a register to
# REPORT.
proc even_port_clocks {aim window radius capacity report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers [port_registers]
  set arrivals {}
  set total 0.0
  dict for {name net} $registers {
    set clock [clock_of_net $net]
    if {$clock eq ""} continue
    set arrival [family_arrival $name/CLK $clock]
    if {$arrival eq ""} continue
    dict set arrivals $name [list $arrival $clock]
    set total [expr {$total + $arrival}]
  }
  set count [dict size $arrivals]
  if {!$count} { error "port_clock: no port register with a clock arrival" }
  set mean [expr {$total / $count}]

  # Leaves with the arrival of their first flop and their driver's place
  set leaves {}
  foreach net [$block getNets] {
    set clock [clock_of_net $net]
    if {$clock eq ""} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [is_flop $inst]} {
        set arrival [family_arrival [$inst getName]/CLK $clock]
        if {$arrival ne ""} {
          lappend leaves [list $net $clock $arrival {*}[inst_centre $driver]]
        }
        break
      }
    }
  }

  set file [open $report w]
  puts $file [format "port registers %d, mean arrival %.1f ps, aim %.1f ps" $count $mean $aim]
  set touched {}
  set taken {}
  set worst 0.0
  dict for {name entry} $arrivals {
    lassign $entry arrival clock
    set distance [expr {abs($arrival - $mean)}]
    if {$distance <= $aim} {
      set worst [expr {max($worst, $distance)}]
      continue
    }
    set inst [$block findInst $name]
    lassign [inst_centre $inst] x y
    set best ""
    set best_length 1e30
    set best_shift 1e30
    foreach leaf $leaves {
      lassign $leaf net leaf_clock leaf_arrival lx ly
      if {$leaf_clock ne $clock || abs($leaf_arrival - $mean) > $window} continue
      if {[dict exists $taken $net] && [dict get $taken $net] >= $capacity} continue
      set length [expr {(abs($lx - $x) + abs($ly - $y)) / $dbu}]
      set shift [expr {abs($leaf_arrival - $arrival)}]
      if {$length <= $radius && $shift < $best_shift} {
        set best $leaf
        set best_length $length
        set best_shift $shift
      }
    }
    if {$best eq ""} {
      puts $file [format "%s %.1f ps from the mean: no leaf within %.0f um" $name $distance $radius]
      set worst [expr {max($worst, $distance)}]
      continue
    }
    set new_net [lindex $best 0]
    set iterm [$inst findITerm CLK]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $new_net
    lappend touched $old_net $new_net
    dict incr taken $new_net
    puts $file [format "%s %.1f ps from the mean: %s -> %s (first flop at %.1f ps, driver %.1f um away)" \
      $name $distance [$old_net getName] [$new_net getName] [lindex $best 2] $best_length]
  }
  puts $file [format "largest distance left unmoved %.1f ps" $worst]
  close $file
  return [lsort -unique $touched]
}
