# Detailed route runs and their violation counts

proc count_violations {file} {
    if {![file exists $file]} {
        error "the router wrote no violation report"
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Nets named in a violation report, as net:NAME
proc violation_nets {name} {
    set stream [open $::env(PNR_DIR)/$name]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    return $names
}

proc route {pass name args} {
    set started [clock seconds]
    set violations $::env(PNR_DIR)/$name
    file delete $violations
    detailed_route -output_drc $violations -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 {*}$args
    set count [count_violations $violations]
    puts "Detailed route, $pass: $count violations after [expr {[clock seconds] - $started}] s"
    return $count
}
