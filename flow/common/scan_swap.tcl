# ============================================================================
# scan_swap.tcl : plain flops become scan flops
# ============================================================================
# Each DFFHQNx<n> is replaced by SDFHx<n> of the same threshold under the
# same name. Both have QN only, so the chains that follow invert at every
# stage. The scan input stays open until the chains are stitched.

set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]
set swapped  0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[regexp {^ICGx} $name]} continue
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {$excluded} continue
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> size flavour]} {
        error "[$inst getName]: $name has no scan twin"
    }

    set twin [$db findMaster SDFHx${size}_$flavour]
    if {$twin eq "NULL"} { error "no master SDFHx${size}_$flavour" }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_net
    incr swapped
}
puts "scan flops: $swapped"
