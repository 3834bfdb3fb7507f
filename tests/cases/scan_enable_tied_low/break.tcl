# A scan enable left off: the hundredth scan flip-flop of the netlist has SE tied low, so it
# captures its D input while the chain shifts. The chain still traces whole, and only the flush
# can find it.
lassign $argv in_netlist out_netlist
set file [open $in_netlist]
set text [read $file]
close $file

set flops [regexp -all -inline -indices {SDFHx\d+_ASAP7_75t_\w+ [^;]+;} $text]
lassign [lindex $flops 99] first last
set flop [string range $text $first $last]
regexp {^\S+ (\S+)} $flop -> name
regexp {\.SE\([^()]+\)} $flop enable_pin
set broken [string map [list $enable_pin ".SE(1'b0)"] $flop]
puts "case: $name has SE tied low"

set file [open $out_netlist w]
puts -nonewline $file [string replace $text $first $last $broken]
close $file
