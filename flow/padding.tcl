# Placement padding of sic

# Pad the listed cells for the legalizer
# The padding lives in the session, not in the database, so every stage that
# places or legalizes cells sets it again first.
proc pad_cells {} {
    source $::env(RULES_DIR)/padding.tcl
    set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites
}

# Stop on a listed cell without a free site on each side
# Fill cells may fill that site. Every other cell counts as a neighbour.
proc check_padding {stage} {
    set block [ord::get_db_block]
    source $::env(RULES_DIR)/padding.tcl
    set site_width 0
    foreach row [$block getRows] {
        set site_width [expr {[[$row getSite] getWidth] * $padding_sites}]
        break
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill_* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$master getName] [$inst getName]]
    }
    set padded 0
    set unpadded 0
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $cells $index] x1 x2 master name
            if {$master ni $padded_cells} {
                continue
            }
            incr padded
            set left [expr {$index > 0 ? $x1 - [lindex $cells $index-1 1] : $site_width}]
            set right [expr {$index < $count - 1 ? [lindex $cells $index+1 0] - $x2 : $site_width}]
            if {$left < $site_width || $right < $site_width} {
                if {$unpadded < 10} {
                    puts "padding: $name ($master) lacks a free site beside it"
                }
                incr unpadded
            }
        }
    }
    puts "padding: $stage, $padded listed cells, $unpadded unpadded"
    if {$unpadded} {
        error "$unpadded listed cells without a free site on each side after $stage"
    }
}
