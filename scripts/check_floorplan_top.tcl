# CI check of the top's floorplanned or placed database against the floorplan targets

foreach name {TOP_ODB TOP_CONFIG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check_floorplan_top: FAIL, $name is not set or not readable"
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
set lanes 4
set mirrored_lanes {1 3}
set channel_limit 30.0
set top_signal_layer TopMetal1
set supply_only_layer TopMetal2
set top_chains {16 17 18 19}
set sram_pattern *u_desc_ram*

# The flow's own settings must name the same layers
set settings {}
set config [open $::env(TOP_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
if {![dict exists $settings MAX_ROUTING_LAYER]} {
    fail "the flow sets no MAX_ROUTING_LAYER"
} elseif {[dict get $settings MAX_ROUTING_LAYER] ne $top_signal_layer} {
    fail "the flow routes signals up to [dict get $settings MAX_ROUTING_LAYER], the target is $top_signal_layer"
}

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

# Die twice as wide as tall
if {[$die dx] != 2 * [$die dy]} {
    fail [format "die is %.3f by %.3f um, not twice as wide as tall" [um [$die dx]] [um [$die dy]]]
}

# Lanes: four, in a row along the south, lane 0 at the west, 1 and 3 mirrored
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trig_lane"} continue
    if {![regexp {u_lane([0-9])$} [$inst getName] -> number]} {
        fail "lane instance [$inst getName] has no number"
        continue
    }
    dict set found $number $inst
}
if {[dict size $found] != $lanes} {
    fail "[dict size $found] lane instances, expected $lanes"
}
set lane_top 0
set previous ""
for {set number 0} {$number < $lanes} {incr number} {
    if {![dict exists $found $number]} {
        fail "no u_lane$number"
        continue
    }
    set inst [dict get $found $number]
    set box [$inst getBBox]
    set lane_top [expr {max($lane_top, [$box yMax])}]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "u_lane$number is [$inst getPlacementStatus]"
    }
    set expected [expr {$number in $mirrored_lanes ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        fail "u_lane$number is in [$inst getOrient], expected $expected"
    }
    if {$previous ne ""} {
        set before [$previous getBBox]
        if {[$box yMin] != [$before yMin]} {
            fail "u_lane$number is not in a row with the lane west of it"
        }
        set channel [um [expr {[$box xMin] - [$before xMax]}]]
        if {$channel < 0} {
            fail "u_lane$number is not east of the lane before it"
        } elseif {$channel > $channel_limit} {
            fail [format "channel west of u_lane%d is %.2f um, the limit is %.1f um" $number $channel $channel_limit]
        }
    }
    set previous $inst
}

# The strip above the lanes holds every standard cell and the SRAM. Before
# global placement only the macros are judged.
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
set below 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "trig_lane"} continue
    if {!$placed && ![$master isBlock]} continue
    if {[[$inst getBBox] yMin] < $lane_top} {
        incr below
        if {$below <= 5} {
            fail "[$inst getName] lies beside or under the lanes, not in the strip"
        }
    }
}
if {$below > 5} {
    fail "[expr {$below - 5}] more instances beside or under the lanes"
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $sram_pattern [$inst getName]]} {
        lappend srams $inst
    }
}
if {[llength $srams] != 1} {
    fail "[llength $srams] descriptor SRAMs, expected one"
} elseif {[[[lindex $srams 0] getBBox] xMin] < [$die xMin] + [$die dx] / 2} {
    fail "the descriptor SRAM is not in the east half of the strip"
}

# Pins: every signal pin on the north edge, at most on the top signal layer
set positions {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne $supply_only_layer} {
                    fail "supply pin $name on [[$box getTechLayer] getName], expected $supply_only_layer"
                }
                continue
            }
            if {$level > $top_level} {
                fail "port $name on [[$box getTechLayer] getName], above $top_signal_layer"
            }
            if {[$box yMax] != [$die yMax]} {
                fail "port $name is not on the north edge"
            }
            dict set positions $name [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}

# Front end's order, then the outputs, west to east
proc bits {port width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$port\[$bit\]"
    }
    return $names
}
set order [concat [bits fe_ana_i 512] [bits fe_dig_i 768] trig_o [bits trig_time_o 32] \
    rec_valid_o [bits rec_data_o 64] rec_link_o]
set last ""
foreach name $order {
    if {![dict exists $positions $name]} {
        fail "port $name is missing or not placed"
        continue
    }
    if {$last ne "" && [dict get $positions $name] <= [dict get $positions $last]} {
        fail "port $name is not east of $last"
    }
    set last $name
}

# Each lane's nine data channels over that lane
dict for {number inst} $found {
    set box [$inst getBBox]
    foreach name [lrange [bits fe_dig_i 768] [expr {144 * $number}] [expr {144 * $number + 143}]] {
        if {![dict exists $positions $name]} continue
        set x [dict get $positions $name]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            fail "port $name of lane $number is not over u_lane$number"
            break
        }
    }
}

# Lane input registers, once placed: a register that drives the pins of one
# lane alone, and perhaps the next scan flop of its chain, stands over that
# lane, in the rows just above it
set register_reach 60.0
set over_lane 0
dict for {number inst} $found {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver ""
        set shared 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } elseif {[$other getInst] ne $inst && [[$other getMTerm] getName] ne "SCD"} {
                set shared 1
            }
        }
        if {$driver eq "" || $shared || [$driver findITerm SCD] eq "NULL"} continue
        if {[$driver getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
        lassign [$driver getLocation] x y
        if {$x < [$box xMin] || $x > [$box xMax]
            || $y < [$box yMax] || $y > [$box yMax] + $register_reach * $dbu} {
            fail "[$driver getName] drives u_lane$number alone but stands at [expr {$x / $dbu}] [expr {$y / $dbu}], not over the lane"
        }
        incr over_lane
    }
}
puts "lane input registers over their lanes: $over_lane"
if {$placed && $over_lane < 1000} {
    fail "only $over_lane lane input registers found"
}

# Supplies: TopMetal2 carries the grid and no signal
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$supply} {
        set layers {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
        if {![dict exists $layers $supply_only_layer]} {
            fail "supply net [$net getName] has no straps on $supply_only_layer"
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shape [odb::dbShape]
    for {set index 0} {$index < [$wire count]} {incr index} {
        $wire getShape $index $shape
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            fail "signal net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}

# Top scan chains, once stitched: each from its scan_out back through scan
# flops to its scan_in, and every scan flop of the top in one of them. Repair
# buffers and delay cells on the way are passed through.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
            ![string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    incr scan_flops
    if {[$scan_data getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched > 0} {
    set chained 0
    foreach chain $top_chains {
        set length 0
        set source [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        while {[lindex $source 0] eq "pin" && $length <= $scan_flops} {
            set flop [[lindex $source 1] getInst]
            if {[[[lindex $source 1] getMTerm] getName] ne "Q" || [$flop findITerm SCD] eq "NULL"} {
                break
            }
            incr length
            set source [source_of [[$flop findITerm SCD] getNet]]
        }
        if {$source ne [list port "scan_in\[$chain\]"]} {
            fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] through scan flops"
        }
        incr chained $length
        puts "chain $chain: $length flops"
    }
    if {$chained != $scan_flops} {
        fail "the chains hold $chained of $scan_flops scan flops"
    }
}

if {[llength $failures]} {
    puts "check_floorplan_top: FAIL, [llength $failures] problems"
    exit 1
}
puts "check_floorplan_top: PASS"
