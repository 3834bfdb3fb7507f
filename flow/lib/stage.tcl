# Shared steps of the OpenROAD stages, run with FLOW_BLOCK, FLOW_SETUP, FLOW_OUT and FLOW_THREADS set

source flow/lib/platform.tcl
source $::env(FLOW_SETUP)
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)
set stage_start [clock milliseconds]

proc read_physical_views {} {
    global tech_lef vts macros
    read_lef $tech_lef
    foreach lef [concat [cell_lefs $vts] [macro_lefs $macros]] {
        read_lef $lef
    }
}

proc read_timing_views {corner} {
    global vts macros platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros $corner]] {
        read_liberty $lib
    }
}

# Several corners in one session, for repair: setup binds at the slow one, hold at the fast one
proc read_corner_views {corners} {
    global vts macros platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros $corner]] {
            read_liberty -corner $corner $lib
        }
    }
}

# A mode's SDC. The shift SDC holds scan_en at 1, and OpenSTA then passes no clock edge through a
# clock gate, so at_mean_arrival would choose the port delays' reference register from the
# registers outside the gates alone, while sign-off counts every register. On the top of commit
# c35cdea the flow chose g_return[2].g_station.u_station.out_res_data[8] at FF and sign-off
# u_evict_merger.g_slice[2].u_fifo.entry_tag[8], 3.6 ps earlier, and sign-off read cfg_wdata[31]
# to port_wdata[31] at -2.7 ps of hold where the flow read +0.9 ps on the same parasitics. In shift
# mode the ports of repair_free_ports (held at 1 there) are therefore set free while the reference
# is chosen, as flow/flat/timing.tcl does, and held again after.
proc read_mode_sdc {mode} {
    global sdc out repair_free_ports
    if {$mode ne "shift" || ![info exists repair_free_ports] || ![llength $repair_free_ports]} {
        read_sdc $sdc($mode)
        return
    }
    set channel [open $sdc($mode)]
    set text [read $channel]
    close $channel
    if {![regsub -all {\mat_mean_arrival\M} $text at_mean_arrival_counting_gates text]} {
        read_sdc $sdc($mode)
        return
    }
    set copy $out/[file rootname [file tail $sdc($mode)]].reference.sdc
    set channel [open $copy w]
    puts $channel "# $sdc($mode) as flow/lib/stage.tcl reads it, the reference chosen over every register"
    puts $channel $text
    close $channel
    read_sdc $copy
}

proc at_mean_arrival_counting_gates {clock} {
    global repair_free_ports
    foreach port $repair_free_ports {
        unset_case_analysis [get_ports $port]
    }
    set reference [at_mean_arrival $clock]
    foreach port $repair_free_ports {
        set_case_analysis 1 [get_ports $port]
    }
    return $reference
}

# The stage's database with the function-mode constraints (or another mode's), at the slow corner
# unless more are named. Once the tree is built (::clock_tree_built), the clocks are propagated and
# the SDC's port budgets count from the registers' mean arrival.
#
# The SDC picks its reference register for the budgets (at_mean_arrival) from the arrivals of the
# session as it reads the SDC, and keeps it. A SPEF named here is therefore read before the SDC,
# as sign-off reads it. On run r11b the SDC read before the parasitics took a register 684 ps
# down the tree for the mean, where the extracted mean lies at 660 ps, and the flow read
# icmp_carried[64] to icmp_data[85] at +11.1 ps where sign-off read -12.7 ps.
proc open_stage {odb {corners slow} {spef ""} {mode func}} {
    global out sdc platform_dir dont_use_cells
    read_db $out/$odb
    if {[llength $corners] > 1} {
        read_corner_views $corners
    } else {
        read_timing_views $corners
    }
    if {$spef ne ""} {
        if {[llength $corners] > 1} {
            foreach corner $corners {
                read_spef -corner $corner $spef
            }
        } else {
            read_spef $spef
        }
    }
    read_mode_sdc $mode
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Setting a port's case analysis free, so that the paths it selects are repaired too. With
# scan_en free, the shift paths from QN to SI get hold repair at the function clock.
proc free_ports {ports} {
    foreach port $ports {
        unset_case_analysis [get_ports $port]
    }
}

proc report_timing_summary {name} {
    global out
    set file $out/reports/$name.timing.txt
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    set channel [open $file a]
    puts $channel "setup violations [sta::endpoint_violation_count max]"
    puts $channel "hold violations [sta::endpoint_violation_count min]"
    close $channel
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary >> $file
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $file
    puts "timing $name: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]\
 hold [format %.1f [sta::worst_slack -min]] setup_violations [sta::endpoint_violation_count max]\
 hold_violations [sta::endpoint_violation_count min]"
}

proc save_stage {name} {
    global out stage_start
    write_db $out/$name.odb
    set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
    set file [open $out/reports/$name.summary.txt w]
    puts $file "stage $name"
    puts $file "run_time_s $seconds"
    puts $file "instances [llength [[ord::get_db_block] getInsts]]"
    puts $file [report_design_area_line]
    close $file
    puts "stage $name written in $seconds s"
}

# Cells, taps and macros over the core, in percent
proc utilization_pct {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    expr {100.0 * $area / (double([$core dx]) * [$core dy])}
}

proc report_design_area_line {} {
    sta::redirect_string_begin
    report_design_area
    return [string trim [sta::redirect_string_end]]
}

# Worst slew at the registers' and macros' clock pins over the loaded corners. The SDC sets no
# clock-path slew limit, so this is reported and not judged.
proc report_clock_slew {name} {
    global out
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    set channel [open $out/reports/$name.clock.txt a]
    puts $channel [format "clock pin slew, worst over the loaded corners: %.1f ps at %s" $worst $where]
    close $channel
    puts [format "clock slew $name: %.1f ps at %s" $worst $where]
}

