# CI check of the placed lane against the floorplan and scan targets

foreach name {LANE_ODB LANE_CONFIG LANE_REPORT} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check_floorplan_lane: FAIL, $name is not set or not readable"
        exit 1
    }
}

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

# Targets of the specification and the architecture
set target_utilization 52.0
set utilization_tolerance 1.0
set utilization_ceiling 62.0
set pin_keepout 7.56
set channel_track_share 0.70
set overflow_limit 50
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layers {Metal2 Metal4}
set supply_pin_layer TopMetal1
set scan_chains 4
set pin_groups {smp_ dsc_ cfg_ vio_ {scan_ test_mode} {clk rst_n}}

# The flow's own settings must name the same targets
set settings {}
set config [open $::env(LANE_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
foreach {key expected} [list LANE_UTILIZATION [expr {int($target_utilization)}] \
    MAX_ROUTING_LAYER Metal5 SCAN_CHAINS $scan_chains] {
    if {![dict exists $settings $key]} {
        fail "the flow sets no $key"
    } elseif {[dict get $settings $key] ne $expected} {
        fail "the flow sets $key to [dict get $settings $key], the target is $expected"
    }
}

read_db $::env(LANE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Utilization: cells and macros over the core, with and without the buffers
# that placement repair added after the core was sized
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
        set buffer_area [expr {$buffer_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($cell_area + $buffer_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% as floorplanned, %.1f%% placed" $start $placed]
if {abs($start - $target_utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.1f%%, the target is %.0f%%" $start $target_utilization]
}
if {$placed > $utilization_ceiling} {
    fail [format "placed utilization %.1f%% is over %.0f%%" $placed $utilization_ceiling]
}

# Macros, their keep-outs and side channels
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [$blockage getBBox]
    }
}
proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]

    # The edge that holds the signal pins faces a band of cell rows, not the
    # die's edge or another macro
    set sum_x 0.0
    set sum_y 0.0
    set pin_count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr pin_count
        }
    }
    if {$pin_count == 0} {
        fail "macro $name has no signal pins"
        continue
    }
    set dx [expr {$sum_x / $pin_count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$sum_y / $pin_count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) / [$box getDX] > abs($dy) / [$box getDY]} {
        set side [expr {$dx > 0 ? "east" : "west"}]
    } else {
        set side [expr {$dy > 0 ? "north" : "south"}]
    }
    set reach [expr {round(($pin_keepout + 2 * 3.78) * $dbu)}]
    set facing 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        switch $side {
            north {
                set near [expr {[$row_box yMin] >= [$box yMax] && [$row_box yMin] <= [$box yMax] + $reach}]
                set beside [expr {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]}]
            }
            south {
                set near [expr {[$row_box yMax] <= [$box yMin] && [$row_box yMax] >= [$box yMin] - $reach}]
                set beside [expr {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]}]
            }
            east {
                set near [expr {[$row_box xMin] >= [$box xMax] && [$row_box xMin] <= [$box xMax] + $reach}]
                set beside [expr {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]}]
            }
            west {
                set near [expr {[$row_box xMax] <= [$box xMin] && [$row_box xMax] >= [$box xMin] - $reach}]
                set beside [expr {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]}]
            }
        }
        if {$near && $beside} {
            set facing 1
        }
    }
    puts "macro $name [$macro getOrient], pins face $side"
    if {!$facing} {
        fail "macro $name in [$macro getOrient] faces no band of cell rows with its pins"
    }

    # A keep-out covers the macro and the escape on its pin side
    set reach [expr {round($pin_keepout * $dbu)}]
    set need [list [expr {[$box xMin] - ($side eq "west" ? $reach : 0)}] \
        [expr {[$box yMin] - ($side eq "south" ? $reach : 0)}] \
        [expr {[$box xMax] + ($side eq "east" ? $reach : 0)}] \
        [expr {[$box yMax] + ($side eq "north" ? $reach : 0)}]]
    set covered 0
    foreach keepout $keepouts {
        lassign $need x0 y0 x1 y1
        if {[$keepout xMin] <= $x0 && [$keepout yMin] <= $y0 && [$keepout xMax] >= $x1 && [$keepout yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "macro $name lacks a keep-out with $pin_keepout um on its pin side"
    }
}

foreach keepout $keepouts {
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} {
            fail "row [$row getName] runs through a macro keep-out"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach keepout $keepouts {
        if {[overlaps [$inst getBBox] $keepout]} {
            fail "cell [$inst getName] lies in a macro keep-out"
            break
        }
    }
}

# A keep-out across the whole width is a macro row: every net with pins on
# both sides of it must pass its side channels, on Metal2 and Metal4 at the
# share of their tracks that the channels are sized for. Upright macros leave
# the north-to-south tracks beside them free and need no such count.
foreach keepout $keepouts {
    if {[$keepout xMin] > [$die xMin] || [$keepout xMax] < [$die xMax]} continue
    set left [$die xMax]
    set right [$die xMin]
    foreach macro $macros {
        if {[overlaps [$macro getBBox] $keepout]} {
            set left [expr {min($left, [[$macro getBBox] xMin])}]
            set right [expr {max($right, [[$macro getBBox] xMax])}]
        }
    }
    set channels [list [um [expr {$left - [$die xMin]}]] [um [expr {[$die xMax] - $right}]]]
    set tracks 0
    foreach width $channels {
        foreach layer {Metal2 Metal4} {
            set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitchX]]
            set tracks [expr {$tracks + int($width / $pitch)}]
        }
    }
    set capacity [expr {int($channel_track_share * $tracks)}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set low ""
        set high ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            if {$low eq "" || $y < $low} { set low $y }
            if {$high eq "" || $y > $high} { set high $y }
        }
        foreach bterm [$net getBTerms] {
            set y [[$bterm getBBox] yMax]
            if {$low eq "" || $y < $low} { set low $y }
            if {$high eq "" || $y > $high} { set high $y }
        }
        if {$low ne "" && $low < [$keepout yMin] && $high > [$keepout yMax]} {
            incr crossing
        }
    }
    puts [format "macro row %.2f to %.2f um: %d nets cross, side channels %.2f and %.2f um take %d" \
        [um [$keepout yMin]] [um [$keepout yMax]] $crossing {*}$channels $capacity]
    if {$crossing > $capacity} {
        fail "$crossing nets cross the macro row at [um [$keepout yMin]] um, the side channels take $capacity"
    }
}

# Global route of the placed lane: overflow in total and over the macros,
# where the detailed router cannot follow
if {![info exists ::env(LANE_REPORT)] || ![file readable $::env(LANE_REPORT)]} {
    fail "no placement report with the global route (LANE_REPORT)"
} else {
    set figures {}
    set channel [open $::env(LANE_REPORT)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(global_route_\w+) (\d+)$} $line -> key value]} {
            dict set figures $key $value
        }
    }
    close $channel
    foreach {key limit} [list global_route_overflow $overflow_limit global_route_overflow_over_macros 0] {
        if {![dict exists $figures $key]} {
            fail "the placement report has no $key"
        } elseif {[dict get $figures $key] > $limit} {
            fail "$key [dict get $figures $key], the limit is $limit"
        } else {
            puts "$key [dict get $figures $key]"
        }
    }
}

# Pins: all on the north edge, on Metal2 or Metal4, on tracks that a copy
# flipped about the vertical axis shares, in data-flow order
set track [expr {round(0.48 * $dbu)}]
if {[$die dx] % (2 * $track)} {
    fail "the lane width [um [$die dx]] um is no multiple of two track pitches"
}
set group_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[lsort -unique $layers] ne $supply_pin_layer} {
            fail "supply pin $name on [lsort -unique $layers]"
        }
        continue
    }
    if {![llength $layers]} {
        fail "pin $name is not placed"
        continue
    }
    if {[$box yMax] != [$die yMax]} {
        fail "pin $name is not on the north edge"
    }
    foreach layer $layers {
        if {$layer ni $pin_layers} {
            fail "pin $name on $layer"
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($x - [$die xMin]) % $track} {
        fail "pin $name off the 0.48 um track grid"
    }
    set index 0
    foreach group $pin_groups {
        foreach prefix $group {
            if {[string first $prefix $name] == 0} {
                dict lappend group_x $index $x
            }
        }
        incr index
    }
}
set previous_east -1
foreach index [lsort -integer [dict keys $group_x]] {
    set west [tcl::mathfunc::min {*}[dict get $group_x $index]]
    set east [tcl::mathfunc::max {*}[dict get $group_x $index]]
    if {$west < $previous_east} {
        fail "pin group [lindex $pin_groups $index] starts west of the group before it"
    }
    set previous_east $east
}

# Routing layers: signal wires up to Metal5, supply pins on TopMetal1
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
            fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# Scan chains: from each scan input through scan data pins to a scan output
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The next scan data pin or scan output after a net, through buffers
proc next_in_chain {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    set buffers {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop $inst]
        }
        if {[is_buffer $inst]} {
            lappend buffers $inst
        }
    }
    if {$depth < 8} {
        foreach buffer $buffers {
            set out [output_net $buffer]
            if {$out eq "NULL"} continue
            set found [next_in_chain $out [expr {$depth + 1}]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL"} {
        lassign [next_in_chain $net 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$kind ne "flop"} break
        if {[dict exists $chained [$object getName]]} {
            fail "flop [$object getName] lies on two chains or a loop"
            break
        }
        dict set chained [$object getName] $chain
        incr length
        set last [$object getName]
        set net [output_net $object]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] ends at '$end' after $length flops"
    }
    if {[regexp -nocase {reset_sync.*first_stage} $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            fail "scan flop [$inst getName] is on no chain"
        }
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_flops
    }
}
puts "scan chains [llength $lengths] of $scan_chains, lengths $lengths, $scan_flops scan flops, $plain_flops plain flops"
if {$plain_flops} {
    fail "$plain_flops flops without scan"
}
if {[llength $lengths] == $scan_chains &&
    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.01 * [tcl::mathfunc::max {*}$lengths] + 1} {
    fail "chains are unbalanced: $lengths"
}

# Scan enable and clock gates: every scan enable pin hangs on scan_en
set enable_port [$block findBTerm scan_en]
set enabled {}
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
    set pending [list [$enable_port getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending [output_net $inst]
            } else {
                dict set enabled "[$inst getName]/[[$iterm getMTerm] getName]" 1
            }
        }
    }
}
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set pin ""
    if {[string match sg13g2_sdf* $master]} {
        set pin SCE
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set pin SCE
        incr gates
    } elseif {[string match *lgcp* $master]} {
        fail "clock gate [$inst getName] is a $master"
    }
    if {$pin ne "" && ![dict exists $enabled "[$inst getName]/$pin"]} {
        fail "[$inst getName]/$pin is not on scan_en"
    }
}
if {$gates == 0} {
    fail "no sg13g2_slgcp_1 clock gate left"
}

if {[llength $failures]} {
    puts "check_floorplan_lane: FAIL, [llength $failures] problems"
    exit 1
}
puts "check_floorplan_lane: PASS"
