# Placed lane: slow-corner timing, nets across the macros, global route and picture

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

# Nets that a macro stands across: pins on both sides of it along its long
# axis, within its extent along the short one. A macro row is crossed north to
# south, a column east to west.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

foreach macro $macros {
    set box [$macro getBBox]
    set upright [expr {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set points [pin_points $net]
        if {[llength $points] < 2} continue
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        if {$upright} {
            set across [expr {[tcl::mathfunc::min {*}$xs] < [$box xMin] && [tcl::mathfunc::max {*}$xs] > [$box xMax]}]
            set within [expr {[tcl::mathfunc::min {*}$ys] < [$box yMax]}]
        } else {
            set across [expr {[tcl::mathfunc::min {*}$ys] < [$box yMin] && [tcl::mathfunc::max {*}$ys] > [$box yMax]}]
            set within 1
        }
        if {$across && $within} {
            incr crossing
        }
    }
    say $report [format "crossing_nets %s %s %d" [$macro getName] \
        [expr {$upright ? "east_west" : "north_south"}] $crossing]
}

# Cell area and density in the bands beside and above the macros
set die [$block getDieArea]
set macro_top 0
foreach macro $macros {
    set macro_top [expr {max($macro_top, [[$macro getBBox] yMax])}]
}
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $macro_top} {
        set free_area [expr {$free_area + [$box dx] * double([$box dy])}]
    }
}
set low_area 0.0
set high_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    lassign [$inst getLocation] x y
    if {$y < $macro_top} {
        set low_area [expr {$low_area + $area}]
    } else {
        set high_area [expr {$high_area + $area}]
    }
}
set high_rows [expr {[$die dx] * double([$die yMax] - $macro_top)}]
say $report [format "beside_macros cell_area_um2 %.0f density %.2f" [expr {$low_area / ($dbu * $dbu)}] \
    [expr {$free_area > 0 ? $low_area / $free_area : 0}]]
say $report [format "above_macros cell_area_um2 %.0f density %.2f" [expr {$high_area / ($dbu * $dbu)}] \
    [expr {$high_area / $high_rows}]]

# Global route. The detailed router cannot take a net north to south over an
# SRAM, where its Metal4 supply pins and obstructions fill the track gaps
# that the global router would find, so the macros get no Metal2 or Metal4
# capacity. Metal5 over them stays as the supply vias leave it.
source $::env(LANE_FLOW)/routing_layers.tcl
foreach macro $macros {
    set box [$macro getBBox]
    set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    foreach layer {Metal2 Metal4} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
}
file delete -force congestion.rpt
global_route -congestion_report_file congestion.rpt -congestion_iterations 30 -allow_congestion -verbose

# Overflow from the router's report, in total and over the macros
set overflow 0
set congested 0
set over_macros 0
if {[file exists congestion.rpt]} {
    set congestion [open congestion.rpt]
    set text [read $congestion]
    close $congestion
    foreach {match count x0 y0 x1 y1} [regexp -all -inline \
        {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        incr overflow $count
        incr congested
        set cx [expr {($x0 + $x1) / 2.0 * $dbu}]
        set cy [expr {($y0 + $y1) / 2.0 * $dbu}]
        foreach macro $macros {
            set box [$macro getBBox]
            if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
                incr over_macros $count
                break
            }
        }
    }
}
say $report "global_route_overflow $overflow"
say $report "global_route_overflow_over_macros $over_macros"
say $report "congested_gcells $congested"

# Picture
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {save_image -width 800 lane_place.png} message]} {
    say $report "picture failed: $message"
}
close $report
