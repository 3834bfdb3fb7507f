# Wire walks on a routed database, for the bus segment tables (OpenROAD)

# cell kinds
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} { return slice }
    if {[regexp {^(BUF|INV|HB)} $name]} { return repeater }
    if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} $name]} { return register }
    if {[regexp {^TIE} $name]} { return tie }
    return logic
}

proc cell_type {inst} {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Routed length of a net by layer, from its wire's path points
proc net_layers {net} {
    global micron layer_cache
    set name [$net getName]
    if {[info exists layer_cache($name)]} { return $layer_cache($name) }
    set lengths {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous {}
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} break
            if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                set previous {}
            } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous]} {
                    dict incr lengths [[$decoder getLayer] getName] [expr {abs([lindex $point 0] - [lindex $previous 0]) \
                        + abs([lindex $point 1] - [lindex $previous 1])}]
                }
                set previous $point
            }
        }
    }
    set layer_cache($name) [dict map {layer length} $lengths { expr {double($length) / $micron} }]
    return $layer_cache($name)
}

# A walk follows a wire through repeaters and fills the dict 'walk' of its caller: the nets, the
# repeaters, and the pins where the wire starts and ends, each as kind:name.
proc new_walk {} {
    dict create nets {} repeaters {} starts {} ends {} tied 0
}

proc join_walk {walk other} {
    foreach key {nets repeaters starts ends} {
        dict set walk $key [dict merge [dict get $walk $key] [dict get $other $key]]
    }
    return $walk
}

# A synchronous reset puts one logic cell in front of a valid's or a credit's register. Going
# back, the walk passes such a cell (logic_levels) through every input that does not come from
# the reset tree or a tie.
proc walk_backward {iterm_or_bterm {logic_levels 0}} {
    upvar 1 walk walk
    set net [$iterm_or_bterm getNet]
    if {$net eq "NULL"} { return }
    dict set walk nets [$net getName] $net
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set walk starts port:[$bterm getName] 1
            return
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        switch [kind $inst] {
            repeater {
                dict set walk repeaters [$inst getName] [cell_type $inst]
                foreach input [signal_iterms $inst INPUT] { walk_backward $input $logic_levels }
            }
            tie { dict set walk tied 1 }
            slice { dict set walk starts slice:[pin_name $iterm] 1 }
            register { dict set walk starts register:[pin_name $iterm] 1 }
            logic {
                if {$logic_levels == 0} {
                    dict set walk starts logic:[pin_name $iterm] 1
                    return
                }
                foreach input [signal_iterms $inst INPUT] {
                    set branch [new_walk]
                    set saved $walk
                    set walk $branch
                    walk_backward $input [expr {$logic_levels - 1}]
                    set branch $walk
                    set walk $saved
                    set starts [dict keys [dict get $branch starts]]
                    if {[dict get $branch tied] || ![llength $starts]} continue
                    if {[llength [lsearch -all -regexp $starts {^register:u_reset_tree}]] == [llength $starts]} continue
                    set walk [join_walk $walk $branch]
                }
            }
        }
        return
    }
}

# A register's output also feeds the next flop's scan input. Only the scan segments follow it.
set follow_scan 0

proc scan_pin {iterm} {
    global follow_scan
    expr {!$follow_scan && [[$iterm getMTerm] getName] in {SI SE}}
}

proc walk_forward {iterm_or_bterm} {
    upvar 1 walk walk
    set net [$iterm_or_bterm getNet]
    if {$net eq "NULL"} { return }
    dict set walk nets [$net getName] $net
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set walk ends port:[$bterm getName] 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND} || [scan_pin $iterm]} continue
        set inst [$iterm getInst]
        if {[kind $inst] eq "repeater"} {
            dict set walk repeaters [$inst getName] [cell_type $inst]
            foreach output [signal_iterms $inst OUTPUT] { walk_forward $output }
        } else {
            dict set walk ends [kind $inst]:[pin_name $iterm] 1
        }
    }
}

# Registers behind a wire's logic loads, for the tables only: the logic's own nets stay out of the
# segment.
proc registers_after {iterm levels} {
    set found {}
    set inst [$iterm getInst]
    foreach output [signal_iterms $inst OUTPUT] {
        foreach load [[$output getNet] getITerms] {
            if {[$load getIoType] ne "INPUT" || [scan_pin $load]} continue
            set load_inst [$load getInst]
            switch [kind $load_inst] {
                register { lappend found [$load_inst getName] }
                slice { lappend found [pin_name $load] }
                logic - repeater {
                    if {$levels > 0} { lappend found {*}[registers_after $load [expr {$levels - 1}]] }
                }
            }
        }
    }
    return $found
}

proc items {walk key kinds} {
    set names {}
    foreach item [dict keys [dict get $walk $key]] {
        set colon [string first : $item]
        if {[string range $item 0 [expr {$colon - 1}]] in $kinds} {
            lappend names [string range $item [expr {$colon + 1}] end]
        }
    }
    return $names
}

proc instances {pins} {
    lsort -unique [lmap pin $pins { lindex [split $pin /] 0 }]
}

# Register names at a wire's ends, with the registers behind its logic loads
proc end_names {walk} {
    global block
    set names [instances [items $walk ends register]]
    foreach pin [items $walk ends logic] {
        lassign [split $pin /] inst_name terminal
        set inst [$block findInst $inst_name]
        lappend names {*}[registers_after [$inst findITerm $terminal] 3]
    }
    foreach pin [items $walk ends {slice port}] { lappend names $pin }
    lsort -unique $names
}

proc start_names {walk} {
    set names [instances [items $walk starts register]]
    foreach pin [items $walk starts {slice port logic}] { lappend names $pin }
    lsort -unique $names
}
