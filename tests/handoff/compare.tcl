lassign $argv mode corner flat_table model_table arc_table
set place "$mode at $corner"

# tolerance
# An optimistic model hides misses at the chip, so the model may be at most 1 ps optimistic, about what the
# interpolation between its table points costs. A pessimistic one only costs the chip margin, so it may be
# pessimistic by up to 1% of the clock period.
set optimism 1.0
set pessimism_share 0.01

proc read_table {file} {
    set table [dict create pins {} supplies {} arcs {} periods {} other {}]
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        set words [split $line]
        switch [lindex $words 0] {
            size { dict set table size [lrange $words 1 end] }
            pin { dict lappend table pins [lrange $words 1 end] }
            supply { dict set table supplies [lindex $words 1] [lrange $words 2 end] }
            obstruction { dict set table obstruction [lrange $words 1 end] }
            liberty_only { dict lappend table other "[lindex $words 1] is in the Liberty model but has no pin in the abstract" }
            period { dict set table periods [lindex $words 1] [lindex $words 2] }
            arc { dict set table arcs [lrange $words 1 4] [lindex $words 5] }
            default { error "$file: unknown line: $line" }
        }
    }
    close $channel
    return $table
}

set flat [read_table $flat_table]
set model [read_table $model_table]
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# abstract
if {![dict exists $model size] || [dict get $model size] ne [dict get $flat size]} {
    fail "the abstract is [expr {[dict exists $model size] ? [dict get $model size] : {of no size}}], the layout [dict get $flat size]"
}
set model_pins [lsort [dict get $model pins]]
set flat_pins [lsort [dict get $flat pins]]
foreach pin $flat_pins {
    if {$pin ni $model_pins} {
        fail "pin [lindex $pin 0] on [lindex $pin 1] at [lrange $pin 2 end] is not in the abstract"
    }
}
lassign [dict get $flat size] width height
foreach pin $model_pins {
    lassign [lrange $pin 2 end] left bottom right top
    if {$left > 0 && $bottom > 0 && $right < $width && $top < $height} {
        fail "pin [lindex $pin 0] of the abstract does not reach the edge"
    }
    if {$pin ni $flat_pins} {
        fail "the abstract has pin [lindex $pin 0] on [lindex $pin 1] at [lrange $pin 2 end], which the layout has not"
    }
}
foreach supply {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $model supplies $supply] || $layer ni [dict get $model supplies $supply]} {
            fail "$supply has no pin on $layer in the abstract"
        }
    }
}
set blocked [expr {[dict exists $model obstruction] ? [dict get $model obstruction] : {}}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
        fail "the abstract does not block $layer"
    }
}
foreach message [dict get $model other] {
    fail $message
}
puts "abstract: [llength $model_pins] signal pins, supplies [dict get $model supplies], blocked [join $blocked {, }]"

# arcs
# Every arc goes to the arc table, and each group of ports and edge rate gets a line here with the largest
# optimism and pessimism of the model in it.
set output [open $arc_table w]
puts $output [format "%-20s %-6s %-20s %8s %10s %10s %10s" port clock arc slew_ps flat_ps model_ps model-flat]
set groups [dict create]
set compared 0
dict for {key flat_value} [dict get $flat arcs] {
    lassign $key port clock kind slew
    set arc "$port $kind with $slew ps edges in $place"
    set model_value [expr {[dict exists $model arcs $key] ? [dict get $model arcs $key] : "missing"}]
    if {$flat_value eq "missing" && $model_value eq "missing"} continue
    if {$model_value eq "missing"} {
        fail "$arc: no arc in the model"
        continue
    }
    if {$flat_value eq "missing"} {
        fail "$arc: no path in the flat block"
        continue
    }
    incr compared
    set difference [expr {$model_value - $flat_value}]
    puts $output [format "%-20s %-6s %-20s %8s %10.2f %10.2f %+10.2f" $port $clock $kind $slew $flat_value $model_value $difference]

    # A larger setup, hold or latest clock-to-output, or a smaller earliest clock-to-output, is pessimistic.
    set worse [expr {$kind eq "clock_to_output_min" ? -$difference : $difference}]
    set group [list [regsub {\[\d+\]$} $port {}] $kind $slew]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 0.0 0.0]
    }
    lassign [dict get $groups $group] count optimistic pessimistic
    dict set groups $group [list [incr count] [expr {max($optimistic, -$worse)}] [expr {max($pessimistic, $worse)}]]
    set pessimism [expr {$pessimism_share * [dict get $flat periods $clock]}]
    if {$worse < -$optimism} {
        fail [format "%s: the model is %.2f ps optimistic (%.2f against %.2f ps flat), beyond %.1f ps" \
            $arc [expr {-$worse}] $model_value $flat_value $optimism]
    } elseif {$worse > $pessimism} {
        fail [format "%s: the model is %.2f ps pessimistic (%.2f against %.2f ps flat), beyond %.1f ps" \
            $arc $worse $model_value $flat_value $pessimism]
    }
}
close $output
foreach key [dict keys [dict get $model arcs]] {
    if {![dict exists $flat arcs $key] && [dict get $model arcs $key] ne "missing"} {
        fail "[lindex $key 0] [lindex $key 2] with [lindex $key 3] ps edges in $place: the flat block was not timed for this arc"
    }
}
if {!$compared} {
    fail "no arcs were compared in $place"
}
puts [format "%-18s %-20s %8s %6s %14s %14s" ports arc slew_ps arcs optimistic_ps pessimistic_ps]
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count optimistic pessimistic
    puts [format "%-18s %-20s %8s %6d %14.2f %14.2f" {*}$group $count $optimistic $pessimistic]
}

if {$failures} {
    puts "FAIL boundary check in $place: $failures failures"
    exit 1
}
puts "boundary check in $place passed: $compared arcs and [llength $flat_pins] pins agree"
