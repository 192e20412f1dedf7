# Shared tie cells

# Regroup the loads of every tie cell of a master by location
# The stock repair_tie_fanout parses -max_fanout and never uses it, so it
# gives each load its own tie cell. Here a group takes up to max_loads loads
# within distance (um, either axis) of its first load, in order of x, and its
# tie cell is placed at the centre of the group.
proc share_ties {master_name port_name max_loads distance} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set reach [$block micronsToDbu $distance]

    # Free the loads of the synthesized tie cells
    set loads {}
    set kept 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set net [[$inst findITerm $port_name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            $iterm disconnect
            lappend loads [list $iterm $x $y]
        }

        # Keep the tie cell of a constant output port for the port alone
        if {[llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        } else {
            incr kept
        }
    }

    # Bin the loads by the distance, for the neighbour search
    set loads [lsort -integer -index 1 $loads]
    set index 0
    foreach load $loads {
        lassign $load iterm x y
        lappend bins([expr {$x / $reach}],[expr {$y / $reach}]) $index
        set taken($index) 0
        incr index
    }

    # Form each group around the first free load
    set ties 0
    for {set seed 0} {$seed < [llength $loads]} {incr seed} {
        if {$taken($seed)} {
            continue
        }
        lassign [lindex $loads $seed] iterm x0 y0
        set column [expr {$x0 / $reach}]
        set row [expr {$y0 / $reach}]
        set near {}
        for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
            for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
                if {![info exists bins($i,$j)]} {
                    continue
                }
                foreach other $bins($i,$j) {
                    lassign [lindex $loads $other] iterm x y
                    set dx [expr {abs($x - $x0)}]
                    set dy [expr {abs($y - $y0)}]
                    if {!$taken($other) && $dx <= $reach && $dy <= $reach} {
                        lappend near [list $other [expr {$dx + $dy}]]
                    }
                }
            }
        }
        set group [lrange [lsort -integer -index 1 $near] 0 [expr {$max_loads - 1}]]

        # Place one tie cell at the centre of the group
        # Name the net apart from the cell, since Yosys cannot size an
        # identifier that names both in a concatenation of the netlist
        set name "tie_${master_name}_$ties"
        set net [odb::dbNet_create $block ${name}_out]
        set tie [odb::dbInst_create $block $master $name]
        [$tie findITerm $port_name] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $group {
            set other [lindex $member 0]
            set taken($other) 1
            lassign [lindex $loads $other] iterm x y
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        set x [expr {$sum_x / $count - [$master getWidth] / 2}]
        set y [expr {$sum_y / $count - [$master getHeight] / 2}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr ties
    }
    puts [format "ties: %s, %d loads on %d cells, at most %d loads within %.1f um; %d cells kept for ports" \
        $master_name [llength $loads] $ties $max_loads $distance $kept]
}
