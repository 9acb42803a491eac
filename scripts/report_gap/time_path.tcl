# The routed lane's worst setup and hold paths, timed one way

proc fail {message} {
    puts "time_path: FAIL, $message"
    exit 1
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set odb [setting GAP_ODB]
set corners [setting GAP_CORNERS]
set sdc [setting GAP_SDC]
set sdc_kind [setting GAP_SDC_KIND]
set mode [setting GAP_MODE none]
set switches [setting GAP_SWITCHES 0]
set shared [setting GAP_SPEF_SHARED 0]
set out [setting GAP_OUT]
set endpoints {u_lane_gate/u_cell/GATE u_lane_gate/u_cell/SCE}

# Libraries
set stdcells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist
set libs [dict create \
    slow [list ${stdcells}_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
    fast [list ${stdcells}_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
set spefs {}
foreach corner $corners {
    if {![dict exists $libs $corner]} {
        fail "unknown corner $corner"
    }
    dict set spefs $corner [setting GAP_SPEF_[string toupper $corner]]
}
foreach file [concat $odb $sdc [dict values $spefs] {*}[dict values $libs]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Several corners in one session, as ORFS loads them, or one
set several [expr {[llength $corners] > 1}]
if {$several} {
    define_corners {*}$corners
}
foreach corner $corners {
    foreach lib [dict get $libs $corner] {
        if {$several} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}
read_db $odb

# shared: one SPEF for all corners, read without -corner as ORFS reads it
proc read_parasitics {} {
    if {$::shared} {
        read_spef [lindex [dict values $::spefs] 0]
        return
    }
    foreach {corner spef} $::spefs {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        if {$::several} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
        sta::set_path_divider /
    }
}

# Constraints
# written: the SDC that ORFS wrote, read ahead of the parasitics as its final
# report reads it. sourced: the committed SDC, which chooses its reference
# register on the parasitics already read, in the order of sign-off's session.
switch $sdc_kind {
    written {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        read_parasitics
    }
    sourced {
        read_parasitics
        set ::clock_tree_built 1
        if {$mode ne "none"} {
            set ::SIGNOFF_MODE $mode
        }
        source $sdc
        set_propagated_clock [all_clocks]
        read_parasitics
    }
    default {
        fail "GAP_SDC_KIND is $sdc_kind, not written or sourced"
    }
}
if {$switches} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Figures
set report [open $out.txt w]
proc say {text} {
    puts $text
    puts $::report $text
}
proc path_line {label path} {
    format "%s %.4f %s from %s" $label [sta::time_sta_ui [$path slack]] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
}

say "odb $odb"
say "corners $corners sdc $sdc_kind $sdc mode $mode switches $switches spef_shared $shared"
dict for {corner spef} $spefs {
    say "spef $corner $spef"
}
say [format "setup_wns_ns %.4f" [sta::worst_slack -max]]
say [format "setup_tns_ns %.4f" [sta::total_negative_slack -max]]
say [format "hold_wns_ns %.4f" [sta::worst_slack -min]]
foreach path [sta::find_timing_paths -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1] {
    say [path_line setup_path $path]
}
foreach path [sta::find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    say [path_line hold_path $path]
}
foreach endpoint $endpoints {
    set paths [sta::find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1]
    if {[llength $paths] == 0} {
        say "endpoint $endpoint untimed"
        continue
    }
    say [path_line endpoint [lindex $paths 0]]
}

# Mean clock arrival at the registers, and the register that the input
# delays of the gate's enable path count from, each midway between early and late
if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
}
proc midway {pin} {
    set found [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    set corner [expr {[dict exists $found slow] ? "slow" : [lindex [dict keys $found] 0]}]
    sta::time_sta_ui [dict get $found $corner]
}
say [format "mean_clock_ns %.4f" [mean_clock_arrival clk [lindex $corners 0]]]
sta::redirect_string_begin
report_checks -path_delay max -to [get_pins [lindex $endpoints 0]] -format full_clock_expanded
set text [sta::redirect_string_end]
set reference ""
set previous ""
foreach line [split $text \n] {
    if {[string match "*input external delay*" $line]} {
        regexp {(\S+/CLK) \(} $previous -> reference
        break
    }
    set previous $line
}
if {$reference eq ""} {
    fail "no reference pin in the path to [lindex $endpoints 0]"
}
say [format "reference_pin %s midway_ns %.4f" $reference [midway [get_pins $reference]]]
close $report

report_checks -path_delay max -to [get_pins [lindex $endpoints 0]] -format full_clock_expanded \
    -fields {slew cap} -digits 4 > $out.gate.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $out.setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 4 > $out.hold.rpt
puts "time_path: done"
