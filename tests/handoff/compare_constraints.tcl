lassign $argv mode corner committed_table standalone_table

# The copy names the register clock pin that the sign-off helper picks at the same corner, and the rest of
# the file is the committed text, so the slacks must agree to the rounding of the timer's output.
set tolerance 0.01

proc read_table {file} {
    set table {}
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        switch [lindex $line 0] {
            worst { dict set table [list worst [lindex $line 1]] [lindex $line 2] }
            port { dict set table [list [lindex $line 1] [lindex $line 2]] [lindex $line 3] }
            default { error "$file: unknown line: $line" }
        }
    }
    close $channel
    return $table
}

set committed [read_table $committed_table]
set standalone [read_table $standalone_table]
set failures 0
set largest 0.0
dict for {key value} $committed {
    lassign $key name side
    if {![dict exists $standalone $key]} {
        puts "FAIL $name $side in $mode at $corner: timed by the committed constraints only"
        incr failures
        continue
    }
    set difference [expr {[dict get $standalone $key] - $value}]
    set largest [expr {max($largest, abs($difference))}]
    if {abs($difference) > $tolerance} {
        puts [format "FAIL %s %s slack in %s at %s: %.2f ps standalone against %.2f ps committed" \
            $name $side $mode $corner [dict get $standalone $key] $value]
        incr failures
    }
}
foreach key [dict keys $standalone] {
    if {![dict exists $committed $key]} {
        puts "FAIL [lindex $key 0] [lindex $key 1] in $mode at $corner: timed by the standalone constraints only"
        incr failures
    }
}
if {![dict size $committed]} {
    puts "FAIL nothing was timed in $mode at $corner"
    incr failures
}

if {$failures} {
    puts "FAIL standalone constraints in $mode at $corner: $failures failures"
    exit 1
}
puts [format "standalone constraints in %s at %s agree: %d port and block slacks, largest difference %.3f ps" \
    $mode $corner [dict size $committed] $largest]
