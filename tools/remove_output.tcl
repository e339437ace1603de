lassign $argv port source target
set text [read [set channel [open $source]]][close $channel]

# module header
set start [string first "module " $text]
set end [string first ";" $text $start]
set header [string range $text $start $end]
set names [split [regsub -all {\s+} [string range $header [expr {[string first ( $header] + 1}] [expr {[string last ) $header] - 1}]] ""] ,]
if {$port ni $names} {
    error "no port $port in the module header of $source"
}
set kept [lsearch -all -inline -not -exact $names $port]
set header "[string range $header 0 [string first ( $header]][join $kept {, }]);"
set text [string replace $text $start $end $header]

# declaration
if {![regsub -line "^(\\s*)output (\\\[\[0-9:\]+\\\] )?$port;" $text "\\1wire \\2$port;" text]} {
    error "no output declaration of $port in $source"
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
