# fte_top clock procedures shared by the tree stage and the global route stage: arrivals, the
# slices' offset from the top's registers, and delay buffers in front of a tree.

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# insertion delay of the slice's view at a corner: midway between its early and late clock tree
# paths, for a rising clock
proc slice_insertion_ps {corner} {
    global block_view
    set file [open $block_view(fte_slice)/fte_slice_$corner.lib]
    set text [read $file]
    close $file
    set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}
    set times [lmap {match side time} [regexp -all -inline $pattern $text] { set time }]
    if {[llength $times] != 2} {
        error "clock: no early and late clock tree path in the slice's $corner view"
    }
    mean $times
}

# rising clock at a pin at one corner, midway between early and late (the timer gives seconds)
proc clock_arrival_ps {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} { error "clock: no clock arrival at $pin at $corner" }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

proc slice_offset_ps {slices corner} {
    set pins [mean [lmap name $slices { clock_arrival_ps $name/clk $corner }]]
    expr {$pins + [slice_insertion_ps $corner] - [mean_clock_arrival clk $corner]}
}

# A delay buffer goes in front of the earlier tree, beside that tree's first buffer, until the
# slices' registers and the top's are within the alignment of each other at the slow corner.
proc delay_buffer {name master loads} {
    set block [ord::get_db_block]
    set net [[lindex $loads 0] getNet]
    set anchor [[lindex $loads 0] getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}[$anchor getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return [list [$buffer findITerm A]]
}
