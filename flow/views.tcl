# Hand-off views of sic

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set libraries [dict create slow LIB_SLOW typ LIB_TYP fast LIB_FAST]
set constraints [dict create func SDC_FUNC shift SDC_SHIFT]
if {![dict exists $libraries $corner] || ![dict exists $constraints $mode]} {
    error "no corner named $corner or no mode named $mode"
}
foreach lib $::env([dict get $libraries $corner]) {
    read_liberty $lib
}
read_db $::env(PNR_DIR)/final.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
file mkdir $views

# Name the source of every view
set commit [exec git describe --always --dirty]
set layout [lindex [exec sha256sum $::env(PNR_DIR)/final.odb] 0]
set origin "commit $commit, run $::env(VIEWS_RUN), layout final.odb sha256 [string range $layout 0 15]"
puts "views: $origin"

# Write a view as one comment line followed by the tool's text
proc write_view {source target comment} {
    set output [open $target.part w]
    fconfigure $output -translation binary
    puts $output $comment
    set input [open $source]
    fconfigure $input -translation binary
    fcopy $input $output
    close $input
    close $output
    file rename -force $target.part $target
    puts "views: [file tail $target]"
}

# Parasitics of this corner
# Read them ahead of the constraints, so that the registers at the mean clock
# arrival, to which the port delays refer, are chosen on extracted wires.
set extraction [dict get {
    slow "the kit's nominal extraction rules with capacitance scaled by 1.12"
    typ "the kit's nominal extraction rules"
    fast "the kit's nominal extraction rules with capacitance scaled by 0.88"
} $corner]
set estimate "Estimate: parasitics from $extraction, with the SRAMs extracted as their LEF abstracts"
set spef $::env(PNR_DIR)/final_$corner.spef
read_spef $spef

# Constraints of this mode
set ::clock_tree_built 1
set sdc $::env([dict get $constraints $mode])
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\]} $sdc_log]} {
    error "the constraints in $sdc name objects that do not exist"
}

# Constraints view
# Written in the slow session alone, so that the registers to which the port
# delays refer are chosen once for every view.
if {$corner eq "slow"} {
    set draft $views/draft_$mode.sdc
    write_sdc -no_timestamp $draft
    write_view $draft $views/sic_$mode.sdc "# sic constraints, mode $mode, $origin"
    file delete $draft
}
if {$mode ne "func"} {
    exit
}

# Parasitics view
write_view $spef $views/sic_$corner.spef "// sic parasitics, $corner corner, $origin. $estimate."

# Timing view
# The model keeps the driving cells of the constraints, the drivers that the
# chip must provide at each port.
set draft $views/draft_$corner.lib
write_timing_model -library_name sic_$corner -cell_name sic $draft
set sram_corner [dict get {slow "125 C" typ "25 C" fast "-55 C, the cells at -40 C"} $corner]
write_view $draft $views/sic_$corner.lib \
    "/* sic timing, $corner corner, mode func, $origin. $estimate. SRAM timing from the kit's Liberty at $sram_corner. */"
file delete $draft

# The netlist and abstract come from the slow session alone
if {$corner ne "slow"} {
    exit
}

# Netlists with and without supply pins
set draft $views/draft.v
write_verilog -remove_cells $::env(FILL_CELLS) $draft
write_view $draft $views/sic.v "// sic gate netlist without supply pins, $origin"
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $draft
write_view $draft $views/sic_pg.v "// sic gate netlist with supply pins, $origin"
file delete $draft

# Abstract
# The tool's abstract blocks every layer that holds a shape. On Metal4 and
# Metal5 the reserved tracks must stay open outside the SRAMs, so those two
# layers are blocked again here, between the reserved tracks and over each
# SRAM. Each gap is the reserved wire with the kit's minimum spacing on both
# sides.
source $::env(RULES_DIR)/reserved_tracks.tcl
set draft $views/draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set channel [open $draft]
set lines [split [read $channel] \n]
close $channel
file delete $draft

set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
}

# Obstructions between the reserved tracks
# The rects between two tracks are wide, and the kit's spacing table asks
# 0.24 um of a wire beside a wide shape. They are therefore declared at the
# minimum wire width, so that a chip wire on a reserved track keeps the 0.21 um
# that the block's own wires kept from the track when they were routed.
set gaps {}
set srams {}
dict for {layer rule} $reserved_tracks {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set gap [expr {[dict get $rule width] / 2.0 + [ord::dbu_to_microns [$tech_layer getSpacing]]}]
    set period [dict get $rule period]
    set vertical [expr {[dict get $rule axis] eq "x"}]
    set start [expr {$vertical ? $die_x0 : $die_y0}]
    set end [expr {$vertical ? $die_x1 : $die_y1}]
    set rects {}
    for {set track [expr {$start + [dict get $rule offset]}]} {$track < $end} {set track [expr {$track + $period}]} {
        set low [expr {$track + $gap}]
        set high [expr {min($end, $track + $period - $gap)}]
        if {$high <= $low} {
            continue
        }
        if {$vertical} {
            lappend rects [list $low $die_y0 $high $die_y1]
        } else {
            lappend rects [list $die_x0 $low $die_x1 $high]
        }
    }
    dict set gaps $layer [list [ord::dbu_to_microns [$tech_layer getWidth]] $rects]
    dict set srams $layer $sram_boxes
}

# Rewrite the obstructions of both layers
set output [list "# sic abstract, $origin. SRAMs blocked whole on Metal4 and Metal5 by their outlines."]
set in_obstruction 0
set skipping 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obstruction 1
        lappend output $line
        dict for {layer rule} $gaps {
            lassign $rule width rects
            lappend output [format "      LAYER %s DESIGNRULEWIDTH %.3f ;" $layer $width]
            foreach rect $rects {
                lappend output [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
            }
            lappend output "      LAYER $layer ;"
            foreach rect [dict get $srams $layer] {
                lappend output [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
            }
        }
        continue
    }
    if {$in_obstruction && [lindex $words 0] eq "END"} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
        set skipping [dict exists $gaps [lindex $words 1]]
    }
    if {!$skipping} {
        lappend output $line
    }
}
if {![dict exists $gaps Metal4] || ![dict exists $gaps Metal5] || [lsearch -glob $output "*OBS*"] < 0} {
    error "the abstract has no obstruction section for Metal4 and Metal5"
}
set channel [open $views/sic.lef w]
puts -nonewline $channel [join $output \n]
close $channel
puts "views: sic.lef with [llength [lindex [dict get $gaps Metal4] 1]] Metal4 and\
    [llength [lindex [dict get $gaps Metal5] 1]] Metal5 rects between the reserved tracks, [llength $sram_boxes] SRAMs"
