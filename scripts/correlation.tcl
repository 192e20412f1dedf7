# Slack correlation between parasitic sources

set db_file $::env(CORRELATION_DB)
set check $::env(CORRELATION_CHECK)
set count $::env(CORRELATION_COUNT)
set out $::env(CORRELATION_OUT)
set side [dict create setup max hold min]
if {![dict exists $side $check]} {
    error "CORRELATION_CHECK must be setup or hold, not $check"
}
set path_delay [dict get $side $check]

# Read both sides' libraries
# Each side is a scene of its own, so the two sides may read different
# Liberty and parasitics on the same database.
set sources [dict create a $::env(CORRELATION_A) b $::env(CORRELATION_B)]
set libraries [dict create a $::env(CORRELATION_A_LIBS) b $::env(CORRELATION_B_LIBS)]
define_corners a b
foreach scene {a b} {
    foreach lib [dict get $libraries $scene] {
        if {![file readable $lib]} {
            error "cannot read Liberty $lib"
        }
        read_liberty -corner $scene $lib
    }
}
read_db $db_file
set_thread_count $::env(THREADS)
puts "Database $db_file, $check check"

# Read the constraints as the routed stages do
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\]} $sdc_log]} {
    error "the constraints name objects that do not exist in $db_file"
}

# Load the parasitics of each side
# An estimate covers both scenes, so it is made first and a SPEF read after
# it replaces it on its own scene only.
set tables [dict create]
dict for {scene source} $sources {
    if {$source eq "estimate"} {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        if {[info exists ::env(CORRELATION_RC)] && $::env(CORRELATION_RC) ne ""} {
            source $::env(CORRELATION_RC)
            puts "Wire RC from $::env(CORRELATION_RC)"
        }
        utl::teeStringBegin
        estimate_parasitics -global_routing
        set estimate_log [utl::teeStringEnd]
        if {[regexp {\[(WARNING|ERROR) (GRT|EST|RSZ)-[0-9]+\][^\n]*} $estimate_log message]} {
            error "global-route estimate: $message"
        }
        puts "Side $scene: global-route estimate"
    }
}
dict for {scene source} $sources {
    if {[string match *.spef $source]} {
        if {![file readable $source]} {
            error "cannot read $source"
        }
        read_spef -corner $scene $source
        puts "Side $scene: $source"
    } elseif {[string match *.tsv $source]} {
        dict set tables $scene $source
        puts "Side $scene: slacks from $source"
    } elseif {$source ni {estimate none}} {
        error "unknown parasitic source $source"
    }
}

# Stop on nets left without parasitics
foreach scene {a b} {
    if {[dict exists $tables $scene] || [dict get $sources $scene] eq "none"} {
        continue
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "cannot read report_parasitic_annotation"
    }
    puts "Side $scene: $unannotated drivers without parasitics"
}

# Parse one JSON path report into a record
# Delays are split along the data path: a net's delay is the arrival step
# into an input pin, a cell's the step into an output pin. Driver load
# capacitance is summed over the data path.
proc path_record {text} {
    set record [dict create]
    foreach key {endpoint startpoint} {
        if {![regexp "\"$key\": \"((?:\[^\"\\\\\]|\\\\.)*)\"" $text -> value]} {
            return {}
        }
        dict set record $key [string map {\\\\ \\ \\\" \"} $value]
    }
    foreach key {slack required_time data_arrival_time crpr} {
        if {![regexp "\"$key\": (\[-+0-9.e\]+)" $text -> value]} {
            return {}
        }
        dict set record $key $value
    }
    set section ""
    set points {}
    foreach line [split $text \n] {
        if {[regexp {"(source_clock_path|source_path|target_clock_path)": \[} $line -> section]} {
            continue
        }
        if {[regexp {^\s*\{} $line]} {
            set point [dict create section $section capacitance {}]
        } elseif {[regexp {"arrival": ([-+0-9.e]+)} $line -> value]} {
            dict set point arrival $value
        } elseif {[regexp {"capacitance": ([-+0-9.e]+)} $line -> value]} {
            dict set point capacitance $value
        } elseif {[regexp {^\s*\},?\s*$} $line] && $section ne ""} {
            lappend points $point
        }
    }
    set cell 0.0
    set wire 0.0
    set load 0.0
    set launch {}
    set capture 0.0
    set previous {}
    foreach point $points {
        set arrival [dict get $point arrival]
        switch [dict get $point section] {
            source_path {
                if {$launch eq ""} {
                    set launch $arrival
                } elseif {[dict get $point capacitance] ne ""} {
                    set cell [expr {$cell + $arrival - $previous}]
                    set load [expr {$load + [dict get $point capacitance]}]
                } else {
                    set wire [expr {$wire + $arrival - $previous}]
                }
                set previous $arrival
            }
            target_clock_path {
                set capture $arrival
            }
        }
    }
    if {$launch eq ""} {
        return {}
    }
    dict set record launch $launch
    dict set record cell $cell
    dict set record wire $wire
    dict set record load $load
    dict set record capture $capture
    return $record
}

# Look up an endpoint by its exact name
# Brackets in an instance name are escaped, but a macro's bus pin must keep
# its index unescaped to match.
proc find_endpoint {name} {
    set escape {[ \\[ ] \\] * \\* ? \\?}
    set pattern [string map $escape $name]
    set found [get_pins -quiet $pattern]
    if {$found eq "" && [regexp {^(.*)/([^/]+)$} $name -> inst pin]} {
        set found [get_pins -quiet "[string map $escape $inst]/$pin"]
    }
    if {$found eq ""} {
        set found [get_ports -quiet $pattern]
    }
    return $found
}

proc scene_record {scene path_delay endpoint} {
    set pin [find_endpoint $endpoint]
    if {$pin eq ""} {
        return {}
    }
    sta::redirect_string_begin
    report_checks -path_delay $path_delay -to $pin -scenes $scene -format json -digits 6
    return [path_record [sta::redirect_string_end]]
}

# Worst endpoints of side A
# A side read from a table lists its own worst endpoints already.
set fields {slack launch cell wire load capture}
set rows {}
if {[dict exists $tables a]} {
    set table [open [dict get $tables a]]
    gets $table header
    if {[lrange [split $header \t] 0 end] ne [concat endpoint $fields]} {
        error "[dict get $tables a] is not an endpoint slack table"
    }
    while {[gets $table line] >= 0} {
        set values [split $line \t]
        set record [dict create endpoint [lindex $values 0]]
        foreach field $fields value [lrange $values 1 end] {
            dict set record $field $value
        }
        lappend rows $record
    }
    close $table
} else {
    sta::redirect_string_begin
    report_checks -path_delay $path_delay -scenes a -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack -format json -digits 6
    set text [sta::redirect_string_end]
    foreach chunk [lrange [split [string map {"\n\{\n  \"type\"" "\x01"} $text] \x01] 1 end] {
        set record [path_record $chunk]
        if {$record eq ""} {
            error "cannot parse a path of side A"
        }
        lappend rows $record
    }
    set rows [lrange [lsort -real -increasing -command {apply {{x y} {
        expr {[dict get $x slack] < [dict get $y slack] ? -1 : [dict get $x slack] > [dict get $y slack]}
    }}} $rows] 0 [expr {$count - 1}]]
}
puts "Side A: [llength $rows] endpoints"
if {[llength $rows] == 0} {
    error "no endpoints on side A"
}

# Write side A alone when side B is a placeholder
set ns 1e9
if {[dict get $sources b] eq "none"} {
    set table [open $out.tsv w]
    puts $table [join [concat endpoint $fields] \t]
    foreach record $rows {
        puts $table [join [concat [dict get $record endpoint] [lmap field $fields { dict get $record $field }]] \t]
    }
    close $table
    puts "Wrote $out.tsv"
    exit
}

# Time the same endpoints on side B
set table [open $out.tsv w]
puts $table [join {endpoint slack_a slack_b difference wire_share_a wire_share_b
    launch_diff cell_diff wire_diff capture_diff load_ratio} \t]
set differences {}
set missing 0
set totals [dict create launch 0.0 cell 0.0 wire 0.0 capture 0.0]
set load_ratios {}
foreach record $rows {
    set endpoint [dict get $record endpoint]
    set other [scene_record b $path_delay $endpoint]
    if {$other eq ""} {
        incr missing
        puts "Not on side B: $endpoint"
        continue
    }
    set difference [expr {[dict get $other slack] - [dict get $record slack]}]
    lappend differences $difference
    set parts {}
    foreach part {launch cell wire capture} {
        set delta [expr {[dict get $other $part] - [dict get $record $part]}]
        dict set totals $part [expr {[dict get $totals $part] + $delta}]
        lappend parts [format %.4f [expr {$delta * $ns}]]
    }
    set load_ratio 0.0
    if {[dict get $record load] > 0 && [dict get $other load] > 0} {
        set load_ratio [expr {[dict get $other load] / [dict get $record load]}]
        lappend load_ratios $load_ratio
    }
    set shares {}
    foreach side_record [list $record $other] {
        set data [expr {[dict get $side_record cell] + [dict get $side_record wire]}]
        lappend shares [format %.3f [expr {$data > 0 ? [dict get $side_record wire] / $data : 0.0}]]
    }
    puts $table [join [concat [list $endpoint [format %.4f [expr {[dict get $record slack] * $ns}]] \
        [format %.4f [expr {[dict get $other slack] * $ns}]] [format %.4f [expr {$difference * $ns}]]] \
        $shares $parts [format %.4f $load_ratio]] \t]
}
close $table
if {$missing} {
    error "$missing endpoints of side A are not on side B"
}

# Summarize the differences
set paths [llength $differences]
set mean [expr {[tcl::mathop::+ {*}$differences] / $paths}]
set variance 0.0
foreach difference $differences {
    set variance [expr {$variance + ($difference - $mean) ** 2}]
}
set spread [expr {sqrt($variance / $paths)}]
set sorted [lsort -real $differences]
set summary [open $out.txt w]
foreach line [list \
    "Endpoints: $paths ($check, B minus A, ns)" \
    [format "Difference: mean %.4f, standard deviation %.4f, most negative %.4f, most positive %.4f" \
        [expr {$mean * $ns}] [expr {$spread * $ns}] [expr {[lindex $sorted 0] * $ns}] [expr {[lindex $sorted end] * $ns}]] \
    [format "Mean change: launch clock %.4f, data cells %.4f, data nets %.4f, capture clock %.4f" \
        {*}[lmap part {launch cell wire capture} { expr {[dict get $totals $part] / $paths * $ns} }]] \
    [format "Data-path driver load, B over A: mean %.4f over %d paths with a driven net" \
        [expr {[llength $load_ratios] ? [tcl::mathop::+ {*}$load_ratios] / [llength $load_ratios] : 0.0}] [llength $load_ratios]] \
    [format "Worst slack: A %.4f, B %.4f" [expr {[dict get [lindex $rows 0] slack] * $ns}] \
        [sta::worst_slack -$path_delay -scene b]]] {
    puts $line
    puts $summary $line
}
close $summary
puts "Wrote $out.tsv and $out.txt"
