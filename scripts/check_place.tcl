# CI check of the placed lane: constraints, macros and supplies

foreach name {LANE_ODB LANE_SDC LANE_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_place: FAIL, $name is not set"
        exit 1
    }
}
foreach file [concat $::env(LANE_ODB) $::env(LANE_SDC) $::env(LANE_LIBS)] {
    if {![file readable $file]} {
        puts "check_place: FAIL, cannot read $file"
        exit 1
    }
}

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_ODB)

# Every warning while the SDC is read counts, since OpenSTA only warns about a
# name that matches nothing.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unchecked $id $message
}
if {[catch {read_sdc $::env(LANE_SDC)} message]} {
    fail "the SDC stops: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
foreach warning $sdc_warnings {
    fail "SDC: $warning"
}

# Constraints
if {![check_setup -verbose]} {
    fail "check_setup finds unconstrained endpoints, unclocked registers or ports without delays"
}
if {[llength [all_clocks]] == 0} {
    fail "no clock"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Macros: placed, inside the die, on the grid, in a legal orientation, apart
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set legal {R0}
    if {[$master getSymmetryX]} { lappend legal MX }
    if {[$master getSymmetryY]} { lappend legal MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend legal R180 }
    if {[$master getSymmetryR90]} { lappend legal R90 R270 MXR90 MYR90 }
    if {$orient ni $legal} {
        fail "macro $name in $orient, which its LEF does not allow"
    }
}
if {[llength $macros] == 0} {
    fail "no macro in the lane"
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match lane_standin_* [$inst getName]]} {
        fail "stand-in cell [$inst getName] of global placement is left"
    }
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        fail "cell [$inst getName] is not placed"
        continue
    }
    set a [$inst getBBox]
    foreach macro $macros {
        set b [$macro getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "cell [$inst getName] overlaps macro [$macro getName]"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Supplies: every supply pin on a net of its kind, and the grid reaches it
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        } elseif {[$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}

# Every supply pin of a macro takes at least one via of the grid on its own
# layer, whichever way the macro is turned
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    if {$via eq "NULL"} {
        return ""
    }
    return [[$via getBottomLayer] getName]
}
set supply_vias {}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} continue
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                dict lappend supply_vias $net [list [via_bottom $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set pin "[$macro getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $supply_vias [$net getName]]} {
            fail "$pin has no grid"
            continue
        }
        set joined 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            set layer [$layer getName]
            foreach via [dict get $supply_vias [$net getName]] {
                lassign $via bottom x0 y0 x1 y1
                if {$bottom eq $layer && $x0 < [$rect xMax] && [$rect xMin] < $x1 &&
                    $y0 < [$rect yMax] && [$rect yMin] < $y1} {
                    incr joined
                }
            }
        }
        if {$joined == 0} {
            fail "$pin takes no via from the grid"
        }
    }
}

foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no supply net $net"
    } elseif {[catch {check_power_grid -net $net} connected] || $connected != 1} {
        fail "supply net $net has unconnected shapes or pins"
    }
}

if {[llength $failures]} {
    puts "check_place: FAIL, [llength $failures] problems"
    exit 1
}
puts "check_place: PASS"
