source flow/stages/load.tcl
source flow/stages/corners.tcl
set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC_DIR)/$mode.sdc

# one corner alone on the extracted wires, as the sign-off times it
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build/12_finish.odb
read_spef $build/12_finish.spef
set ::clock_tree_built 1
read_constraints $sdc

# reference pins
# The boundary delays of the committed constraints count from the mean clock arrival at the registers, which
# a helper of the sign-off finds while the file is read. The copy names the register clock pin that it chose
# at this corner. The pin matters beyond its arrival, because the timer credits the clock path that it shares
# with each port register as common path pessimism, so one copy for all corners would time the ports several
# picoseconds away from the sign-off.
set edges [dict create]
set notes {}
set text [read [set channel [open $sdc]]][close $channel]
foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "$mode: $clock has no reference pin ($words)"
    }
    set pin [lindex $words 3]
    set name [get_full_name $pin]
    dict set edges $variable "-clock $clock -reference_pin \[get_pins {$name}\]"
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "no rising $clock arrival at $name"
    }
    set offset [expr {($early + $late) / 2 - [mean_clock_arrival $clock]}]
    lappend notes [format "# %s delays count from %s, the register clock pin nearest the mean arrival at %s (%+.2f ps from it)" \
        $clock $name $corner $offset]
    puts [format "%s at %s: %s from %s, %+.2f ps from the mean" $mode $corner $clock $name $offset]
}

# standalone copy
set output [open $handoff/${design}_${mode}_$corner.sdc w]
puts $output "# written by make handoff from $sdc and the final layout at $corner"
puts $output [join $notes \n]
puts $output ""
foreach line [split [string trimright $text] \n] {
    if {[regexp {^source /opt/signoff/sdc.tcl$} $line] || [regexp {^set \w+ \[at_mean_arrival \w+\]$} $line]} continue
    dict for {variable words} $edges {
        set line [string map [list "{*}\$$variable" $words] $line]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|^source |\{\*\}} $line]} {
        error "$mode: the copy still needs the sign-off helper at: $line"
    }
    puts $output $line
}
close $output
