source flow/stages/load.tcl
source flow/stages/corners.tcl

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# One corner per session, as sign-off times them. The FF library of the RVT simple cells has XOR and XNOR arcs
# that a session holding SS as well passes by, so a corner's figures are taken from a session of its own.
set corner [string toupper $::env(TIMING_CORNER)]
if {$corner ni {SS TT FF}} {
    fail "TIMING_CORNER is $corner, not SS, TT or FF"
}
set database $::env(TIMING_DB)
if {![file exists $database]} {
    set database $build/$database
}
set spef $::env(TIMING_SPEF)
set sdc $::env(TIMING_SDC)
set count [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 5}]
foreach file [list $database $spef $sdc] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $database

# parasitics
# The SPEF is read ahead of the constraints, so that the port budgets count from the extracted clock arrival.
if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [list "corner $corner, mode constraints $sdc, parasitics [file tail $spef] on [file tail $database]"]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the annotation report: $annotation"
}

# A driver whose net has no load has nothing to annotate (the unused read bits of a macro). Every other
# driver must have its parasitics from the file.
set listed {}
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match Found* $line]} {
        lappend listed $line
    }
}
if {[llength $listed] != $unannotated + $partial} {
    fail "the annotation report lists [llength $listed] drivers for $unannotated unannotated and $partial partial ones"
}
set dangling 0
set missing {}
foreach name $listed {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "cannot find the driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net]} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        lappend missing $name
    } else {
        incr dangling
    }
}
lappend lines "parasitics: [expr {$unannotated + $partial}] drivers without full parasitics, $dangling of them with no load"
if {[llength $missing]} {
    puts [join $lines \n]
    fail "[llength $missing] loaded drivers lack parasitics, such as [lindex $missing 0]"
}

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# paths
proc worst_paths {side count} {
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count $count \
        -endpoint_path_count 1 -format summary -no_line_splits]
    set paths {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$} [string trim $line] -> from to slack]} {
            lappend paths [list $slack $from $to]
        }
    }
    lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]
}

set failed 0
foreach {side name} {max setup min hold} {
    set paths [worst_paths $side $count]
    if {![llength $paths]} {
        lappend lines "no timed $name path"
        set failed 1
        continue
    }
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    lappend lines [format "%s worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps" $name $worst [expr {min($worst, 0.0)}] $total]
    lappend lines "worst $name paths at $corner (startpoint, endpoint, slack in ps)"
    foreach path $paths {
        lassign $path slack from to
        lappend lines [format "  %s %s %.1f" $from $to $slack]
    }
}
set text [join $lines \n]
puts $text
if {[info exists ::env(TIMING_REPORT)]} {
    set channel [open $::env(TIMING_REPORT) w]
    puts $channel $text
    close $channel
}
if {$failed} {
    fail "no timed path at $corner"
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
