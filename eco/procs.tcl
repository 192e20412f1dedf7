# Procedures of the functional ECO

set eco_dir [file dirname [file normalize [info script]]]

# Read the procedures from the functional ECO script
# That script is frozen with release 1.3, so later ECO scripts take its
# procedures from it rather than a copy. Only top-level proc commands are
# evaluated; the rest of the script is skipped. A name asked for that the
# script does not define stops the caller.
proc load_eco_procs {names} {
    set path [file join $::eco_dir functional.tcl]
    set stream [open $path]
    set text [read $stream]
    close $stream
    set command ""
    set found {}
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^proc\s+(\S+)} $command -> name] && $name in $names} {
            uplevel #0 $command
            lappend found $name
        }
        set command ""
    }
    foreach name $names {
        if {$name ni $found} {
            error "$path defines no procedure $name"
        }
    }
}
