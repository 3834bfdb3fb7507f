# The session's constraints as a stand-alone SDC file, with a first line naming its origin
proc write_standalone_sdc {target header} {
    set written $target.written
    write_sdc -no_timestamp -digits 4 $written
    set file [open $written]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    file delete $written

    # The file must stand alone: no sourced script and no variable left unresolved. Names in braces
    # may hold a dollar sign from synthesis, so only the text outside braces is searched.
    foreach line $lines {
        regsub -all {\{[^{}]*\}} $line {} bare
        if {[regexp {^\s*source\s} $bare] || [string first \$ $bare] >= 0} {
            error "write_sdc: $target would depend on its session: $line"
        }
    }
    if {![llength [lsearch -all -regexp $lines {^create_clock }]]} {
        error "write_sdc: no clock in $target"
    }

    set file [open $target w]
    puts $file "# $header"
    puts $file [join $lines \n]
    close $file
    puts "write_sdc: $target, [llength $lines] lines"
}
