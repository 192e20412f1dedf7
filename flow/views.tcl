# Hand-off views of sic

set corner $::env(VIEW_CORNER)
set libraries [dict create slow LIB_SLOW typ LIB_TYP fast LIB_FAST]
if {![dict exists $libraries $corner]} {
    error "no corner named $corner"
}
foreach lib $::env([dict get $libraries $corner]) {
    read_liberty $lib
}
read_db $::env(PNR_DIR)/final.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
file mkdir $views

# Constraints and parasitics of this corner
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\]} $sdc_log]} {
    error "the constraints in $::env(SDC_FUNC) name objects that do not exist"
}
read_spef $::env(PNR_DIR)/final_$corner.spef
file copy -force $::env(PNR_DIR)/final_$corner.spef $views/sic_$corner.spef

# Timing view
# The model keeps the driving cells of the constraints, the drivers that the
# chip must provide at each port.
write_timing_model -library_name sic_$corner -cell_name sic $views/sic_$corner.lib
puts "views: sic_$corner.lib"

# The netlist, constraints and abstract come from the slow session alone
if {$corner ne "slow"} {
    exit
}

# Netlist and constraints
write_verilog -remove_cells $::env(FILL_CELLS) $views/sic.v
write_sdc -no_timestamp $views/sic.sdc

# Abstract
# The tool's abstract blocks every layer that holds a shape. On Metal4 and
# Metal5 the reserved tracks must stay open outside the SRAMs, so those two
# layers are blocked again here, between the reserved tracks and over each
# SRAM. Each gap is the reserved wire with its spacing on both sides.
source $::env(RULES_DIR)/reserved_tracks.tcl
set draft $views/sic_draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set channel [open $draft]
set lines [split [read $channel] \n]
close $channel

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
set blocked {}
dict for {layer rule} $reserved_tracks {
    set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
    set gap [expr {[dict get $rule width] / 2.0 + [ord::dbu_to_microns $spacing]}]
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
    lappend rects {*}$sram_boxes
    dict set blocked $layer $rects
}

# Rewrite the obstructions of both layers
set output {}
set in_obstruction 0
set skipping 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obstruction 1
        lappend output $line
        dict for {layer rects} $blocked {
            lappend output "      LAYER $layer ;"
            foreach rect $rects {
                lappend output [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
            }
        }
        continue
    }
    if {$in_obstruction && [lindex $words 0] eq "END"} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
        set skipping [dict exists $blocked [lindex $words 1]]
    }
    if {!$skipping} {
        lappend output $line
    }
}
if {![dict exists $blocked Metal4] || [lsearch -glob $output "*OBS*"] < 0} {
    error "the abstract has no obstruction section"
}
set channel [open $views/sic.lef w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $draft
puts "views: sic.lef with [llength [dict get $blocked Metal4]] Metal4 and [llength [dict get $blocked Metal5]] Metal5 obstructions"
