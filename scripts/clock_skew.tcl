# Clock skew check

source [file join [file dirname [info script]] .. flow backend_settings.tcl]

if {[info exists ::env(SKEW_ODB)]} {
    set skew_odb [file normalize $::env(SKEW_ODB)]
} else {
    set skew_odb $cts_odb
}
if {[info exists ::env(SKEW_LIMIT)]} {
    set limit $::env(SKEW_LIMIT)
} else {
    set limit $clock_skew_limit
}
set judged_clock clk_core
if {![file exists $skew_odb]} {
    error "skew: no database $skew_odb"
}

# Time the trees in functional mode
read_db $skew_odb
set clock_tree_built 1
load_mode func
source $rc_tcl
if {[info exists ::env(SKEW_SPEF_SLOW)] && [info exists ::env(SKEW_SPEF_FAST)]} {
    foreach {scene spef} [list slow $::env(SKEW_SPEF_SLOW) fast $::env(SKEW_SPEF_FAST)] {
        if {![file exists $spef]} {
            error "skew: no parasitics $spef"
        }
        read_spef -corner $scene $spef
    }
    puts "skew: extracted parasitics from $::env(SKEW_SPEF_SLOW) and $::env(SKEW_SPEF_FAST)"
} else {
    estimate_parasitics -placement
    puts "skew: parasitics estimated from placement"
}

# Report the latency window of each clock at each corner
# The latency is the late arrival of the rising edge at every flop and SRAM
# clock pin, so the derate on the tree cancels out of the skew.
puts [format "skew: %s, limit %.3f ns on %s" $skew_odb $limit $judged_clock]
puts [format "%-11s %-7s %6s %8s %8s %8s  %s" clock corner sinks min_ns max_ns skew_ns "earliest, latest"]
set failures {}
foreach scene {slow fast} {
    set latencies [clock_sink_latencies $scene]
    if {![dict exists $latencies $judged_clock]} {
        lappend failures "$judged_clock reaches no flop at the $scene corner"
        continue
    }
    dict for {clock pins} $latencies {
        set sorted [lsort -real -stride 2 -index 1 $pins]
        lassign [lrange $sorted 0 1] earliest low
        lassign [lrange $sorted end-1 end] latest high
        set skew [expr {$high - $low}]
        puts [format "%-11s %-7s %6d %8.3f %8.3f %8.3f  %s, %s" $clock $scene [dict size $pins] \
            $low $high $skew $earliest $latest]
        if {$clock eq $judged_clock && $skew > $limit} {
            lappend failures [format "%s skew %.3f ns at the %s corner" $clock $skew $scene]
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "skew: FAIL $failure"
    }
    error "skew: [llength $failures] checks failed"
}
puts "skew: PASS"
