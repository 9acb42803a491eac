# Stand-in cells for the pins of upright SRAMs during global placement
#
# The global placer turns a macro's pin offsets about the centre of the
# unturned master but adds them to the corner of the turned outline. For an
# SRAM in R90 or R270 it therefore sees every pin 360 um east and 360 um south
# of where it is, and pulls the port registers and tie cells there. While it
# runs, each signal pin of a turned macro hands its net to a fixed inverter at
# the same spot, on its input where the macro loads the net and on its output
# where the macro drives it. The inverters are not buffers, so that buffer
# removal leaves them alone. Repair may size them or buffer their nets, so each
# macro pin takes back whichever net its stand-in ends on.

proc lane_standins_in {} {
    set block [ord::get_db_block]
    set ::lane_standins {}
    set index 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net_name [$net getName]
            set name "lane_standin_$index"
            incr index
            set port [expr {[$iterm isOutputSignal] ? "Y" : "A"}]
            disconnect_pin $net_name $pin
            make_instance $name sg13g2_inv_1
            connect_pin $net_name $name/$port
            set standin [$block findInst $name]
            $standin setLocation [expr {round($x)}] [expr {round($y)}]
            $standin setPlacementStatus FIRM
            lappend ::lane_standins [list $pin $name $port]
        }
    }
    puts "stand-in cells: [llength $::lane_standins] macro pins handed over"
}

proc lane_standins_out {} {
    if {![info exists ::lane_standins]} {
        return
    }
    set block [ord::get_db_block]
    foreach standin $::lane_standins {
        lassign $standin pin name port
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 931 "stand-in $name for $pin is gone"
        }
        set net_name [[[$inst findITerm $port] getNet] getName]
        disconnect_pin $net_name $name/$port
        delete_instance $name
        connect_pin $net_name $pin
    }
    puts "stand-in cells: [llength $::lane_standins] macro pins restored"
    unset ::lane_standins
}

lane_standins_in
