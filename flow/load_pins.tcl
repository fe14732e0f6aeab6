# setup at SS from the slice's load inputs to its registers: the worst slack and the delay from
# the pin to the register's data input, which the slice's timing model carries to the top
proc load_pin_report {title} {
    puts "$title"
    foreach port {load_data load_valid} {
        set worst ""
        set delay ""
        foreach path [find_timing_paths -from [get_ports ${port}*] -path_delay max -corner ss \
                          -group_path_count 1000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set points [get_property $path points]
                set first [get_property [lindex $points 0] arrival]
                set last [get_property [lindex $points end] arrival]
                set delay [expr {$last - $first}]
            }
        }
        if {$worst eq ""} {
            error "no timed path from $port"
        }
        puts [format "  %-10s setup at SS %.1f ps, pin to register %.1f ps" $port $worst $delay]
    }
}
