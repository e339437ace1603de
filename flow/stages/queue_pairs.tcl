# queue pairs
# The two pairs of banks of each queue lane, each pair facing one channel. A setting of "mux" takes them from the
# netlist: synthesis builds each lane's bank mux from gates that take the read data of two banks, and the banks that
# share those gates share a channel, so that only the outputs of the gates leave it. Synthesis chooses those pairs
# lane by lane. Buffers and inverters between a macro's read pins and the gates are followed.

proc queue_mux_gates {net depth} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set inputs 0
        set output {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                incr inputs
            } elseif {[$pin isOutputSignal]} {
                set output [$pin getNet]
            }
        }
        if {$inputs == 1 && $output ne {} && $output ne "NULL" && $depth < 4} {
            lappend gates {*}[queue_mux_gates $output [expr {$depth + 1}]]
        } else {
            lappend gates [$inst getName]
        }
    }
    return $gates
}

proc queue_lane_pairs {lane} {
    if {$::queue_pairs ne "mux"} {
        return $::queue_pairs
    }
    if {[info exists ::queue_lane_pair_cache($lane)]} {
        return $::queue_lane_pair_cache($lane)
    }
    set banks_of [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp $::queue_pattern [string map {\\ {}} [$inst getName]] -> macro_lane bank]} continue
        if {$macro_lane != $lane} continue
        foreach iterm [$inst getITerms] {
            if {![string match rdata_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach gate [queue_mux_gates [$iterm getNet] 0] {
                dict set banks_of $gate $bank 1
            }
        }
    }
    set best {}
    set best_count -1
    foreach pairs {{{0 1} {2 3}} {{0 2} {1 3}} {{0 3} {1 2}}} {
        set count 0
        dict for {gate banks} $banks_of {
            foreach pair $pairs {
                if {[lsort [dict keys $banks]] eq $pair} {
                    incr count
                }
            }
        }
        if {$count > $best_count} {
            set best $pairs
            set best_count $count
        }
    }
    if {$best_count <= 0} {
        error "queue lane $lane: no gate takes the read data of two of its banks"
    }
    set ::queue_lane_pair_cache($lane) $best
    return $best
}
