# Bus segments of fte_top, traced on its routed database (OpenROAD)

set out $::env(BUSPLAN_OUT)
file mkdir $out
read_db $::env(BUSPLAN_TOP_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] walk.tcl]

# records: one line a segment for the tables, and the timing queries of the flat sessions
set records [open $out/segments.tsv w]
set queries [open $out/queries.tcl w]
puts $records [join {id bus segment slice feedthrough starts ends nets layers repeaters tied_pins} \t]

proc record {id bus segment slice feedthrough walk starts ends} {
    global records
    set layers {}
    dict for {name net} [dict get $walk nets] {
        dict for {layer length} [net_layers $net] {
            if {![dict exists $layers $layer]} { dict set layers $layer 0.0 }
            dict set layers $layer [expr {[dict get $layers $layer] + $length}]
        }
    }
    set types {}
    foreach type [dict values [dict get $walk repeaters]] { dict incr types $type }
    set layer_text [join [lmap {layer length} [lsort -stride 2 -dictionary $layers] { format %s=%.1f $layer $length }]]
    set type_text [join [lmap {type count} [lsort -stride 2 -dictionary $types] { list $type=$count }]]
    puts $records [join [list $id $bus $segment $slice $feedthrough $starts $ends [dict size [dict get $walk nets]] \
        $layer_text $type_text [dict get $walk tied]] \t]
}

proc query {id args} {
    global queries
    puts $queries [list query $id {*}$args]
}

proc data_pins {registers} {
    lmap name $registers { string cat $name /D }
}

proc slice_pins {slice patterns} {
    global block
    set pins {}
    foreach iterm [[$block findInst $slice] getITerms] {
        set name [[$iterm getMTerm] getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend pins $iterm; break }
        }
    }
    return $pins
}

# A slice input whose wire starts at a tie cell is an unused field or feedthrough: it is counted,
# not traced.
proc trace_inputs {slice patterns} {
    upvar 1 walk walk
    set sinks {}
    foreach iterm [slice_pins $slice $patterns] {
        set saved $walk
        set walk [new_walk]
        walk_backward $iterm
        set pin_walk $walk
        set walk $saved
        if {[dict get $pin_walk tied]} {
            dict incr walk tied
            continue
        }
        set walk [join_walk $walk $pin_walk]
        dict set walk ends slice:[pin_name $iterm] 1
        lappend sinks [pin_name $iterm]
    }
    return $sinks
}

# A slice output with no load outside is a field that the top does not carry.
proc trace_outputs {slice patterns} {
    upvar 1 walk walk
    set sources {}
    foreach iterm [slice_pins $slice $patterns] {
        set saved $walk
        set walk [new_walk]
        walk_forward $iterm
        set pin_walk $walk
        set walk $saved
        if {![dict size [dict get $pin_walk ends]]} continue
        set walk [join_walk $walk $pin_walk]
        dict set walk starts slice:[pin_name $iterm] 1
        lappend sources [pin_name $iterm]
    }
    return $sources
}

proc trace_registers_forward {names} {
    global block
    upvar 1 walk walk
    foreach name $names {
        set inst [$block findInst $name]
        foreach iterm [signal_iterms $inst OUTPUT] {
            dict set walk starts register:[pin_name $iterm] 1
            walk_forward $iterm
        }
    }
}

proc trace_registers_backward {names} {
    global block
    upvar 1 walk walk
    foreach name $names {
        set iterm [[$block findInst $name] findITerm D]
        if {$iterm eq "NULL"} continue
        dict set walk ends register:[pin_name $iterm] 1
        walk_backward $iterm 1
    }
}

proc trace_ports {direction patterns} {
    global block
    upvar 1 walk walk
    set ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            lappend ports $name
            if {$direction eq "in"} {
                dict set walk starts port:$name 1
                walk_forward $bterm
            } else {
                dict set walk ends port:$name 1
                walk_backward $bterm
            }
            break
        }
    }
    return $ports
}

# Slice i sits in column i mod 4. Columns 0 and 1 take dispatch station 0, columns 2 and 3 station 1.
# A query that starts at a slice output goes through the top's loads of the slice pin only, because
# OpenSTA finds no path through a slice's output pin and then through a load on the same net.
set station_registers {}
set station_credits {}
set return_registers {}

foreach i {0 1 2 3 4 5 6 7} {
    set slice u_slice_$i
    set station [expr {($i % 4) / 2}]

    # dispatch, and the dispatch credit back
    set walk [new_walk]
    set dispatch_sinks [trace_inputs $slice {disp_valid disp_data*}]
    set registers [instances [items $walk starts register]]
    dict lappend station_registers dispatch.$station {*}$registers
    query dispatch.$i.in -from_cells $registers -through $dispatch_sinks
    set forward $walk
    set walk [new_walk]
    set sources [trace_outputs $slice {disp_credit}]
    query dispatch.$i.credit -through [items $walk ends {register logic}]
    set credits [end_names $walk]
    dict lappend station_credits dispatch.$station {*}[lsearch -all -inline -not $credits */*]
    set walk [join_walk $forward $walk]
    dict set walk tied [dict get $forward tied]
    record dispatch.$i dispatch "station $station to slice $i" $i {} $walk \
        [concat [start_names $forward] $sources] [concat $dispatch_sinks $credits]

    # tick and settings
    set walk [new_walk]
    set sinks [trace_inputs $slice {tick ctl_quota* ctl_full_limit*}]
    set registers [instances [items $walk starts register]]
    dict lappend station_registers settings.$station {*}$registers
    query settings.$i.in -from_cells $registers -through $sinks
    record settings.$i settings "station $station to slice $i" $i {} $walk [start_names $walk] $sinks

    # return bundle, to the return station or into the west feedthrough of the next slice, and the
    # credits back
    set walk [new_walk]
    set sources [trace_outputs $slice {res_valid res_data* evict_valid evict_data* icmp_valid icmp_data* icmp_drop}]
    set loads [items $walk ends {register logic slice}]
    query return.$i.out -through $loads
    set out_ends [end_names $walk]
    set forward $walk
    set walk [new_walk]
    set sinks [trace_inputs $slice {res_credit evict_credit icmp_credit}]
    set credit_starts [start_names $walk]
    if {$i % 4 == 1} {
        query return.$i.credit -through $sinks
    } else {
        set credit_registers [instances [items $walk starts register]]
        query return.$i.credit -from_cells $credit_registers -through $sinks
        dict set return_registers $i [list [lsearch -all -inline -not $out_ends */*] $credit_registers]
    }
    set tied [dict get $walk tied]
    set walk [join_walk $forward $walk]
    dict set walk tied [expr {$tied + [dict get $forward tied]}]
    if {$i % 4 == 1} {
        set next u_slice_[expr {$i + 1}]
        record return.$i return "slice $i to the west feedthrough of slice [expr {$i + 1}]" $i $next $walk \
            [concat $sources $credit_starts] [concat $out_ends $sinks]
    } else {
        record return.$i return "slice $i to return station $i" $i {} $walk \
            [concat $sources $credit_starts] [concat $out_ends $sinks]
    }
}

# east legs of the feedthroughs in slices 2 and 6, and the mergers' credits back
foreach i {1 5} {
    set slice u_slice_[expr {$i + 1}]
    set walk [new_walk]
    set sources [trace_outputs $slice {ft_e_res_valid ft_e_res_data* ft_e_evict_valid ft_e_evict_data* \
        ft_e_icmp_valid ft_e_icmp_data* ft_e_icmp_drop}]
    query merge.$i.out -through [items $walk ends {register logic}]
    set out_ends [end_names $walk]
    set forward $walk
    set walk [new_walk]
    set sinks [trace_inputs $slice {ft_e_res_credit ft_e_evict_credit ft_e_icmp_credit}]
    set registers [instances [items $walk starts register]]
    query merge.$i.credit -from_cells $registers -through $sinks
    set credit_starts [start_names $walk]
    set walk [join_walk $forward $walk]
    record merge.$i return "east feedthrough of slice [expr {$i + 1}] to the mergers" $i $slice $walk \
        [concat $sources $credit_starts] [concat $out_ends $sinks]
}

# return stations to the mergers, and the mergers' credits back to the stations
dict for {i pair} $return_registers {
    lassign $pair registers credits
    set walk [new_walk]
    trace_registers_forward $registers
    query merge.$i.out -from_cells $registers -through [items $walk ends {register logic}]
    set out_ends [end_names $walk]
    set forward $walk
    set walk [new_walk]
    trace_registers_backward $credits
    set credit_starts [start_names $walk]
    query merge.$i.credit -from_cells [instances [items $walk starts register]] -to_pins [data_pins $credits]
    set walk [join_walk $forward $walk]
    record merge.$i return "return station $i to the mergers" $i {} $walk \
        [concat $registers $credit_starts] [concat $out_ends $credits]
}

# dispatcher, tick and registers to each station, and the dispatch credits back
foreach station {0 1} {
    set registers [lsort -unique [dict get $station_registers dispatch.$station]]
    set walk [new_walk]
    trace_registers_backward $registers
    set starts [start_names $walk]
    query dispatch.station$station.in -from_cells [instances [items $walk starts register]] -to_pins [data_pins $registers]
    set forward $walk
    set credits [lsort -unique [dict get $station_credits dispatch.$station]]
    set walk [new_walk]
    trace_registers_forward $credits
    query dispatch.station$station.credit -from_cells $credits -through [items $walk ends {register logic}]
    set credit_ends [end_names $walk]
    set walk [join_walk $forward $walk]
    record dispatch.station$station dispatch "dispatcher to station $station" {} {} $walk \
        [concat $starts $credits] [concat $registers $credit_ends]

    set registers [lsort -unique [dict get $station_registers settings.$station]]
    set walk [new_walk]
    trace_registers_backward $registers
    query settings.station$station.in -from_cells [instances [items $walk starts register]] -to_pins [data_pins $registers]
    record settings.station$station settings "tick and registers to station $station" {} {} $walk \
        [start_names $walk] $registers
}

# pins of the top
proc pin_segment {id bus segment inputs outputs} {
    set walk [new_walk]
    set ports_in [trace_ports in $inputs]
    if {[llength $ports_in]} {
        query $id.in -from_ports $ports_in -through [items $walk ends {register logic}]
    }
    set forward $walk
    set walk [new_walk]
    set ports_out [trace_ports out $outputs]
    if {[llength $ports_out]} {
        query $id.out -from_cells [instances [items $walk starts register]] -to_ports $ports_out
    }
    set walk [join_walk $forward $walk]
    record $id $bus $segment {} {} $walk [start_names $walk] [end_names $walk]
}

pin_segment descriptors descriptors "west pins to the dispatcher" {desc_valid desc_data*} {desc_credit}
pin_segment results results "result register to the east pins" {} {res_valid res_data*}
pin_segment notices notices "notice queue and the east pins" {evict_ready} {evict_valid evict_data*}
pin_segment icmp icmp "ICMP queue and the north pins" {icmp_ready} {icmp_valid icmp_data*}
pin_segment registers registers "north pins and the port registers" {cfg_req cfg_we cfg_addr* cfg_wdata*} {cfg_ack cfg_rdata*}

# Scan: scan_in[i] into the first chain of slice i, each chain's end into the next chain, and the
# last chain through the top's own scan flops to scan_out[i]
set follow_scan 1
foreach i {0 1 2 3 4 5 6 7} {
    set slice u_slice_$i
    set walk [new_walk]
    set sinks [trace_inputs $slice {scan_in*}]
    query scan.$i.in -through $sinks
    set sources [trace_outputs $slice {scan_out*}]
    query scan.$i.out -through [items $walk ends {register logic}]
    set forward $walk
    set walk [new_walk]
    trace_ports out [list "scan_out\\\[$i\\\]"]
    set top_chain [instances [items $walk starts register]]
    query scan.$i.pin -from_cells $top_chain -to_ports [list "scan_out\[$i\]"]
    set walk [join_walk $forward $walk]
    record scan.$i scan "scan_in\[$i\] through slice $i to scan_out\[$i\]" $i {} $walk \
        [concat [start_names $forward] $top_chain] [concat $sinks [end_names $forward] "scan_out\[$i\]"]
}

close $records
close $queries
puts "busplan: segments in $out/segments.tsv, timing queries in $out/queries.tcl"
