# The timer only warns where a query of the constraints finds nothing, so the queries are made strict while the
# file is read, and such a constraint stops the stage.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::plain_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY [lindex $args end] matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    if {$failed} {
        error "$sdc: $message"
    }
}
