source flow/stages/load.tcl

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# constraints
# Each mode's file is read with strict queries, so a constraint that matches nothing fails here.
read_db $build/$::env(CHECK_STAGE).odb
read_libraries
set_wire_values
if {[catch {read_constraints $::env(CHECK_SDC)} message]} {
    fail "constraints: $message"
}

# unconstrained endpoints
set report $build/checks/[file rootname [file tail $::env(CHECK_SDC)]]_setup.txt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock > $report
set text [string trim [read [set channel [open $report]]]][close $channel]
if {$text ne ""} {
    fail "constraints leave endpoints or registers untimed:\n$text"
}

# macros
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid at $x $y"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {$first eq $second || [$first getName] > [$second getName]} continue
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[catch {check_placement} message]} {
    fail "placement: $message"
}

# supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$loose > 10} {
    fail "[expr {$loose - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid: $net is not connected: $message"
    }
}

if {$failures} {
    error "$failures flow checks failed on $::env(CHECK_STAGE) with $::env(CHECK_SDC)"
}
puts "flow checks passed on $::env(CHECK_STAGE) with $::env(CHECK_SDC)"
