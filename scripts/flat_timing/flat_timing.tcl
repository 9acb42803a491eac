# Flat timing of ephraim_trig and its four lanes at one corner in one mode

proc fail {message} {
    puts "flat_timing: FAIL, $message"
    exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_LANE_NETLIST FLAT_TOP_NETLIST FLAT_LANE_SPEF
              FLAT_TOP_SPEF FLAT_LANE_SDC FLAT_TOP_SDC FLAT_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) \
                  $::env(FLAT_LANE_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SDC) $::env(FLAT_TOP_SDC)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set root [pwd]
file mkdir $out
set facts [open $out/facts.tsv w]
set started [clock seconds]

proc fact {args} {
    puts $::facts [join $args \t]
    flush $::facts
}

proc elapsed {phase} {
    fact time $phase [expr {[clock seconds] - $::started}]
}

proc ns {seconds} {
    if {$seconds eq "" || abs($seconds) > 1e-3} {
        return inf
    }
    return [format %.4f [expr {$seconds * 1e9}]]
}

proc name {object} {
    string map {\\ {}} [get_full_name $object]
}

# Lane budget
# The lane's SDC runs in an interpreter of its own, in which each SDC command
# only records its arguments. Any command that is not stubbed here stops the
# check, so a new kind of constraint in the lane's SDC cannot pass unread.
proc lane_budget {sdc mode ports} {
    set reader [interp create]
    $reader eval {
        proc unknown {args} {
            error "no reading of '[lindex $args 0]' in the lane's SDC"
        }
    }
    $reader eval [list set ::SIGNOFF_MODE $mode]
    $reader eval [list set ::lane_ports $ports]
    $reader eval {
        set ::budget {}
        set ::period ""
        set ::uncertainty {}
        set ::case {}

        proc pattern_ports {patterns} {
            set found {}
            foreach pattern $patterns {
                set glob [string map {[ \\[ ] \\]} $pattern]
                set matched [lsearch -all -inline -glob $::lane_ports $glob]
                if {![llength $matched]} {
                    error "get_ports $pattern matches no lane port"
                }
                lappend found {*}$matched
            }
            return $found
        }
        proc get_ports {patterns} { pattern_ports $patterns }
        proc get_clocks {name} { return $name }
        proc current_design {args} { return trig_lane }
        proc all_inputs {args} {
            lsearch -all -inline -not -exact $::lane_ports clk
        }
        proc create_clock {args} {
            set ::period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
        }
        proc set_clock_uncertainty {args} {
            foreach side {setup hold} {
                if {"-$side" in $args} {
                    dict set ::uncertainty $side [lindex $args 1]
                }
            }
        }
        proc set_case_analysis {value ports} {
            foreach port $ports {
                dict set ::case $port $value
            }
        }
        proc set_timing_derate {args} {}
        proc set_max_fanout {args} {}
        proc set_load {args} {}
        proc set_driving_cell {args} {}
        proc at_mean_arrival {clock} { list -clock $clock }

        proc port_delay {kind arguments} {
            set sides {max min}
            set words {}
            for {set at 0} {$at < [llength $arguments]} {incr at} {
                set word [lindex $arguments $at]
                switch -- $word {
                    -clock - -reference_pin { incr at }
                    -max { set sides max }
                    -min { set sides min }
                    -add_delay {}
                    default {
                        if {[string match -* $word] && ![string is double -strict $word]} {
                            error "$kind $word is not read by the budget"
                        }
                        lappend words $word
                    }
                }
            }
            if {[llength $words] != 2} {
                error "$kind $arguments: expected one delay and one list of ports"
            }
            lassign $words delay ports
            foreach port $ports {
                foreach side $sides {
                    dict set ::budget $port $kind $side $delay
                }
            }
        }
        proc set_input_delay {args} { port_delay input $args }
        proc set_output_delay {args} { port_delay output $args }
    }
    $reader eval {rename source sdc_source}
    $reader alias source ::lane_budget_source $reader
    $reader eval [list sdc_source $sdc]
    set result [dict create \
        budget [$reader eval {set ::budget}] \
        period [$reader eval {set ::period}] \
        uncertainty [$reader eval {set ::uncertainty}] \
        case [$reader eval {set ::case}]]
    interp delete $reader
    return $result
}

# Only the sign-off SDC library may be sourced, and its procedures are stubbed
proc lane_budget_source {reader file} {
    if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} {
        return
    }
    error "the lane's SDC sources $file"
}

if {[catch {

# Libraries and netlists
# Both netlists are read, and the lane is timed from its own cells, never
# from a Liberty view of it.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
if {[get_lib_cells -quiet */trig_lane] ne ""} {
    fail "a Liberty view of trig_lane is loaded"
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ephraim_trig
foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {$instance eq ""} {
        fail "no instance $lane"
    }
    if {[$instance is_leaf] || [[$instance cell] name] ne "trig_lane"} {
        fail "$lane is not a linked trig_lane"
    }
}
set black_boxes {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend black_boxes [name $instance]
    }
}
if {[llength $black_boxes]} {
    fail "[llength $black_boxes] instances have no cell model, for example [lindex $black_boxes 0]"
}
fact session $mode $corner
fact leaf_instances [llength [sta::network_leaf_instances]]
elapsed link

# Parasitics
# The top's SPEF comes first. Each lane's SPEF then adds its side of the port
# nets to the networks that the top's SPEF started at the lane pins.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
elapsed parasitics

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $out/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file
if {[regexp -all {Found \d+ } $annotation] != 2} {
    fail "cannot read report_parasitic_annotation"
}

proc owner {pin_name} {
    if {[regexp {^(u_lane[0-3])/} $pin_name -> lane]} {
        return $lane
    }
    return top
}

# A driver whose net has no load needs no parasitics
proc loaded {pin_name} {
    set object [get_pins -quiet $pin_name]
    if {$object ne ""} {
        set net [get_nets -quiet -of_objects $object]
    } elseif {[get_ports -quiet $pin_name] ne ""} {
        set net [get_nets -quiet $pin_name]
    } else {
        return 1
    }
    if {$net in {"" NULL}} {
        return 0
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {$other ne $object && ![$other is_hierarchical] && [get_property $other direction] eq "input"} {
            return 1
        }
    }
    return 0
}

# A second driver of a net, which the layout does not have, leaves the
# net partly unannotated in the timer
proc drivers {pin_name} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net in {"" NULL}} {
        return 0
    }
    set count 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![$pin is_hierarchical] && [get_property $pin direction] eq "output"} {
            incr count
        }
    }
    return $count
}

set shared {}
foreach group [concat top $lanes] {
    foreach count {unannotated unloaded partial} {
        set annotated($group,$count) 0
    }
}
set section unannotated
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ partially} $line]} {
        set section partial
        continue
    }
    if {![regexp {^( +)(\S.*)$} $line -> indent pin_name]} {
        continue
    }
    set group [owner $pin_name]
    if {$section eq "unannotated"} {
        if {[loaded $pin_name]} {
            incr annotated($group,unannotated)
        } else {
            incr annotated($group,unloaded)
        }
    } elseif {[string length $indent] > 1} {
        incr annotated($group,partial)
    } elseif {[drivers $pin_name] > 1} {
        lappend shared [string map {\\ {}} $pin_name]
    }
}
if {[llength $shared]} {
    fail "[llength $shared] nets have more drivers than the layout, for example at [lindex $shared 0]"
}
set unannotated_lanes {}
foreach group [concat top $lanes] {
    set nets [expr {$group eq "top" ? [llength [get_nets *]] : [llength [get_nets $group/*]]}]
    fact annotation $group $nets $annotated($group,unannotated) $annotated($group,partial) $annotated($group,unloaded)
    if {$annotated($group,unannotated) + $annotated($group,partial) > 0} {
        lappend unannotated_lanes "$group ($annotated($group,unannotated) drivers, $annotated($group,partial) loads)"
    }
}
if {[llength $unannotated_lanes]} {
    fail "unannotated nets in [join $unannotated_lanes {, }], listed in $out/annotation.txt"
}
elapsed annotation

# Clock arrival at the registers
# The sign-off SDC library measures the latency of every register's active edge,
# midway between early and late. Each group keeps its own registers, and the
# SRAMs stay out as they do where the library sees them as macros.
set sram_cells RM_IHPSG13_*

proc sram_pin {pin} {
    string match $::sram_cells [[[$pin instance] liberty_cell] name]
}

proc group_latencies {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
        fail "clock $clock gives [dict size $means] corners of latency, expected one"
    }
    set groups {}
    dict for {pin corners} $pins {
        if {![sram_pin $pin]} {
            dict set groups [owner [name $pin]] $pin [lindex [dict values $corners] 0]
        }
    }
    return [list $name $groups]
}

# The mean of one group and the register nearest it, by the rule of
# at_mean_arrival: the rising latency of a register whose clock is not
# inverted, ties going to the first name
proc nearest_mean {clock latencies} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set ranked {}
    dict for {pin seconds} $latencies {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} {
            continue
        }
        set time [lindex [dict values [dict get $rising $clock]] 0]
        lappend ranked [list [expr {abs($time - $mean)}] [sta::get_full_name $pin] $pin $time]
    }
    if {![llength $ranked]} {
        fail "$clock reaches every register of a group inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off full pin time
    dict create mean $mean registers [dict size $latencies] pin $pin label [name $pin] time $time
}

# The top's reference
# The top's SDC asks at_mean_arrival for the register its port delays count
# from. Over the flat design the library would take the mean over the lanes'
# registers as well, while the top's own run sees the lanes as macros and
# takes the mean over the top's registers. Once the SDC has sourced the
# library, at_mean_arrival answers from the top's registers alone.
proc top_mean_arrival {clock} {
    lassign [group_latencies $clock] name groups
    if {![dict exists $groups top]} {
        fail "$name reaches no register of the top"
    }
    set ::top_reference [nearest_mean $name [dict get $groups top]]
    list -clock $name -reference_pin [dict get $::top_reference pin]
}

rename ::source ::flat_source
proc ::source {args} {
    set code [catch {uplevel 1 [list ::flat_source {*}$args]} result options]
    if {[info procs ::at_mean_arrival] ne ""} {
        rename ::at_mean_arrival {}
        interp alias {} ::at_mean_arrival {} top_mean_arrival
    }
    return -options $options $result
}

# Constraints
# The top's SDC makes the clock propagated, through at_mean_arrival, once the
# tree is built.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
cd $root
set code [catch {read_sdc $::env(FLAT_TOP_SDC)} message]
rename ::source {}
rename ::flat_source ::source
if {$code} {
    fail "the top's SDC: [lindex [split $message \n] 0]"
}
if {![info exists ::top_reference]} {
    fail "the top's SDC takes no reference from at_mean_arrival"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated after the top's SDC"
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
fact propagated [lmap clock [all_clocks] { get_name $clock }]
fact reference top clk [dict get $::top_reference label] [ns [dict get $::top_reference time]] \
    [ns [dict get $::top_reference mean]] [dict get $::top_reference registers]
elapsed constraints

# Timing
sta::worst_slack_cmd max
sta::worst_slack_cmd min
sta::find_requireds
foreach side {max min} {
    fact worst $side [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]] \
        [sta::endpoint_violation_count $side]
}
elapsed timing

# Mean clock arrival at the registers of each lane and of the top, after timing
lassign [group_latencies clk] name groups
foreach group [concat top $lanes] {
    if {![dict exists $groups $group]} {
        fail "no register clock pin in $group"
    }
    set nearest [nearest_mean $name [dict get $groups $group]]
    fact mean $group [ns [dict get $nearest mean]] [dict get $nearest registers] \
        [dict get $nearest label] [ns [dict get $nearest time]]
}

# Clock insertion and skew
# Every register clock pin and every SRAM clock pin is a sink. A sink's
# insertion delay is the arrival of the rising edge of clk there, late for the
# largest and early for the smallest. Its skew latency lies midway between the
# two, as in the lane's own clock report, so that the derate of the path
# does not count as skew.
proc clock_latency {pin side} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return ""
    }
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
            lappend found [expr {[$path arrival] - [[sta::find_clock clk] time rise]}]
        }
    }
    $paths finish
    if {![llength $found]} {
        return ""
    }
    return [ns [tcl::mathfunc::$side {*}$found]]
}

proc extreme {group key value pin pick} {
    upvar #0 clock_extremes extremes
    if {![info exists extremes($group,$key)] || [tcl::mathfunc::$pick $value [lindex $extremes($group,$key) 0]] != [lindex $extremes($group,$key) 0]} {
        set extremes($group,$key) [list $value $pin]
    }
}

foreach group [concat top $lanes] {
    foreach kind {register sram sram_instance unclocked} {
        set sink_count($group,$kind) 0
    }
}
foreach instance [sta::network_leaf_instances] {
    if {[string match $sram_cells [[$instance liberty_cell] name]]} {
        incr sink_count([owner [name $instance]],sram_instance)
    }
}
set sink_file [open $out/clock_sinks.tsv w]
foreach pin [all_registers -clock_pins] {
    set pin_name [name $pin]
    set group [owner $pin_name]
    set kind [expr {[string match $sram_cells [[[$pin instance] liberty_cell] name]] ? "sram" : "register"}]
    set early [clock_latency $pin min]
    set late [clock_latency $pin max]
    if {$early in {"" inf} || $late in {"" inf}} {
        incr sink_count($group,unclocked)
        puts $sink_file [join [list $group $kind $pin_name - - -] \t]
        continue
    }
    incr sink_count($group,$kind)
    set middle [format %.4f [expr {($early + $late) / 2.0}]]
    puts $sink_file [join [list $group $kind $pin_name $early $late $middle] \t]
    extreme $group late $late $pin_name max
    extreme $group early $early $pin_name min
    extreme $group low $middle $pin_name min
    extreme $group high $middle $pin_name max
}
close $sink_file
foreach group [concat top $lanes] {
    set times {}
    foreach key {late early low high} {
        if {[info exists clock_extremes($group,$key)]} {
            lappend times {*}$clock_extremes($group,$key)
        } else {
            lappend times - -
        }
    }
    fact clock $group $sink_count($group,register) $sink_count($group,sram) $sink_count($group,sram_instance) \
        $sink_count($group,unclocked) {*}$times
}
elapsed clock

# Endpoints, one worst path each
set endpoints [open $out/endpoints.tsv w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        puts $endpoints [join [list $side [$end check_role] [ns [$end slack]] \
                                   [name [$end pin]] [name [get_property $end startpoint]]] \t]
    }
}
close $endpoints
elapsed endpoints


# Lane pins
# A port's arrival is read at its lane-side cell pins: the loads of an input
# port and the driver of an output port. The stretch of wire between the
# lane's edge and that pin is counted to the top. An input's required time is
# that of its lane-side loads. An output's required time is its arrival plus
# the worst slack at the top's loads of the port, so that lane cells on the
# same net do not count.
proc worst_times {pins} {
    set times [dict create arrival_max -inf arrival_min inf slack_max inf slack_min inf]
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        if {$vertex eq ""} {
            continue
        }
        foreach side {max min} pick {max min} {
            set path [sta::vertex_worst_arrival_path $vertex $side]
            if {$path ne "NULL" && [ns [$path arrival]] ne "inf"} {
                dict set times arrival_$side [tcl::mathfunc::$pick [dict get $times arrival_$side] [ns [$path arrival]]]
            }
            set path [sta::vertex_worst_slack_path $vertex $side]
            if {$path ne "NULL" && [ns [$path slack]] ne "inf"} {
                dict set times slack_$side [expr {min([dict get $times slack_$side], [ns [$path slack]])}]
            }
        }
    }
    return $times
}

proc leaf_pins {net direction} {
    set found {}
    if {$net in {"" NULL}} {
        return $found
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![$pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend found $pin
        }
    }
    return $found
}

proc known {value} {
    expr {abs($value) < 1e6}
}

set report_pins [open $out/ports.tsv w]
set lane_ports [lmap pin [get_pins u_lane0/*] { string range [name $pin] [string length u_lane0/] end }]
foreach lane $lanes {
    set inbound($lane) {}
    set outbound($lane) {}
    foreach port $lane_ports {
        set edge_pin [get_pins $lane/$port]
        set direction [get_property $edge_pin direction]
        set inner [get_nets -quiet $lane/$port]
        set drivers [llength [leaf_pins $inner output]]
        set cells [leaf_pins $inner [expr {$direction eq "input" ? "input" : "output"}]]
        set constant -
        foreach pin $cells {
            set value [sta::pin_sim_logic_value $pin]
            if {$value in {0 1}} {
                set constant $value
            }
        }
        set own [worst_times $cells]
        set arrival_max [dict get $own arrival_max]
        set arrival_min [dict get $own arrival_min]
        if {$direction eq "input"} {
            set slack_max [dict get $own slack_max]
            set slack_min [dict get $own slack_min]
        } else {
            set far [worst_times [leaf_pins [get_nets -quiet -of_objects $edge_pin] input]]
            set slack_max [dict get $far slack_max]
            set slack_min [dict get $far slack_min]
        }
        set required_max inf
        set required_min -inf
        if {[known $arrival_max] && [known $slack_max]} {
            set required_max [expr {$arrival_max + $slack_max}]
        }
        if {[known $arrival_min] && [known $slack_min]} {
            set required_min [expr {$arrival_min - $slack_min}]
        }
        if {$port ne "clk"} {
            if {$direction eq "input"} {
                lappend inbound($lane) $edge_pin
            } else {
                lappend outbound($lane) $edge_pin
            }
        }
        set times {}
        foreach value [list $arrival_max $required_max $slack_max $arrival_min $required_min $slack_min] {
            lappend times [expr {[known $value] ? [format %.4f $value] : "-"}]
        }
        puts $report_pins [join [list $lane $port $direction [llength $cells] $drivers $constant {*}$times] \t]
    }
}
close $report_pins
elapsed ports

# Paths across each lane's edge, through its hierarchical pins
set crossing [open $out/crossing.tsv w]
set reports $out/paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $reports
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $reports
foreach lane $lanes {
    foreach {way pins} [list into $inbound($lane) out_of $outbound($lane)] {
        foreach side {max min} {
            set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 5 -endpoint_path_count 1]
            foreach end $ends {
                # The path's pins run from its end back to its start and on through the launching clock
                set start [name [get_property $end startpoint]]
                set inside {}
                foreach pin [lmap pin [[$end path] pins] { name $pin }] {
                    if {[string match $lane/* $pin]} {
                        lappend inside $pin
                    }
                    if {$pin eq $start} {
                        break
                    }
                }
                set edge [expr {$way eq "into" ? [lindex $inside end] : [lindex $inside 0]}]
                puts $crossing [join [list $lane $way $side [ns [$end slack]] $start \
                                          [name [$end pin]] [expr {$edge eq "" ? "-" : $edge}]] \t]
            }
            report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 3 >> $reports
        }
    }
}
close $crossing
elapsed crossing

# Budget as the lane's SDC states it in this mode
set budget [lane_budget $::env(FLAT_LANE_SDC) $mode $lane_ports]
set budget_file [open $out/budget.tsv w]
puts $budget_file [join [list period [dict get $budget period]] \t]
foreach side {setup hold} {
    if {![dict exists $budget uncertainty $side]} {
        fail "the lane's SDC sets no $side uncertainty"
    }
    puts $budget_file [join [list uncertainty $side [dict get $budget uncertainty $side]] \t]
}
dict for {port delays} [dict get $budget budget] {
    dict for {kind sides} $delays {
        dict for {side delay} $sides {
            puts $budget_file [join [list delay $port $kind $side $delay] \t]
        }
    }
}
dict for {port value} [dict get $budget case] {
    puts $budget_file [join [list case $port $value] \t]
}
close $budget_file

# Clear of the link and trigger outputs
# This comes last, since the timer's path searches with -from and -to leave
# arrivals behind that the port figures above must not see.
# Their registers clear synchronously, on a path from the reset synchronizer
# through the reset tree to each register's data input. In mode shift
# test_mode bypasses the synchronizer, and no such path is timed.
set output_ports [get_ports {trig_o trig_time_o* rec_valid_o rec_data_o* rec_link_o}]
set output_registers {}
foreach end [find_timing_paths -path_delay max -to $output_ports -group_path_count 100000 -endpoint_path_count 1] {
    lappend output_registers [[get_property $end startpoint] instance]
}
set output_registers [lsort -unique $output_registers]
# The synchronizer's second stage by name, among the registers only, since
# the flow names the tie cell of its reset pin after it
set synchronizer {}
foreach cell [all_registers -cells] {
    if {[string match {u_reset_sync.second_stage*} [get_full_name $cell]]} {
        lappend synchronizer $cell
    }
}
if {[llength $synchronizer] != 1} {
    fail "[llength $synchronizer] cells match the reset synchronizer's second stage"
}
set clear_file [open $out/output_clear.tsv w]
puts $clear_file [join [list registers [llength $output_registers]] \t]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -from $synchronizer -to $output_registers \
                     -group_path_count 100000 -endpoint_path_count 1] {
        puts $clear_file [join [list $side [ns [$end slack]] [name [$end pin]]] \t]
    }
}
close $clear_file
elapsed output_clear

elapsed end
fact end
close $facts

} message]} {
    fail [lindex [split $message \n] 0]
}
puts "flat_timing: session $mode $corner done in [expr {[clock seconds] - $started}] s"
