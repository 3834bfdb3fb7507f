# fte_top routing clean-up round after the last ECO round: the cells beside each violation that the
# detailed router left in 5_7_eco.drc.rpt are moved a little, among locked ones, buffers that drive
# pins close to the slew limit are resized, and their nets and the violations' nets are routed
# again (5_8_eco.odb). Registers whose shift-mode hold lies under eco_clean_shift_hold_ps at a
# corner get a buffer in front of them (below). It repairs nothing else.
#
# The router can end a round with violations it cannot clear where new cells crowd one row: on the
# budget round of commit cdc9dba (213 repeaters and drivers for the late budgets beside the 247
# delay buffers at slices 1 and 5) it ended its 64 iterations with 31 violations, shorts and cut
# spacing on M2 to V4 beside new cells at those slices' pin edges. Drawing the same nets again on
# the same placement gives the router the same pins to reach, so the cells with a pin on a
# violation's nets within eco_clean_reach_um of it move: the legalizer places them again with
# eco_clean_padding sites clear on either side, every other cell locked. Hardened blocks, taps and
# tie cells stay.
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/fte_top/route_layers.tcl
source flow/fte_top/clock_procs.tcl

set eco_clean_from [expr {[info exists ::env(FLOW_CLEAN_FROM)] ? $::env(FLOW_CLEAN_FROM) : "5_7_eco"}]
set eco_clean_stage [expr {[info exists ::env(FLOW_CLEAN_STAGE)] ? $::env(FLOW_CLEAN_STAGE) : "5_8_eco"}]
# FLOW_CLEAN_VIOLATIONS_ONLY=1: a second pass of the round on its own result, which moves the cells
# beside the router's violations and routes their nets again, and nothing else
set eco_clean_violations_only [expr {[info exists ::env(FLOW_CLEAN_VIOLATIONS_ONLY)] && $::env(FLOW_CLEAN_VIOLATIONS_ONLY)}]
set eco_clean_reach_um 3.0
set eco_clean_padding 2

open_stage $eco_clean_from.odb $repair_corners $out/$eco_clean_from.spef func
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# the violations: the nets they name and their boxes, in database units
set report_file $out/reports/$eco_clean_from.drc.rpt
if {![file exists $report_file]} { error "eco clean: no router report $report_file" }
set file [open $report_file]
set report [read $file]
close $file
set violations {}
set nets {}
set net_name ""
foreach line [split $report \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        set names [lmap source $sources { expr {[string match net:* $source] ? [string range $source 4 end] : [continue]} }]
        continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $unit)} }]
        lappend violations [list $box $names]
        foreach name $names { dict set nets $name 1 }
        continue
    }
    if {[regexp {^violation type:} $line]} { set names {} ; continue }
    if {[string trim $line] ne ""} { error "eco clean: unparsed line in $report_file: $line" }
}
puts "eco clean: [llength $violations] violations in $report_file, on [dict size $nets] nets"

# the movable cells with a pin on a violation's signal nets near it
set reach [expr {round($eco_clean_reach_um * $unit)}]
set moving [dict create]
foreach violation $violations {
    lassign $violation box names
    lassign $box x0 y0 x1 y1
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED} || [regexp {^(TAP|TIE)} [$master getName]]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] < $x0 - $reach || [$cell xMin] > $x1 + $reach
                    || [$cell yMax] < $y0 - $reach || [$cell yMin] > $y1 + $reach} continue
            dict set moving [$inst getName] 1
        }
    }
}
puts "eco clean: [dict size $moving] cells to move: [dict keys $moving]"

if {!$eco_clean_violations_only} {
# Slews. The budget round times no slew, and its routing moves long nets by the register port's
# north pins: on the second run of the round (commit c86a582) sign-off read cfg_rdata[29] at
# 328 ps of slew at SS against 320 ps, where the run before had passed. Each buffer that drives a
# pin with more than eco_clean_slew_ps on the budget round's extraction moves up three sizes, and
# moves and is routed like the cells above. The limit is lowered in this session alone, which
# repairs nothing by it.
set eco_clean_slew_ps 280
set eco_clean_buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set_max_transition $eco_clean_slew_ps [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set resized 0
set swapped 0
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} continue
    if {[llength [get_pins -quiet $pin]]} {
        set net [get_nets -of_objects [get_pins $pin]]
    } elseif {[llength [get_ports -quiet $pin]]} {
        set net [get_nets -quiet $pin]
    } else {
        error "eco clean: slew violator $pin is neither a pin nor a port"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
        puts "eco clean: $pin at $slew ps, driven by a port, left"
        continue
    }
    # The database keeps the brackets of generated instance names escaped and the timer's full
    # name does not, so the cell is passed on as the timer's object and named as the database
    # names it, which get_cells also takes.
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[dict exists $moving $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        # A logic gate, such as the AND of test_mode and clk_scan that synthesis shares between
        # the two clock muxes: on the release candidate of commit 026ff44 it sat beside the core's
        # mux, 284 um of wire from the port's, and sign-off read 322.5 ps at that mux's B pin at
        # SS against 320 ps, while this round's estimate read 305.5 ps. Its low-threshold twin has
        # the same footprint and pins, so it takes the cell's place without a move or new wires:
        # the same extraction then read 313.3 ps.
        if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
            replace_cell $cell $twin
            incr swapped
            puts "eco clean: $pin at $slew ps: $name $master to $twin in place"
        } else {
            puts "eco clean: $pin at $slew ps, driven by $name ($master), left"
        }
        continue
    }
    set index [lsearch $eco_clean_buffers $size]
    if {$index < 0} {
        puts "eco clean: $pin at $slew ps, driven by $name ($master), left"
        continue
    }
    set larger [lindex $eco_clean_buffers [expr {min($index + 3, [llength $eco_clean_buffers] - 1)}]]_ASAP7_75t_$flavour
    if {$larger eq $master} continue
    replace_cell $cell $larger
    dict set moving $name 1
    incr resized
    puts "eco clean: $pin at $slew ps: $name $master to $larger"
}
set_max_transition 320 [current_design]
puts "eco clean: $resized buffers resized and $swapped gates swapped to their low-threshold twin for slew"
} else {
    set resized 0
    set swapped 0
}

if {!$eco_clean_violations_only} {
# Shift-mode hold. The shift round (5_4_eco) repairs shift hold with a margin, but its buffers' wires
# and the function rounds after it move those paths again, and the rounds time the corners together
# while sign-off times them one at a time: on the top of commit c35cdea the shift round ended at
# +2.7 ps and sign-off read cfg_wdata[31] to port_wdata[31] at -2.7 ps at FF (the reference of the
# port delays then also differed; see read_mode_sdc in flow/lib/stage.tcl). Each corner of the
# round's extraction is timed in shift mode in a session of its own (flow/fte_top/shift_hold_ends.tcl),
# and every endpoint under eco_clean_shift_hold_ps there gets a BUFx2 in front of it, where its
# function-mode setup slack in this session is at least eco_clean_shift_setup_ps. The buffers move and
# are routed like the cells above.
set eco_clean_shift_hold_ps 10
set eco_clean_shift_setup_ps 20
set shift_ends [dict create]
foreach corner $repair_corners {
    set ends_file $out/reports/$eco_clean_stage.shift_hold_$corner.txt
    file delete $ends_file
    set ::env(FLOW_SHIFT_STAGE) $eco_clean_from
    set ::env(FLOW_SHIFT_CORNER) $corner
    set ::env(FLOW_SHIFT_HOLD_PS) $eco_clean_shift_hold_ps
    set ::env(FLOW_SHIFT_ENDS) $ends_file
    if {[catch {exec openroad -no_splash -threads $::env(FLOW_THREADS) -exit flow/fte_top/shift_hold_ends.tcl \
            > $out/logs/$eco_clean_stage.shift_hold_$corner.log 2>@1} message] || ![file exists $ends_file]} {
        error "eco clean: the shift-mode hold session at $corner failed ($out/logs/$eco_clean_stage.shift_hold_$corner.log): $message"
    }
    set channel [open $ends_file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+) ([-0-9.]+)$} $line -> pin hold]} { error "eco clean: unparsed line in $ends_file: $line" }
        if {![dict exists $shift_ends $pin] || $hold < [dict get $shift_ends $pin]} { dict set shift_ends $pin $hold }
    }
    close $channel
}
puts "eco clean: [dict size $shift_ends] shift-mode hold endpoints under $eco_clean_shift_hold_ps ps"
set shift_touches {}
dict for {name hold} $shift_ends {
    set pin [get_pins -quiet $name]
    set setup [expr {[llength $pin] ? [get_property $pin slack_max] : 0.0}]
    if {![llength $pin] || $setup < $eco_clean_shift_setup_ps} {
        puts [format "eco clean: shift hold at %s left at %.1f ps, function setup slack %.1f ps" $name $hold $setup]
        continue
    }
    lappend shift_touches [list $name $hold $setup]
}

} else {
    set shift_touches {}
}
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route_layers_begin
global_route -start_incremental
set serial 0
foreach touch $shift_touches {
    lassign $touch name hold setup
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set buffer shift_hold_touch_$serial
    insert_buffer -buffer_cell [cell_name BUFx2 $vts] -load_pins [get_pins $name] -buffer_name $buffer \
        -net_name ${buffer}_net -location [list [expr {$x / $unit}] [expr {$y / $unit}]]
    # insert_buffer may add a number to the names that it is given: the buffer is found as the
    # register pin's new driver
    set inserted ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set inserted [[$other getInst] getName] }
    }
    if {![string match ${buffer}* $inserted]} { error "eco clean: no buffer in front of $name after insert_buffer" }
    dict set moving $inserted 1
    incr serial
    puts [format "eco clean: %s in front of %s, shift hold %.1f ps, function setup slack %.1f ps" $inserted $name $hold $setup]
}

if {!$eco_clean_violations_only} {
# Port budgets again, on the budget round's own extraction. The budget round judges the slice pins
# on the database before it and then routes its cells, and that routing can move the slices' clocks:
# on the release candidate of commit 026ff44 it routed the clock net from clkbuf_slice_row0_half0
# to slices 0 and 1 again with 27% more capacitance, slice 1's clk pin came 13.7 ps later at FF,
# and flat timing read ctl_quota[1] at 5.1 ps and disp_data[120] at 8.8 ps after slice 1's mean
# clock against the minimum of 15 ps, where the round had left them at 31 ps or more. The round's
# own procedures (flow/fte_top/eco_budget.tcl), with its margins, run again here with the clocks
# as routed: delay buffers in front of slice inputs under the early minimum, and a repeater and a
# stronger driver on a slice input near its late budget whose net the round did not mend. Their
# cells are placed and routed like the cells above.
set eco_budget_procs_only 1
set eco_budget_prefix clean_budget
source flow/fte_top/eco_budget.tcl
set eco_budget_figures [slice_budgets]
set eco_period_ps [get_property [get_clocks clk] period]
set eco_budget_serial 0
set eco_budget_late_serial 0

# West feedthrough skew. A slice's west feedthrough inputs come from its west neighbour's north
# edge, so their late side carries the clock skew between the two slices. On the release candidate
# of commit 026ff44 the branch of the tree from clkbuf_slice_row1 to clkbuf_slice_row1_half0 was
# routed on M4 (174 um) where the branch to row1_half1 took M6: 85 against 49 ps of wire at SS, and
# 259 ps of slew at row1_half0. Slices 4 and 5 were clocked 46.6 ps after slice 6 at SS, and flat
# timing read u_slice_6/ft_w_res_data[21] at 324.4 ps of its 310 ps budget (328.3 ps in shift
# mode), after the budget round's repeater and driver. A slice whose west feedthrough inputs read
# over their budget here has the buffers of the slice tree that clock it and at most one other
# slice swapped to their regular-threshold twin (same footprint, no new wires), the upstream one
# first, until its worst such input lies eco_clean_skew_margin_ps inside the budget. A swap that
# leaves setup slack under eco_clean_skew_setup_ps at any of the delayed slices' outputs is taken
# back: slice 6's ft_e_res_valid reaches the result merger's clock gate with 37.0 ps in flat timing.
# On that extraction, RVT twins of clkbuf_slice_row1_half1 and clkbuf_slice_6 clocked slice 6 24.1
# and 14.3 ps later at SS (9.8 and 6.0 ps at FF). The early side that the later clock costs is
# lifted by the budget procedures below, which time the new clocks.
set eco_clean_skew_margin_ps 10
set eco_clean_skew_setup_ps 10

# the clk pins of slices that a clock buffer reaches through buffers
proc slice_clock_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set master [$next getMaster]
                if {[$master getName] eq "fte_slice"} {
                    lappend sinks [$next getName]
                } elseif {[string match BUF* [$master getName]]} {
                    lappend queue $next
                }
            }
        }
    }
    return $sinks
}

# the worst late outside delay over a slice's west feedthrough inputs, and the pin
proc west_feedthrough_worst {slice} {
    set means [list [expr {[clock_arrival_ps $slice/clk fast] + [slice_mean_after_pin fast]}] \
                    [expr {[clock_arrival_ps $slice/clk slow] + [slice_mean_after_pin slow]}]]
    set worst -1e9
    set where ""
    foreach pin [get_pins -of_objects [get_cells $slice] -filter "direction == input"] {
        if {![string match ft_w_* [get_property $pin lib_pin_name]]} continue
        set outside [pin_outside_ps [get_full_name $pin] input $means]
        if {$outside eq ""} continue
        if {[lindex $outside 1] > $worst} {
            set worst [lindex $outside 1]
            set where [get_full_name $pin]
        }
    }
    list $worst $where
}

# the worst setup slack at the outputs of some slices
proc slice_output_setup {slices} {
    set worst 1e9
    foreach slice $slices {
        foreach pin [get_pins -of_objects [get_cells $slice] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set budget_west [dict get $eco_budget_figures feedthrough_west_outside_ps]
set skew_swaps 0
foreach slice [lsort [lmap cell [get_cells -filter "ref_name == fte_slice" *] { get_full_name $cell }]] {
    lassign [west_feedthrough_worst $slice] worst where
    if {$where eq "" || $worst <= $budget_west} continue
    puts [format "eco clean: %s reads %.1f ps of %.0f at SS" $where $worst $budget_west]
    # the slice tree's buffers from the slice up, while they clock at most two slices
    set chain {}
    set pin [$block findITerm $slice/clk]
    while {1} {
        set driver ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set sinks [slice_clock_sinks $driver]
        if {[llength $sinks] > 2} break
        lappend chain [list $driver $sinks]
        set pin [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    }
    foreach entry [lreverse $chain] {
        if {$worst <= $budget_west - $eco_clean_skew_margin_ps} break
        lassign $entry driver sinks
        set master [[$driver getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} continue
        replace_cell [$driver getName] $twin
        set setup [slice_output_setup $sinks]
        lassign [west_feedthrough_worst $slice] after where
        if {$setup < $eco_clean_skew_setup_ps} {
            replace_cell [$driver getName] $master
            puts [format "eco clean: %s to %s would leave %.1f ps of setup at the outputs of %s, taken back" \
                [$driver getName] $twin $setup [join $sinks ", "]]
            continue
        }
        puts [format "eco clean: %s %s to %s in place: %s %.1f ps, outputs of %s at %.1f ps of setup" \
            [$driver getName] $master $twin $where $after [join $sinks ", "] $setup]
        set worst $after
        incr skew_swaps
    }
}
puts "eco clean: $skew_swaps slice clock buffers swapped for the west feedthrough"
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] [[$inst getMaster] getWidth] }
puts "eco clean: [speed_late_slice_inputs] slice inputs within ${eco_budget_late_fix_margin_ps} ps of their late budget mended"
puts "eco clean: [lift_slice_boundaries] delay buffers at slice pins for the budgets' early side"
# new cells, and drivers resized to another width, are placed again
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name] || [dict get $existing $name] != [[$inst getMaster] getWidth]} {
        dict set moving $name 1
    }
}
} else {
    set skew_swaps 0
}
if {![llength $violations] && ![dict size $moving] && !$swapped && !$skew_swaps} {
    # nothing to clean: the round's database and extraction stand as they are
    global_route -end_incremental
    global_route_layers_end
    puts "eco clean: nothing to clean"
    save_stage $eco_clean_stage
    file copy -force $out/$eco_clean_from.spef $out/$eco_clean_stage.spef
    file copy -force $report_file $out/reports/$eco_clean_stage.drc.rpt
    report_timing_summary $eco_clean_stage
    exit
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set before [dict create]
foreach name [dict keys $moving] {
    dict set before $name [[$block findInst $name] getLocation]
}
if {[dict size $moving]} {
    set_placement_padding -instances [get_cells [dict keys $moving]] -left $eco_clean_padding -right $eco_clean_padding
    detailed_placement
    set_placement_padding -instances [get_cells [dict keys $moving]] -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# the moved cells' nets and the violations' nets lose their wires
set cleared [dict create]
dict for {name location} $before {
    set inst [$block findInst $name]
    puts "eco clean: $name from [lmap v $location { expr {$v / $unit} }] to [lmap v [$inst getLocation] { expr {$v / $unit} }] um"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set cleared [$net getName] 1 }
    }
}
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set cleared $name 1 }
}
foreach name [dict keys $cleared] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco clean: [dict size $cleared] nets to route again"
global_route -end_incremental
global_route_layers_end
check_placement -verbose
global_connect

# A pin without an access point (DRT-1231) stops the router: as in flow/fte_top/eco.tcl, its
# instance's nets lose their wires, the cell moves a site clear of its neighbours, and the router
# runs again, a few times at most.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $out/reports/$eco_clean_stage.drc.rpt -verbose 1} message]} break
    set pin ""
    if {[file exists $out/logs/$eco_clean_stage.log]} {
        set file [open $out/logs/$eco_clean_stage.log]
        foreach line [split [read $file] \n] {
            regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
        }
        close $file
    }
    if {$attempt >= 6 || $pin eq ""} { error "eco clean: detailed route stopped: $message" }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { error "eco clean: detailed route stopped at $pin, which is not found" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    set others {}
    foreach other [$block getInsts] {
        if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend others $other
        }
    }
    set_placement_padding -instances [get_cells [$inst getName]] -left 1 -right 1
    global_route_layers_begin
    global_route -start_incremental
    detailed_placement
    set_placement_padding -instances [get_cells [$inst getName]] -left 0 -right 0
    global_route -end_incremental
    global_route_layers_end
    foreach other $others {
        $other setPlacementStatus PLACED
    }
    puts "eco clean: detailed route stopped at $pin without an access point; the cell moved to [$inst getLocation]"
}

set file [open $out/reports/$eco_clean_stage.drc.rpt]
set left [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco clean: $left router violations left"

report_design_area
save_stage $eco_clean_stage

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$eco_clean_stage.spef
foreach corner $repair_corners {
    read_spef -corner $corner $out/$eco_clean_stage.spef
}
report_timing_summary $eco_clean_stage
