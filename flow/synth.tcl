# Synthesis: yosys -c flow/synth.tcl, with FLOW_SETUP, FLOW_OUT and FLOW_THREADS set
yosys -import
source flow/lib/platform.tcl
source $::env(FLOW_SETUP)
set out $::env(FLOW_OUT)
file mkdir $out/reports

# slow-corner cells, macros as black boxes
set libs [cell_libs slow [expr {[info exists synth_vts] ? $synth_vts : $vts}]]
foreach lib [concat $libs [macro_libs $macros slow]] {
    read_liberty -lib $lib
}

# Arrays stay registers: the SRAMs are macros, and a register file written on per-word gated
# clocks cannot be mapped from an inferred memory.
read_slang -D SYNTHESIS -j $::env(FLOW_THREADS) --no-implicit-memories --top $design {*}$rtl_files
hierarchy -check -top $design

# generic synthesis, with the mapping left to abc at the end
synth -top $design -flatten -noabc

# name every flop bit after the register it holds
splitnets
opt_clean -purge
yosys rename -wire -move-to-cell t:\$_*DFF*

# DFFHQx4 has no scan twin, so flops must map to DFFHQNx*
set seq_lib [lsearch -inline $libs *SEQ*]
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [cell_name BUFx2 $vts]"
puts $file "set_load 3.0"
close $file
# the platform flow's delay script, read where it lies
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period_ps -constr $constraints {*}[concat {*}[lmap lib $libs { list -liberty $lib }]] {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
# A tie cell for each constant bit: one cell for all 65 fixed output bits of the slice broke the
# slew limit on its net.
hilomap -hicell [cell_name TIEHIx1 $vts] H -locell [cell_name TIELOx1 $vts] L
insbuf -buf [cell_name BUFx2 $vts] A Y
check -assert -mapped

tee -o $out/reports/1_synth.stat.txt stat {*}[concat {*}[lmap lib [concat $libs [macro_libs $macros slow]] { list -liberty $lib }]]
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
