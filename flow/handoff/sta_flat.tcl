# Flat timing of fte_top from the files of this hand-off and the kit's Liberty (OpenSTA)

set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
set here [file dirname [file normalize [info script]]]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Kit Liberty of the corner, in every flavour that the two levels use. The SRAMs have a typical
# view only, which serves every corner.
array set corner_tag {slow SS typical TT fast FF}
set tag $corner_tag($corner)
foreach vt {LVT RVT SLVT} {
    read_liberty $kit/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $kit/$sram.lib
}

# flat netlist
read_verilog $here/netlist/fte_top_flat.v
link_design fte_top
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fte_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} {
    error "sta_flat: expected 8 instances of fte_slice, found [llength $slices]"
}

# One extraction serves every corner. The slice's parasitics are read once for each instance.
read_spef $here/spef/fte_top.spef
foreach slice $slices {
    read_spef -path $slice $here/spef/fte_slice.spef
}

# The SDC of the mode and corner was written on this flat design. Its input and output delays count
# from the register named in each -reference_pin, the one nearest the mean clock arrival there.
read_sdc $here/sdc/fte_top.$mode.$corner.sdc

# The SRAMs inside the slices get the slice's own derate of 10%, since their view is typical only.
# The top's SDC does not reach them, so the derate is set here.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would
# leave the registers behind the gates untimed in shift mode. We set scan_en free there, which
# also times the captures at clk_scan.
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
        error "sta_flat: no $check path"
    }
    report_checks -path_delay $side -fields {slew cap fanout} -digits 1
    puts [format "sta_flat: %s %s %s_wns_ps %.3f %s_violations %d" $mode $corner $check $worst $check \
        [sta::endpoint_violation_count $side]]
}
