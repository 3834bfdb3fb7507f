# Worst slack of every bus segment in one flat timing session of fte_top (OpenSTA). The set-up
# follows flow/flat/timing.tcl: both netlists, the slice's parasitics once for each instance, the
# top's SDC with its clocks propagated.

set mode $::env(BUSPLAN_MODE)
set corner $::env(BUSPLAN_CORNER)
set out $::env(BUSPLAN_OUT)

# libraries and netlists
source flow/lib/platform.tcl
source flow/fte_slice/setup.tcl
suppress_msg 1111 1212
foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros $corner]] {
    read_liberty $lib
}
read_verilog $::env(BUSPLAN_SLICE_NETLIST)
read_verilog $::env(BUSPLAN_TOP_NETLIST)
link_design fte_top

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fte_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} {
    error "expected 8 instances of fte_slice, found [llength $slices]"
}

# parasitics
read_spef $::env(BUSPLAN_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(BUSPLAN_SLICE_SPEF)
}

# constraints, as the flat sessions read them
suppress_msg 1010
set ::clock_tree_built 1
source flow/flat/top_sdc.tcl
read_top_flat_sdc $out/fte_top.${mode}_$corner.sdc
set_propagated_clock [all_clocks]
dict for {name reference} $references {
    puts "busplan: $name port delays from [lindex $reference 0]"
}

# OpenSTA passes no edge through an ICG whose test enable is held at 1, so in shift mode scan_en is
# set free, as the flat sessions do.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# The SRAMs have a typical view only and get the slice SDC's derate, which the top's SDC can't set.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Every name in a query must be found, or the session fails. The names come from the routed
# database with their brackets escaped. OpenSTA matches such a name on its own but not in a list,
# so the escapes are taken out.
proc objects {command names} {
    if {![llength $names]} {
        error "busplan: a query has an empty list for $command"
    }
    set names [lmap name $names { string map {\\ {}} $name }]
    set found [$command -quiet $names]
    if {[llength $found] != [llength $names]} {
        set missing [lmap name $names { expr {[llength [$command -quiet [list $name]]] ? [continue] : $name} }]
        error "busplan: [llength $missing] of [llength $names] names not found by $command, first [lindex $missing 0]"
    }
    return $found
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set rows [list "query,check,slack_ps,startpoint,endpoint"]

proc query {id args} {
    global side check rows
    set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    foreach {option names} $args {
        switch -- $option {
            -from_cells { lappend options -from [objects get_cells $names] }
            -from_ports { lappend options -from [objects get_ports $names] }
            -through { lappend options -through [objects get_pins $names] }
            -to_pins { lappend options -to [objects get_pins $names] }
            -to_ports { lappend options -to [objects get_ports $names] }
            default { error "busplan: query $id has an unknown option $option" }
        }
    }
    set worst ""
    foreach path_end [find_timing_paths {*}$options] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
        }
    }
    if {$worst eq ""} {
        lappend rows "$id,$check,,,"
    } else {
        lassign $worst slack startpoint endpoint
        lappend rows [join [list $id $check [format %.1f $slack] $startpoint $endpoint] ,]
    }
}

source $::env(BUSPLAN_QUERIES)

set channel [open $out/slack_${mode}_$corner.csv w]
puts $channel [join $rows \n]
close $channel
puts "busplan: [expr {[llength $rows] - 1}] queries, $mode $corner, in $out/slack_${mode}_$corner.csv"
