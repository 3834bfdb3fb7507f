# fte_top ECO stage on the routed top: setup, hold and slew repair on extracted parasitics, the new
# and resized cells placed among locked ones, and the changed nets routed again (5_3_eco.odb). It
# follows the slice's stage (flow/eco.tcl), with the top's global routing layers
# (flow/fte_top/route_layers.tcl) for the changed nets' guides.
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/fte_top/route_layers.tcl
source flow/fte_top/clock.tcl
source flow/fte_top/clock_procs.tcl

# Hold fixes use the buffers of the stages before, whose pins the router reached throughout the
# routed top. With the HB delay cells freed, as in the slice's stage, the round on run r8 stopped
# three times on a pin without an access point (DRT-1231) beside its new cells.
set eco_hold_cells {}

# The ECO repairs on extracted parasitics, the same that sign-off reads, so it needs less hold
# margin than the stages before it.
set eco_hold_margin_ps 10
# Hold buffers go only where setup keeps this much, since their new nets are judged without wires
# until the round is routed (see the rounds below).
set eco_hold_setup_margin_ps 40
set eco_hold_buffer_pct 5
set eco_setup_iterations 300

# A port leaf this much before its domain's port registers' mean gets a delay buffer (see below);
# sign-off allows 5% of the period, 45 ps for clk.
set eco_port_early_ps 30
# In the skew round, a port register this much before that mean gets a delay buffer of its own
set eco_port_register_early_ps 40

# Buffer sizes, from small to large, for drivers whose loads miss the slew limit
set eco_slew_buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set eco_slew_rounds 7

# Rounds
#
# The first round repairs the routed database on parasitics extracted in a session of their own
# (flow/extract.tcl) and writes 5_3_eco.odb with its extracted parasitics. Its new cells' nets have
# no extracted parasitics while it repairs, and their routed wires can cost setup: on run r10 the
# round's hold buffers on the icmp_ready paths, judged without their wires, took setup from +8.5 to
# -68.4 ps once routed. A second round (FLOW_ECO_ROUND=2) repairs 5_3_eco.odb on the first round's
# extracted parasitics and writes 5_4_eco.odb.
set eco_round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
if {$eco_round == 1} {
    set eco_from 5_2_route
    set eco_spef $out/5_3_eco.before.spef
} else {
    set eco_from 5_[expr {$eco_round + 1}]_eco
    set eco_spef $out/$eco_from.spef
}
set eco_stage_name 5_[expr {$eco_round + 2}]_eco

# Modes
#
# A round repairs the function mode's setup, hold and slews, with FLOW_ECO_MODE=shift the shift
# mode's hold alone, and with FLOW_ECO_MODE=slew the function mode's slews and setup, by sizes
# only, without hold buffers. Without FLOW_ECO_MODE the rounds take the modes of eco_round_modes
# in turn. The shift round's hold buffers can cost function-mode setup, since the shift mode's
# clock reaches the registers through the other input of the clock multiplexers: on run r11 its 8
# buffers left the icmp_ready paths 5.7 ps short at SS in function mode, hence the slew round
# after it. In shift mode both clock domains take clk_scan, and the register port's registers
# reach the core's access registers within one cycle of it: on run r11 before its ECO those paths
# missed hold by up to 72.5 ps at SS (50 endpoints) in shift mode only, since in function mode
# they cross between clk_cfg and clk, with no hold check. The shift round leaves setup, slews and
# the clock alone.
#
# Every round sets scan_en free (repair_free_ports). OpenSTA passes no rising edge through an ICG
# whose test enable is held at 1, so with the shift SDC's case analysis the registers behind the
# clock gates were left untimed in the flow while sign-off times them: on run r11b the shift round
# read +7.4 ps, and sign-off -83.6 ps at SS on u_registers.access_wdata[4]. With scan_en free the
# same session reads -83.6 ps there, 45 endpoints in all, the shift paths and the captures at
# clk_scan together.
#
# The skew round (FLOW_ECO_MODE=skew) gives a port register that lies more than
# eco_port_register_early_ps before its domain's port registers' mean a delay buffer at its own
# clock pin, and repairs the function mode's hold. The first round pads whole leaves, and the
# rounds after it move the arrivals again: the first clean build left
# g_station[0].u_station.disp_data[37] 45.9 ps before the mean at SS, 0.5 ps beyond sign-off's
# 45.45 ps. That register ends a scan chain at scan_out[0], which function mode times too, so
# this round counts the chains' last registers among the port registers, as sign-off does.
#
# The budget round (FLOW_ECO_MODE=budget) holds the top to the early side of the slices' port
# budgets with delay buffers at the slice pins (flow/fte_top/eco_budget.tcl), and repairs nothing
# else.
set eco_round_modes {func shift slew skew budget}
if {[info exists ::env(FLOW_ECO_MODE)]} {
    set eco_mode $::env(FLOW_ECO_MODE)
} else {
    set eco_mode [lindex $eco_round_modes [expr {($eco_round - 1) % [llength $eco_round_modes]}]]
}
set sdc_mode [expr {$eco_mode eq "shift" ? "shift" : "func"}]
open_stage $eco_from.odb $repair_corners $eco_spef $sdc_mode
set block [ord::get_db_block]
free_ports $repair_free_ports
set_timing_derate -early $slice_view_early_derate -cell_delay [get_cells -filter "ref_name == fte_slice" *]
report_timing_summary ${eco_stage_name}_unrepaired

# Port registers' clock
#
# Sign-off holds each port register's clock within 5% of the period of its clock's mean over the
# port registers. The tree stage balances on placement parasitics, which on this top read the
# clock 134 ps slower than the routed wires do and do not keep the leaves' order: the dispatcher's
# input registers by the west edge came 9 ps late on placement and 53 ps early when routed (run
# r10, 23 of 349 port registers over at the slow corner). On the extracted parasitics, each leaf
# whose port registers' mean lies more than eco_port_early_ps before the mean of its domain's port
# registers gets delay buffers in front of its driver, one at a time, until it lies within that.
# Port registers are the flip-flops that a top-level input reaches, or that reach an output,
# through logic alone.
proc port_registers {{with_scan_out 0}} {
    set block [ord::get_db_block]
    set registers [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|rst|scan_en$|test_mode$)} [$bterm getName]]} continue
        lappend nets [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || [regexp {^(ICG|DLL)} $master]} continue
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "D"} { dict set registers $inst 1 }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || (!$with_scan_out && [string match scan_out* [$bterm getName]])} continue
        lappend nets [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(ICG|DLL)} $master]} continue
        if {[string match SDFH* $master]} {
            dict set registers $inst 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend nets [$input getNet] }
        }
    }
    return [dict keys $registers]
}
proc port_leaves {registers corner} {
    set leaves [dict create]
    set domains [dict create]
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        set arrival [clock_arrival_ps "[$inst getName]/CLK" $corner]
        dict lappend leaves $net $arrival
        dict lappend domains [clock_root $net] $arrival
    }
    return [list $leaves $domains]
}
proc pad_early_port_leaves {early_ps step_limit corner} {
    set registers [port_registers]
    set padded 0
    for {set step 0} {$step < $step_limit} {incr step} {
        lassign [port_leaves $registers $corner] leaves domains
        set inserted 0
        dict for {net arrivals} $leaves {
            set domain [mean [dict get $domains [clock_root $net]]]
            set leaf [mean $arrivals]
            if {$leaf >= $domain - $early_ps} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set loads [lmap iterm [[$driver getInst] getITerms] {
                expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}
            }]
            if {[llength $loads] != 1} {
                puts "eco: port leaf [$net getName] is driven by [[$driver getInst] getName] with [llength $loads] clock inputs, left"
                continue
            }
            puts [format "eco: port leaf %s at %.1f ps, %.1f ps before its domain's mean of %.1f ps" \
                [$net getName] $leaf [expr {$domain - $leaf}] $domain]
            # The resizer's own command keeps its parasitics in step with the database: buffers
            # made by odb calls here stopped the repair below on EST-0104. The new nets have no
            # extracted parasitics until the stage ends.
            set name clkbuf_port_$::eco_port_serial
            set load [lindex $loads 0]
            lassign [pin_center $load] x y
            set unit [[ord::get_db_block] getDbUnitsPerMicron]
            insert_buffer -buffer_cell [cell_name BUFx4 $::vts] \
                -load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
                -buffer_name $name -net_name ${name}_net -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
            incr ::eco_port_serial
            incr inserted
        }
        if {!$inserted} break
        incr padded $inserted
    }
    return $padded
}

proc pad_early_port_registers {early_ps corner} {
    set registers [port_registers 1]
    set arrivals [dict create]
    set domains [dict create]
    foreach inst $registers {
        set arrival [clock_arrival_ps "[$inst getName]/CLK" $corner]
        dict set arrivals $inst $arrival
        dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $arrival
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set padded 0
    foreach inst $registers {
        set domain [mean [dict get $domains [clock_root [[$inst findITerm CLK] getNet]]]]
        set arrival [dict get $arrivals $inst]
        if {$arrival >= $domain - $early_ps} continue
        puts [format "eco: port register %s clocked at %.1f ps, %.1f ps before its domain's mean of %.1f ps" \
            [$inst getName] $arrival [expr {$domain - $arrival}] $domain]
        set name clkbuf_port_register_$padded
        lassign [pin_center [$inst findITerm CLK]] x y
        insert_buffer -buffer_cell [cell_name BUFx2 $::vts] -load_pins [get_pins "[$inst getName]/CLK"] \
            -buffer_name $name -net_name ${name}_net -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
        incr padded
    }
    return $padded
}

# connections and masters before the repair, to find the nets it touches
#
# A change of threshold flavour alone keeps the cell's layout and pins (the kit draws each cell
# alike in every flavour), so the masters are compared without their flavour and such nets keep
# their wires. In the round on run r8, 859 nets were drawn again for 48 hold buffers and the
# repair's resizes.
proc net_signature {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        string cat [$inst getName] / [[$iterm getMTerm] getName] / [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
    }]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route_layers_begin
global_route -start_incremental
if {[llength $eco_hold_cells]} { unset_dont_use $eco_hold_cells }

# the port leaves' delay buffers, after the record above and inside the incremental route, so that
# they are placed and routed as new cells
set eco_port_serial 0
if {$eco_mode eq "func"} {
    puts "eco: [pad_early_port_leaves $eco_port_early_ps 3 slow] delay buffers in front of early port leaves"
}
if {$eco_mode eq "skew"} {
    puts "eco: [pad_early_port_registers $eco_port_register_early_ps slow] delay buffers at early port registers"
}
if {$eco_mode eq "budget"} {
    source flow/fte_top/eco_budget.tcl
}
# Slew: drivers of nets whose loads see more than the Liberty limit on extracted wires move up a
# buffer size, for a few rounds. Buffering them anew is not possible here (see below).
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
# the next stronger master of a gate's function and flavour (AND2x2 to AND2x4), or ""
proc next_drive {master} {
    if {![regexp {^(\w+?)x(p?)(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> base point size suffix flavour]} { return "" }
    set own [expr {$point eq "p" ? "0.$size" : $size}]
    set best ""
    set best_size 1e9
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp {^(\w+?)x(p?)(\d+)(f?)_(ASAP7_75t_\w+)$} [$other getName] -> other_base other_point other_size - other_flavour]} continue
            if {$other_base ne $base || $other_flavour ne $flavour} continue
            set barred 0
            foreach pattern $::dont_use_cells { if {[string match $pattern [$other getName]]} { set barred 1 } }
            if {$barred} continue
            set value [expr {$other_point eq "p" ? "0.$other_size" : $other_size}]
            if {$value > $own && $value < $best_size} {
                set best [$other getName]
                set best_size $value
            }
        }
    }
    return $best
}
#
# A port among the violators stands for the net that it ends (r11: cfg_ack, 343 ps, driven by a
# BUFx2 in the spine 233 um from its north pin). A load on a net that an input port drives cannot
# get a stronger driver: its cell moves under the port, in its own row, which shortens the wire by
# the distance along the edge (r11: cfg_wdata[1]'s input buffer, 93 um along the north edge from
# its pin, 326 ps); the moved cells are placed and routed again like new ones.
set eco_moved {}
if {$eco_mode ni {func slew}} { set eco_slew_rounds 0 }
for {set round 0} {$round < $eco_slew_rounds} {incr round} {
    set drivers {}
    foreach pin [slew_violators] {
        set found [get_pins -quiet $pin]
        if {![llength $found]} {
            # a port: the net of its name, as the netlist connects ports
            if {![llength [get_ports -quiet $pin]]} continue
            set nets [get_nets -quiet $pin]
        } else {
            set nets [get_nets -quiet -of_objects $found]
        }
        foreach net $nets {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
            set db_net [$block findNet [get_full_name $net]]
            if {$db_net eq "NULL"} continue
            foreach bterm [$db_net getBTerms] {
                if {[$bterm getIoType] ne "INPUT" || [llength [get_pins -quiet $pin]] == 0} continue
                set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
                if {[lsearch -exact $eco_moved [$inst getName]] >= 0} continue
                lassign [pin_center $bterm] port_x -
                set core [$block getCoreArea]
                set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $port_x))}]
                lassign [$inst getLocation] old_x old_y
                $inst setLocation $x $old_y
                lappend eco_moved [$inst getName]
                puts "eco: [$inst getName] moved from x [expr {$old_x / 1000.0}] to [expr {$x / 1000.0}] um, under [$bterm getName]"
            }
        }
    }
    if {![dict size $drivers]} break
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
            set index [lsearch $eco_slew_buffers $size]
            if {$index < 0 || $index == [llength $eco_slew_buffers] - 1} {
                puts "eco: slew at a load of $name ($master), no larger buffer"
                continue
            }
            set larger [lindex $eco_slew_buffers [expr {$index + 1}]]_ASAP7_75t_$flavour
        } else {
            # another gate: the next drive strength of the same function and flavour
            set larger [next_drive $master]
            if {$larger eq ""} {
                puts "eco: slew at a load of $name ($master), no stronger cell"
                continue
            }
        }
        replace_cell $name $larger
        puts "eco: $name $master to $larger for slew"
    }
}
puts "eco: [llength [slew_violators]] pins over the slew limit left"

# Setup by sizes and flavours only: rebuffering a routed net failed here to rebuild its tree from
# the global routes (RSZ-0074), and swapped pins lose their nets' extracted parasitics, so that
# one round judged a path 44 ps better than its extraction afterwards.
if {$eco_mode in {func slew}} {
    repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $eco_setup_iterations \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
}
if {$eco_mode ni {slew budget}} {
    repair_timing -hold -setup_margin $eco_hold_setup_margin_ps -hold_margin $eco_hold_margin_ps \
        -max_buffer_percent $eco_hold_buffer_pct -verbose
}

# Only new and resized cells may move: the others are locked while the legalizer runs. The new
# and resized cells keep a site clear on either side, so that they do not abut a routed cell's
# pins (see the router's retries below).
set locked {}
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName] && [lsearch -exact $eco_moved $name] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {![[$inst getMaster] isBlock]} {
        lappend moving [$inst getName]
    }
}
if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
}
detailed_placement
# The padding is the legalizer's aim only; where locked neighbours leave no room it is not met, and
# the placement check afterwards judges overlaps and sites alone.
if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose cells, pins or masters changed lose their wires and get new guides from the
# incremental route, and the router draws only them again. Routing from the old wires had
# stopped on connectivity breaks while this session extracted the parasitics itself, which
# drops the router's patches.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
foreach name $eco_moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "eco: $changed nets to route again"

# Nets that the detailed router left with violations are drawn again as well: the routed top kept
# eight M6 shorts against the slices' obstructions at their edges (run r8).
set marked 0
if {[file exists $out/reports/$eco_from.drc.rpt]} {
    set file [open $out/reports/$eco_from.drc.rpt]
    set report [read $file]
    close $file
    foreach name [lsort -unique [regexp -all -inline {net:\S+} $report]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr marked
        }
    }
}
puts "eco: $marked nets with routing violations to route again"

# The neighbours of new and resized cells keep their wires. Drawing their nets again too (5,374
# nets for 48 hold buffers on run r8) gave the router some 10,000 violations to clear, and it still
# stopped on a pin without an access point; such a pin is handled by the retries below.
global_route -end_incremental
global_route_layers_end
check_placement -verbose
global_connect

# A pin without an access point (DRT-1231) stops the router: its instance's nets lose their wires
# and the router runs again, a few times at most. The pin is read from the stage's log.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $out/reports/$eco_stage_name.drc.rpt -verbose 1} message]} break
    set pin ""
    if {[file exists $out/logs/$eco_stage_name.log]} {
        set file [open $out/logs/$eco_stage_name.log]
        foreach line [split [read $file] \n] {
            regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
        }
        close $file
    }
    if {$attempt >= 6 || $pin eq ""} { error "eco: detailed route stopped: $message" }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { error "eco: detailed route stopped at $pin, which is not found" }
    set cleared 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    # The cell is moved by the legalizer, a site clear of its neighbours, with every other cell locked.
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
    puts "eco: detailed route stopped at $pin without an access point; $cleared of its nets to route again, the cell moved to [$inst getLocation]"
}

# Saved before extraction, which drops the router's patches: without them the database lost
# thousands of minimum-area and enclosure patches.
report_design_area
save_stage $eco_stage_name

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$eco_stage_name.spef
foreach corner $repair_corners {
    read_spef -corner $corner $out/$eco_stage_name.spef
}
report_timing_summary $eco_stage_name
report_clock_slew $eco_stage_name
