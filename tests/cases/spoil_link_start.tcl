source flow/stages/load.tcl
source flow/stages/eco_common.tcl
read_db $::env(SPOIL_START)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(SPOIL_CASE) {
    running_or {
        # the gate that keeps a link start out of a running flit made a NOR3
        set start_n [[[find_register $block {u_rx_link.flit_start$_DFF_P_}] findITerm QN] getNet]
        foreach iterm [$start_n getITerms] {
            if {[$iterm isInputSignal] && [master_kind [$iterm getInst]] eq "INV"} {
                set start [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        foreach iterm [$start getITerms] {
            if {[$iterm isInputSignal] && [master_kind [$iterm getInst]] eq "OR3"} {
                set gate [$iterm getInst]
            }
        }
        $gate swapMaster [$db findMaster NOR3x1_ASAP7_75t_R]
    }
    valid_gate {
        # replay_valid's D gate made an OR2
        set gate [source_cell [input_net [find_register $block {u_tx_link.replay_valid$_SDFF_PP0_}] D]]
        $gate swapMaster [$db findMaster OR2x2_ASAP7_75t_R]
    }
    default {
        error "unknown case $::env(SPOIL_CASE)"
    }
}
puts "spoiled [$gate getName], now [[$gate getMaster] getName]"
write_db $::env(SPOIL_OUT)
