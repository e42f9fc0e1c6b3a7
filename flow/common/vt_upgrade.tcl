# ============================================================================
# vt_upgrade.tcl : super-low threshold cells on the late paths
# ============================================================================
# upgrade_late_cells MARGIN LIMIT swaps every logic cell on the worst path to
# each of up to LIMIT setup endpoints under MARGIN ps of slack at the slow
# corner for its SLVT twin, where it is regular or low threshold. In the kit
# the three flavours of a cell share footprint, pins and layout, so the swap
# moves nothing and needs no new wire. Registers, clock gates, tie cells and
# cells kept from change (the spare cells) stay as they are. The repair that
# follows sizes and buffers from there. Returns the number of cells swapped.

proc upgrade_late_cells {margin limit} {
    set swapped 0
    set seen [dict create]
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count $limit \
                  -endpoint_path_count 1 -slack_max $margin]
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [get_property $cell ref_name] -> base]} continue
            if {[regexp {^(DFF|SDF|ICG|TIE|DHL|DLL)} $base]} continue
            if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
            set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
            if {[llength $twin] == 0} continue
            replace_cell $cell [lindex $twin 0]
            incr swapped
        }
    }
    puts [format "vt upgrade: %d cells on the worst paths to %d endpoints under %.1f ps made SLVT" \
        $swapped [llength $ends] $margin]
    return $swapped
}
