# A stitching error: the hundredth scan flip-flop of the netlist takes SI from its own D net, so its
# chain is cut there and the trace must report it broken.
lassign $argv in_netlist out_netlist
set file [open $in_netlist]
set text [read $file]
close $file

set flops [regexp -all -inline -indices {SDFHx\d+_ASAP7_75t_\w+ [^;]+;} $text]
lassign [lindex $flops 99] first last
set flop [string range $text $first $last]
regexp {^\S+ (\S+)} $flop -> name
regexp {\.D\(([^()]+)\)} $flop -> data_net
regexp {\.SI\([^()]+\)} $flop shift_pin
set broken [string map [list $shift_pin ".SI($data_net)"] $flop]
puts "case: $name takes SI from its D net $data_net"

set file [open $out_netlist w]
puts -nonewline $file [string replace $text $first $last $broken]
close $file
