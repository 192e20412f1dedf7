# Layout picture of the spare clusters

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Middle of each cluster's cells
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $kind]
}
if {[dict size $clusters] == 0} {
    error "no spare cell in $::env(PICTURE_DB)"
}
puts "picture: [dict size $clusters] clusters"

# Label each cluster beside its cells
# The label names the cluster at the middle of its gates, and a dot marks
# the spare flip-flop where it lies apart.
dict for {cluster cells} $clusters {
    set x 0
    set y 0
    set count 0
    foreach cell $cells {
        lassign $cell cell_x cell_y kind
        if {$kind eq "flop"} {
            add_label -position [list [expr {double($cell_x) / $units}] [expr {double($cell_y) / $units}]] \
                -anchor center -color yellow -size 14 "\u25cf"
            continue
        }
        incr x $cell_x
        incr y $cell_y
        incr count
    }
    set x [expr {double($x) / $count / $units}]
    set y [expr {double($y) / $count / $units}]
    add_label -position [list $x $y] -anchor center -color red -size 18 "\u25a0"
    add_label -position [list [expr {$x + 12}] $y] -anchor "left center" -color white -size 14 $cluster
}

# Highlight the spares over the placement, without wires or fill
select -type Inst -name "spare_*" -highlight 1
gui::clear_selections
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
file delete $::env(PICTURE_PNG)
save_image -area $area -width 900 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "no picture written to $::env(PICTURE_PNG)"
}
puts "picture: wrote $::env(PICTURE_PNG)"
exit
