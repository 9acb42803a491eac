# Placed lane: slow-corner timing, crossings per macro row, global route and picture

foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_ODB)
read_sdc $::env(LANE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open lane_place.rpt w]

proc say {channel text} {
    puts $text
    puts $channel $text
    flush $channel
}

# Timing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
say $report [format "setup_worst_slack_ns %.3f" $setup]
say $report [format "setup_tns_ns %.3f" $tns]
say $report [format "hold_worst_slack_ns %.3f" $hold]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > worst_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    > setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > worst_hold_paths.rpt

# Macro rows are the hard blockages that the floorplan laid over each slot
set slots {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend slots [list [$box yMin] [$box yMax]]
}
set slots [lsort -index 0 -integer $slots]

proc pin_heights {net} {
    set heights {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend heights $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return $heights
}

set crossing [lrepeat [llength $slots] 0]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set heights [pin_heights $net]
    if {[llength $heights] < 2} continue
    set low [tcl::mathfunc::min {*}$heights]
    set high [tcl::mathfunc::max {*}$heights]
    set index 0
    foreach slot $slots {
        lassign $slot bottom top
        if {$low < $bottom && $high > $top} {
            lset crossing $index [expr {[lindex $crossing $index] + 1}]
        }
        incr index
    }
}
set index 0
foreach slot $slots {
    lassign $slot bottom top
    say $report [format "crossing_nets %.2f-%.2f %d" [expr {$bottom / double($dbu)}] \
        [expr {$top / double($dbu)}] [lindex $crossing $index]]
    incr index
}

# Cell area between macro rows
set edges [list 0]
foreach slot $slots {
    lappend edges {*}$slot
}
lappend edges [[$block getDieArea] yMax]
set die_width [[$block getDieArea] dx]
foreach {bottom top} $edges {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [$inst getLocation] x y
        if {$y >= $bottom && $y < $top} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    if {$top > $bottom} {
        say $report [format "band %.2f-%.2f cell_area_um2 %.0f density %.2f" \
            [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] \
            [expr {$area / ($dbu * $dbu)}] [expr {$area / (double($die_width) * ($top - $bottom))}]]
    }
}

# Global route with the side channels held to 70% of their Metal2 and Metal4
# tracks, the share the channel width was sized for. The global router finds
# a few free columns over an SRAM, which the supply pins take in fact, so the
# macros get no vertical capacity at all.
source $::env(LANE_FLOW)/routing_layers.tcl
set macro_left [[$block getDieArea] xMax]
set macro_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_left [expr {min($macro_left, [[$inst getBBox] xMin])}]
        set macro_right [expr {max($macro_right, [[$inst getBBox] xMax])}]
    }
}
foreach slot $slots {
    lassign $slot bottom top
    foreach span [list [list 0 $macro_left] [list $macro_right [[$block getDieArea] xMax]]] {
        lassign $span left right
        set region [list [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
            [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
        foreach layer {Metal2 Metal4} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 0.30
        }
    }
}
file delete -force congestion.rpt
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    foreach layer {Metal2 Metal4} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
}
global_route -congestion_report_file congestion.rpt -congestion_iterations 10 -allow_congestion -verbose
set overflow 0
set congested 0
if {[file exists congestion.rpt]} {
    set congestion [open congestion.rpt]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $congestion]] {
        incr overflow $count
        incr congested
    }
    close $congestion
}
say $report "global_route_overflow $overflow"
say $report "congested_gcells $congested"

# Picture
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {save_image -width 800 lane_place.png} message]} {
    say $report "picture failed: $message"
}
close $report
