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

proc route {pass name args} {
    set started [clock seconds]
    set violations $::env(PNR_DIR)/$name
    file delete $violations
    detailed_route -output_drc $violations -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 {*}$args
    set count [count_violations $violations]
    puts "Detailed route, $pass: $count violations after [expr {[clock seconds] - $started}] s"
    return $count
}
