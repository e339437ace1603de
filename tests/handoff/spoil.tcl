lassign $argv liberty_in liberty_out lef_in lef_out

# Liberty model without the arcs of reg_rdata[0]
set text [read [set channel [open $liberty_in]]][close $channel]
set start [string first {pin("reg_rdata[0]") } $text]
if {$start < 0} {
    error "$liberty_in has no pin reg_rdata\[0\]"
}
set end [string first "\n    \}\n" $text $start]
set pin [string range $text $start $end]
set kept {}
set depth 0
set skipping 0
foreach line [split $pin \n] {
    if {!$skipping && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set skipping 1
        set depth 0
    }
    if {$skipping} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            set skipping 0
        }
        continue
    }
    lappend kept $line
}
if {[llength $kept] == [llength [split $pin \n]]} {
    error "reg_rdata\[0\] has no timing group in $liberty_in"
}
set output [open $liberty_out w]
puts -nonewline $output [string range $text 0 $start-1][join $kept \n][string range $text $end+1 end]
close $output

# abstract with phy_tx_flit[0] one layer up
set text [read [set channel [open $lef_in]]][close $channel]
if {![regsub {(\n  PIN phy_tx_flit\[0\]\n.*?LAYER )M5( ;)} $text {\1M6\2} text]} {
    error "$lef_in has no phy_tx_flit\[0\] pin on M5"
}
set output [open $lef_out w]
puts -nonewline $output $text
close $output
