source flow/stages/load.tcl
source flow/stages/eco_common.tcl

read_db $::env(SPOIL_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# A cell is given by its instance name, by the name of the RTL register it was synthesized from, or as
# INST/PIN for the gate that makes the value at that input, followed back through buffers and inverter pairs.
proc find_cell {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/([^/]+)$} $name -> owner pin]} {
        return [source_cell [input_net [find_cell $owner] $pin]]
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$name\$_" [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$name names [llength $found] cells, one expected"
    }
    return [lindex $found 0]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# edits, separated by semicolons
set edits {}
foreach edit [split $::env(SPOIL_EDITS) ";"] {
    if {[llength $edit]} {
        lappend edits $edit
    }
}
if {![llength $edits]} {
    error "SPOIL_EDITS holds no edit"
}
foreach edit $edits {
    switch [lindex $edit 0] {
        master {
            lassign $edit - name master_name
            set inst [find_cell $name]
            set old [[$inst getMaster] getName]
            if {$old eq $master_name} {
                error "[$inst getName] is already $master_name"
            }
            $inst swapMaster [find_master $master_name]
            if {[[$inst getMaster] getName] ne $master_name} {
                error "[$inst getName] could not take $master_name"
            }
            puts "spoil: [$inst getName] $old replaced by $master_name"
        }
        join {
            # one input moved onto the net of another input of the same cell
            lassign $edit - name pin other
            set inst [find_cell $name]
            set old [input_net $inst $pin]
            set net [input_net $inst $other]
            if {$old eq $net} {
                error "[$inst getName]/$pin is already on [$net getName]"
            }
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $net
            puts "spoil: [$inst getName]/$pin moved from [$old getName] to [$net getName], the net of $other"
        }
        add {
            lassign $edit - name master_name
            if {[$block findInst $name] ne "NULL"} {
                error "$name is already in the layout"
            }
            odb::dbInst_create $block [find_master $master_name] $name
            puts "spoil: $name $master_name added"
        }
        remove {
            lassign $edit - name
            set inst [find_cell $name]
            set inst_name [$inst getName]
            odb::dbInst_destroy $inst
            puts "spoil: $inst_name removed"
        }
        default {
            error "unknown edit [lindex $edit 0]"
        }
    }
}

file mkdir [file dirname $::env(SPOIL_OUT)]
write_db $::env(SPOIL_OUT)
