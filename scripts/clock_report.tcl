# Clock insertion delay and skew of the lane at one corner

foreach name {LANE_ODB LANE_SDC LANE_LIBS LANE_CORNER LANE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_report: FAIL, $name is not set"
        exit 1
    }
}
foreach file [concat $::env(LANE_ODB) $::env(LANE_SDC) $::env(LANE_LIBS)] {
    if {![file readable $file]} {
        puts "clock_report: FAIL, cannot read $file"
        exit 1
    }
}

set insertion_limit 5.1
set skew_limit 0.6
set corner $::env(LANE_CORNER)

foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_ODB)

# Extracted parasitics on a routed lane, estimated ones before. They come
# ahead of the constraints, which take the port delays from the register
# nearest the mean clock arrival, as sign-off does.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set block [ord::get_db_block]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
    puts "clock_report: FAIL, no net clk"
    exit 1
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # The timer takes the extracted values only through a SPEF
    set spef [file rootname $::env(LANE_REPORT)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(LANE_SDC)} message]} {
    puts "clock_report: FAIL, the SDC stops: $message"
    exit 1
}
set_propagated_clock [all_clocks]

# Arrivals of both kinds, which the path iterator reads
sta::worst_slack -max
sta::worst_slack -min

# Sinks: every register clock pin, and the clock pin of every SRAM. Clock
# gates pass the clock on and are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] register
}

# Latency of the rising clock edge at a pin, late or early, in ns
proc latency {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock prop\)} [$path tag]]} continue
        if {![regexp { \^ \(clock} [$path tag]]} continue
        lappend found [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
    if {![llength $found]} {
        return ""
    }
    return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$found]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input"} continue
        if {[latency $pin max] eq ""} continue
        dict set sinks [get_full_name $pin] macro
    }
}

# A sink's latency lies midway between its early and late arrival, as for
# the port budgets, and the skew is the spread of those latencies.
set failures {}
set rows {}
set counts {register 0 macro 0}
dict for {name kind} $sinks {
    set pin [get_pins $name]
    set late [latency $pin max]
    set early [latency $pin min]
    if {$late eq "" || $early eq ""} {
        lappend failures "$name gets no rising edge of a propagated clock"
        continue
    }
    dict incr counts $kind
    lappend rows [list $name $kind $early $late [expr {($early + $late) / 2.0}]]
}
if {[dict get $counts register] == 0 || [dict get $counts macro] == 0} {
    lappend failures "found [dict get $counts register] registers and [dict get $counts macro] SRAM clock pins"
}

set report [open $::env(LANE_REPORT) w]
proc say {channel text} {
    puts $text
    puts $channel $text
}

say $report "corner $corner"
say $report "parasitics $parasitics"
say $report "sinks registers [dict get $counts register] sram_clock_pins [dict get $counts macro]"
if {[llength $rows]} {
    set by_mean [lsort -real -index 4 $rows]
    set by_late [lsort -real -index 3 $rows]
    set insertion [lindex $by_late end 3]
    set skew [expr {[lindex $by_mean end 4] - [lindex $by_mean 0 4]}]
    set register_means [lmap row $rows {expr {[lindex $row 1] eq "register" ? [lindex $row 4] : [continue]}}]
    set register_mean [expr {[tcl::mathop::+ {*}$register_means] / [llength $register_means]}]
    say $report [format "insertion_delay_ns %.3f limit %.3f at %s" $insertion $insertion_limit [lindex $by_late end 0]]
    say $report [format "earliest_sink_ns %.3f at %s" [lindex $by_mean 0 4] [lindex $by_mean 0 0]]
    say $report [format "latest_sink_ns %.3f at %s" [lindex $by_mean end 4] [lindex $by_mean end 0]]
    say $report [format "skew_ns %.3f limit %.3f" $skew $skew_limit]
    say $report [format "register_mean_ns %.3f" $register_mean]
    foreach row $rows {
        lassign $row name kind early late mean
        if {$kind eq "macro"} {
            say $report [format "sram_clock %s early %.3f late %.3f offset %+.3f" $name $early $late \
                [expr {$mean - $register_mean}]]
        }
    }
    if {$insertion > $insertion_limit} {
        lappend failures [format "insertion delay %.3f ns over %.3f ns" $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "skew %.3f ns over %.3f ns" $skew $skew_limit]
    }
}
say $report [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
say $report [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
say $report [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
foreach failure $failures {
    say $report "FAIL: $failure"
}
say $report [expr {[llength $failures] ? "clock_report: FAIL" : "clock_report: PASS"}]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
