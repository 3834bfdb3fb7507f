# Each port of fte_slice to its port register, traced on the slice's routed database (OpenROAD)

set out $::env(BUSPLAN_OUT)
file mkdir $out
read_db $::env(BUSPLAN_SLICE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] walk.tcl]

set channel [open $out/ports.tsv w]
puts $channel [join {port direction registers nets layers repeaters} \t]
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set port [$bterm getName]
    if {$port in {clk}} continue
    set follow_scan [string match scan_in* $port]
    set walk [new_walk]
    if {[$bterm getIoType] eq "INPUT"} {
        walk_forward $bterm
        set registers [end_names $walk]
    } else {
        walk_backward $bterm 1
        set registers [start_names $walk]
    }
    set layers {}
    dict for {name net} [dict get $walk nets] {
        dict for {layer length} [net_layers $net] {
            if {![dict exists $layers $layer]} { dict set layers $layer 0.0 }
            dict set layers $layer [expr {[dict get $layers $layer] + $length}]
        }
    }
    set types {}
    foreach type [dict values [dict get $walk repeaters]] { dict incr types $type }
    puts $channel [join [list $port [string tolower [$bterm getIoType]] $registers [dict size [dict get $walk nets]] \
        [join [lmap {layer length} [lsort -stride 2 -dictionary $layers] { format %s=%.2f $layer $length }]] \
        [join [lmap {type count} [lsort -stride 2 -dictionary $types] { list $type=$count }]]] \t]
}
close $channel
puts "busplan: slice ports in $out/ports.tsv"
