# Tables of spare cells used by an ECO: rows of signal, instance, pin and net after '#' comments and a
# header. A signal may hold spaces, so each row is read from the right.
proc read_spare_table {path} {
    set source [open $path]
    set rows {}
    set header 0
    set number 0
    while {[gets $source line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string match #* [lindex $words 0]]} {
            continue
        }
        if {!$header} {
            if {$words ne {signal instance pin net}} {
                close $source
                error "$path:$number: '$line' is not the header 'signal instance pin net'"
            }
            set header 1
        } elseif {[llength $words] < 4} {
            close $source
            error "$path:$number: '$line' is not 'signal instance pin net'"
        } else {
            lappend rows [list [join [lrange $words 0 end-3]] {*}[lrange $words end-2 end]]
        }
    }
    close $source
    if {!$header} {
        error "$path has no header 'signal instance pin net'"
    }
    return $rows
}
