source flow/stages/load.tcl
source flow/stages/corners.tcl
source flow/stages/port_reference.tcl

proc fail {message} {
    puts "FAIL $message"
    if {[info exists ::env(PORT_REPORT)]} {
        set channel [open $::env(PORT_REPORT) w]
        puts $channel "FAIL $message"
        close $channel
    }
    exit 1
}

set corner [string toupper $::env(PORT_CORNER)]
if {$corner ni {SS TT FF}} {
    fail "PORT_CORNER is $corner, not SS, TT or FF"
}
set mode $::env(PORT_MODE)
set database $::env(PORT_DB)
set spef $::env(PORT_SPEF)
set sdc $::env(PORT_SDC)
set limit [expr {[info exists ::env(PORT_LIMIT)] ? $::env(PORT_LIMIT) : 0.5}]
foreach file [list $database $spef $sdc] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# one corner alone
set libs [corner_libraries $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $database
set_mode $mode
define_scene ${mode}_$corner -mode $mode -liberty $libs
set_wire_values

# order of the session
# wires: the parasitics ahead of the constraints, as a one-corner session must be opened. constraints: the
# constraints on bare wires and the parasitics after them, as the flow's sessions of releases 1.0 and 1.1 did.
set order [expr {[info exists ::env(PORT_ORDER)] ? $::env(PORT_ORDER) : "wires"}]
switch $order {
    wires {
        if {[catch {read_spef $spef} message]} {
            fail "cannot read $spef: $message"
        }
        if {[catch {read_constraints_on_wires [list $mode $sdc]} message]} {
            fail $message
        }
    }
    constraints {
        if {[catch {read_port_constraints [list $mode $sdc]} message]} {
            fail $message
        }
        if {[catch {read_spef $spef} message]} {
            fail "cannot read $spef: $message"
        }
        if {[catch {require_wires} message]} {
            fail $message
        }
    }
    default {
        fail "PORT_ORDER is $order, not wires or constraints"
    }
}

lassign [report_port_reference $corner $limit] failures lines
set lines [linsert $lines 0 "mode $mode ($sdc) at $corner alone, parasitics [file tail $spef] on [file tail $database], constraints read on $order"]
if {[info exists ::env(PORT_REPORT)]} {
    set channel [open $::env(PORT_REPORT) w]
    puts $channel [join $lines \n]
    close $channel
}
if {$failures} {
    puts "FAIL port reference at $corner: $failures of the clock references fail"
    exit 1
}
