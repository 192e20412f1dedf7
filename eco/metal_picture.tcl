# Layout pictures of the metal fix

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {dbu} {
    return [expr {double($dbu) / $::units}]
}

# Read the changed nets
set stream [open $::env(PICTURE_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "picture: no routed net $name in $::env(PICTURE_DB)"
        exit 1
    }
    lappend nets $net
}
puts "picture: [llength $nets] changed nets"

# Box round the cells of the changed nets
set cells [dict create]
foreach net $nets {
    foreach iterm [$net getITerms] {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
}
set boxes [lmap inst [dict values $cells] {$inst getBBox}]
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin [expr {15 * $units}]
set zoom [list [microns [expr {$x0 - $margin}]] [microns [expr {$y0 - $margin}]] \
    [microns [expr {$x1 + 3 * $margin}]] [microns [expr {$y1 + $margin}]]]
puts [format "picture: fix area %.0f x %.0f um" [expr {[lindex $zoom 2] - [lindex $zoom 0]}] \
    [expr {[lindex $zoom 3] - [lindex $zoom 1]}]]

# Label the SRAMs
set labels {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    set name [string map {u_datapath. {} .u_macro {} u_stats. {}} [$inst getName]]
    lappend labels [add_label -position [list [microns [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]] \
        [microns [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]]] -anchor center -color white -size 13 $name]
    incr macros
}
puts "picture: $macros SRAMs labelled"

# Mark the fix on the whole block
set middle_x [expr {([lindex $zoom 0] + [lindex $zoom 2]) / 2}]
set middle_y [expr {([lindex $zoom 1] + [lindex $zoom 3]) / 2}]
lappend labels [add_label -position [list $middle_x $middle_y] -anchor center -color red -size 40 "\u25cb"]
lappend labels [add_label -position [list [expr {$middle_x + 70}] $middle_y] -anchor "left center" -color red -size 16 \
    "release 1.5 fix"]

# Highlight the changed nets and their cells
foreach net $nets {
    select -type Net -name [$net getName] -highlight 2
}
dict for {name inst} $cells {
    select -type Inst -name $name -highlight 4
}
gui::clear_selections

# Draw the block, then the fix area
# The viewer's own instance names would overlap the SRAM labels.
gui::set_display_controls "Misc/Instances/Names" visible false
set die [$block getDieArea]
set area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
file delete $::env(PICTURE_PNG) $::env(PICTURE_ZOOM_PNG)
save_image -area $area -width 900 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
foreach label $labels {
    gui::delete_label $label
}
foreach {name inst} $cells {
    lassign [$inst getLocation] x y
    add_label -position [list [microns $x] [microns [expr {$y - 1 * $units}]]] -anchor "top left" -color yellow -size 12 $name
}
save_image -area $zoom -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_ZOOM_PNG)
foreach png [list $::env(PICTURE_PNG) $::env(PICTURE_ZOOM_PNG)] {
    if {![file exists $png]} {
        error "no picture written to $png"
    }
    puts "picture: wrote $png"
}
exit
