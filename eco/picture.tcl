# Layout crop of the ECO's cells

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# Find the cells that the base lacks
set names {}
foreach pattern $::env(PICTURE_CELLS) {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
}
if {[llength $names] == 0} {
    error "no cell matches $::env(PICTURE_CELLS)"
}

# Frame them with a margin
set units [$block getDbUnitsPerMicron]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($units))}]
    set y0 [expr {min($y0, [$box yMin] / double($units))}]
    set x1 [expr {max($x1, [$box xMax] / double($units))}]
    set y1 [expr {max($y1, [$box yMax] / double($units))}]
}
set margin 20
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "picture: [llength $names] cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Highlight them over the cells, without wires
foreach pattern $::env(PICTURE_CELLS) {
    select -type Inst -name $pattern -highlight 1
}
gui::clear_selections
save_image -area $area -width 700 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
exit
