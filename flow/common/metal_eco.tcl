# ============================================================================
# metal_eco.tcl : metal-only change of a routed level
# ============================================================================
# The released database takes the edits of a patch file, the touched nets
# lose their wires and are routed again, and every cell and fill stays as
# it was. Patch lines, one edit each, '#' starts a comment:
#   create_net NET
#   disconnect INST PIN
#   connect INST PIN NET
#   connect INST PIN pin INST2 PIN2      (the net now on INST2/PIN2)
#   redrive INST PIN by INST2 PIN2       (the net on INST/PIN is driven by
#                                         INST2/PIN2 instead, INST/PIN left
#                                         open: a revision bit's tie swap)
#   spare NAME KIND near INST            (NAME stands for the nearest unused
#                                         spare of KIND in later lines)

source $::env(FLOW_COMMON)/setup.tcl

set started [clock seconds]
set eco_report $reports/eco.txt
file delete -force $eco_report

read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc eco_note {args} {
    set file [open $::eco_report a]
    puts $file [join $args]
    close $file
    puts "eco: [join $args]"
}

# ----------------------------------------------------------------------------
# Cells before the change
# ----------------------------------------------------------------------------
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}
set places_before [cell_places]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
proc find_inst {name} {
    if {[dict exists $::aliases $name]} { set name [dict get $::aliases $name] }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "patch line $::line_number: no instance $name" }
    return $inst
}

proc find_iterm {inst_name pin} {
    set inst [find_inst $inst_name]
    unlock $inst
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch line $::line_number: [$inst getName] has no pin $pin" }
    return $iterm
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "patch line $::line_number: no net $name" }
    return $net
}

proc touch {net} {
    if {$net eq "NULL"} return
    dict set ::touched [$net getName] 1
    unlock $net
}

# Spares and their tie nets are dont_touch. The mark is lifted for the
# edit and set again before the database is written, so that later repairs
# keep them.
proc unlock {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::locked $object
    }
}

proc used {inst} {
    dict set ::cells_used [$inst getName] [[$inst getMaster] getName]
}

# A spare is unused while every input sits on its cluster's tie net and
# its output is open.
proc spare_unused {inst} {
    if {[dict exists $::spares_taken [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
        } elseif {$net ne "NULL"} {
            set tied 0
            foreach other [$net getITerms] {
                if {[string match TIELO* [[[$other getInst] getMaster] getName]]} { set tied 1 }
            }
            if {!$tied} { return 0 }
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc nearest_spare {kind anchor} {
    lassign [centre [find_inst $anchor]] ax ay
    set best NULL
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        if {![string match spare_*_c*_$kind [$inst getName]]} continue
        if {![spare_unused $inst]} continue
        lassign [centre $inst] x y
        set distance [expr {hypot($x - $ax, $y - $ay)}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq "NULL"} { error "patch line $::line_number: no unused spare of kind $kind" }
    list $best [um $best_distance]
}

set aliases      {}
set locked       {}
set touched      {}
set cells_used   {}
set spares_taken {}
set created      {}

global_route -start_incremental

set patch [open $::env(ECO_PATCH)]
set line_number 0
foreach line [split [read $patch] \n] {
    incr line_number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        create_net {
            if {[llength $words] != 2} { error "patch line $line_number: create_net NET" }
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} { error "patch line $line_number: net $name exists" }
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            lappend created $name
            touch $net
        }
        disconnect {
            if {[llength $words] != 3} { error "patch line $line_number: disconnect INST PIN" }
            set iterm [find_iterm {*}[lrange $words 1 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "patch line $line_number: [lrange $words 1 2] is not connected" }
            touch $net
            used [$iterm getInst]
            $iterm disconnect
        }
        connect {
            if {[llength $words] == 4} {
                set net [find_net [lindex $words 3]]
            } elseif {[llength $words] == 6 && [lindex $words 3] eq "pin"} {
                set net [[find_iterm {*}[lrange $words 4 5]] getNet]
                if {$net eq "NULL"} { error "patch line $line_number: [lrange $words 4 5] is not connected" }
            } else {
                error "patch line $line_number: connect INST PIN NET, or connect INST PIN pin INST2 PIN2"
            }
            set iterm [find_iterm {*}[lrange $words 1 2]]
            set old [$iterm getNet]
            # An open output may sit on a net of its own, which is dropped.
            if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
                touch $old
                $iterm disconnect
            } elseif {$old ne "NULL"} {
                error "patch line $line_number: [lrange $words 1 2] is on [$old getName]; disconnect it first"
            }
            $iterm connect $net
            touch $net
            used [$iterm getInst]
        }
        redrive {
            if {[llength $words] != 6 || [lindex $words 3] ne "by"} {
                error "patch line $line_number: redrive INST PIN by INST2 PIN2"
            }
            set old_driver [find_iterm {*}[lrange $words 1 2]]
            set net [$old_driver getNet]
            if {$net eq "NULL"} { error "patch line $line_number: [lrange $words 1 2] is not connected" }
            set new_driver [find_iterm {*}[lrange $words 4 5]]
            set open [$new_driver getNet]
            if {$open ne "NULL"} {
                if {[llength [$open getITerms]] != 1 || [llength [$open getBTerms]]} {
                    error "patch line $line_number: [lrange $words 4 5] drives [$open getName]"
                }
                touch $open
                $new_driver disconnect
            }
            touch $net
            $old_driver disconnect
            $new_driver connect $net
            used [$old_driver getInst]
            used [$new_driver getInst]
        }
        spare {
            if {[llength $words] != 5 || [lindex $words 3] ne "near"} {
                error "patch line $line_number: spare NAME KIND near INST"
            }
            lassign $words - name kind - anchor
            if {[dict exists $aliases $name]} { error "patch line $line_number: $name is taken" }
            lassign [nearest_spare $kind $anchor] inst distance
            dict set aliases $name [$inst getName]
            dict set spares_taken [$inst getName] 1
            eco_note spare $name [$inst getName] [format "%.1f um from %s" $distance $anchor]
        }
        default {
            error "patch line $line_number: unknown edit [lindex $words 0]"
        }
    }
}
close $patch
if {![dict size $touched]} { error "the patch changes no net" }

# ----------------------------------------------------------------------------
# Nets after the edits
# ----------------------------------------------------------------------------
# Each touched net keeps one driver; a net left with no pin at all is
# removed.
set faults {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers + $loads == 0} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set locked [lsearch -all -inline -not -exact $locked $net]
        odb::dbNet_destroy $net
        dict unset touched $name
        eco_note removed net $name
        continue
    }
    if {$drivers != 1} { lappend faults "net $name has $drivers drivers" }
    if {!$loads} { eco_note net $name drives nothing }
}
foreach fault $faults { puts "FAULT: $fault" }
if {[llength $faults]} { error "[llength $faults] nets are badly driven after the patch" }

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
if {[info exists route_bottom_layer]} {
    lappend route_args -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
}
if {[info exists route_iterations]} {
    lappend route_args -droute_end_iter $route_iterations
}
set route_started [clock seconds]
if {[catch {detailed_route {*}$route_args} message]} {
    eco_note router stopped: $message
    error "detailed route stopped: $message"
}
eco_note router_seconds [expr {[clock seconds] - $route_started}]

hook routed_checks
if {$router_markers} {
    eco_note router_markers_before_finish $router_markers
    hook route_finish
    hook routed_checks
}
eco_note router_markers $router_markers
eco_note wiring_faults  $wiring_faults

# ----------------------------------------------------------------------------
# Cells after the change
# ----------------------------------------------------------------------------
# A metal-only change adds, removes, moves and resizes nothing, fill
# included.
set places_after [cell_places]
set changed {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $places_after $name] ne $place} {
        lappend changed "$name [dict get $places_after $name] was $place"
    }
}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} { lappend changed "$name added" }
}
foreach line $changed { puts "FAULT: cell $line" }
if {[llength $changed]} { error "[llength $changed] cells changed in a metal-only change" }

dict for {name master} $cells_used { eco_note cell_used $name $master }
foreach name [lsort [dict keys $touched]] { eco_note net_rerouted $name }
eco_note nets_rerouted [dict size $touched]
eco_note cells_used [dict size $cells_used]

foreach object $locked {
    $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v
if {$::env(DESIGN) eq "wgu"} {
    write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN).lef
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}

report_checks -path_delay max -group_path_count 20 -corner slow -fields {slew cap fanout} -digits 1 \
    > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $reports/eco_hold_paths.txt
foreach corner {slow fast} {
    eco_note [format "after  %-4s setup %8.1f ps  hold %8.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
eco_note run_seconds [expr {[clock seconds] - $started}]
if {$router_markers || $wiring_faults} {
    error "$router_markers router markers and $wiring_faults wiring faults remain"
}
