# Timing of fte_top with the slices as their Liberty views, from the files of this hand-off (OpenSTA)

set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
set here [file dirname [file normalize [info script]]]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# kit Liberty of the corner in every flavour, and the slice's view
array set corner_tag {slow SS typical TT fast FF}
set tag $corner_tag($corner)
foreach vt {LVT RVT SLVT} {
    read_liberty $kit/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $here/lib/fte_slice_$corner.lib

# the top's netlist and parasitics, up to the slices' pins
read_verilog $here/netlist/fte_top.v
link_design fte_top
set slices [get_cells -filter "ref_name == fte_slice" *]
if {[llength $slices] != 8} {
    error "sta_top: expected 8 instances of fte_slice, found [llength $slices]"
}
read_spef $here/spef/fte_top.spef

# The SDC is the one of the flat design. Its reference register is one of the top's own, so it
# reads here unchanged. OpenSTA only warns about a pin that it can't find, so the reference
# registers are looked up first.
set sdc $here/sdc/fte_top.$mode.$corner.sdc
set channel [open $sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
close $channel
if {![llength $references]} {
    error "sta_top: $sdc names no reference register"
}
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin
    if {![llength [get_pins -quiet $pin]]} {
        error "sta_top: reference register $pin of $sdc is not in the top's netlist"
    }
    puts "sta_top: port delays from $pin"
}
read_sdc $sdc

# As in sta_flat.tcl, scan_en is set free in shift mode, since OpenSTA passes no clock edge through
# a clock gate whose test enable is held at 1. Held there, it leaves the registers behind the gates
# untimed, and the worst shift setup lies far above that of the top's sign-off.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# worst setup and hold
foreach {check side} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "sta_top: no $check path"
    }
    report_checks -path_delay $side -fields {slew cap fanout} -digits 1
    puts [format "sta_top: %s %s %s_wns_ps %.3f %s_violations %d" $mode $corner $check $worst $check \
        [sta::endpoint_violation_count $side]]
}
