# Simulation models of the kit cells that the netlists use, from the ASAP7 Liberty
#
# usage: SCAN_CELLS=OUT_FILE SCAN_NETLISTS="NETLIST ..." yosys -c tb/scan/scan_cells.tcl

set out_file $::env(SCAN_CELLS)
set netlists $::env(SCAN_NETLISTS)

# cells in use
set used {}
foreach netlist $netlists {
    set file [open $netlist]
    foreach cell [regexp -all -inline {\m[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\M} [read $file]] {
        dict set used $cell 1
    }
    close $file
}

# Functions from the typical corner of every flavour, which all corners share
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF SEQ} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*] {
            yosys read_liberty -ignore_miss_func $lib
        }
    }
}

yosys write_verilog -noattr $out_file

set file [open $out_file]
set kept [regexp -all -inline -line {^module (\S+?)\(} [read $file]]
close $file
set kept [lmap {- name} $kept { set name }]

# The Liberty gives the clock gates a state table, which read_liberty skips, so they get a latch
# model here. Cells without pins (taps, fillers) get empty modules.
set file [open $out_file a]
foreach cell [lsort [dict keys $used]] {
    if {$cell in $kept} continue
    if {[string match ICG* $cell]} {
        puts $file "
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule"
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        puts $file "\nmodule $cell;\nendmodule"
    } else {
        puts "scan_cells: no model for $cell"
        exit 1
    }
}
close $file
puts "scan_cells: [dict size $used] cells in use, [llength $kept] models from the Liberty"
