lassign $argv netlist stages counts
set sources [lrange $argv 3 end]
set libraries $::env(PLATFORM_DIR)/lib/NLDM

# slow corner, macros last
foreach vt {RVT LVT SLVT} {
    read_liberty $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $libraries/$macro.lib
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(MACROS) {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}

# cells kept out
# SLVT is held for the clock tree. Flops are limited to DFFHQNx1 and x2, which the scan swap replaces by SDFHx1
# and x2, and ICGx1_ASAP7_75t_R is the only clock gate. FAx1 holds V1 shapes that its LEF does not show the
# router, so vias beside it broke V1.S.2 in the sign-off DRC.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL FAx1_ASAP7*
    SDF* DFFHQx4* DFFLQ* DFFASRHQN* DFFHQNx3* DHL* DLL*
    ICGx1_ASAP7_75t_L ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

set_thread_count 6

# design
read_rtl -top $::env(BLOCK) {*}$sources
if {[llength $::env(SYNTH_UNITS)]} {
    set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}
# Registers with a common enable get an ICGx1 of their own above four bits and up to 32, so that one gate stage
# sits below the clock tree's taps.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 32
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $stages
write_hints $stages
report_results
write_netlist -flat -paths $netlist

# cells by unit
set units {}
foreach cell [get_cells *] {
    set unit top
    regexp {^([A-Za-z0-9_]+)[./]} [get_full_name $cell] -> unit
    set ref [get_property $cell ref_name]
    set kind logic
    if {[string match DFF* $ref]} {
        set kind flops
    } elseif {[string match ICG* $ref]} {
        set kind gates
    } elseif {[string match fake* $ref]} {
        set kind macros
    }
    if {$unit ni $units} {
        lappend units $unit
        foreach key {cells flops gates macros area} {
            set count($unit,$key) 0
        }
    }
    incr count($unit,cells)
    if {$kind ne "logic"} {
        incr count($unit,$kind)
    }
    set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
}
foreach key {cells flops gates macros area} {
    set count(total,$key) 0
}
set out [open $counts w]
puts $out [format "%-22s %8s %8s %8s %8s %10s" unit cells flops gates macros area_um2]
foreach unit [concat [lsort $units] total] {
    puts $out [format "%-22s %8d %8d %8d %8d %10.1f" $unit $count($unit,cells) $count($unit,flops) $count($unit,gates) $count($unit,macros) $count($unit,area)]
    if {$unit ne "total"} {
        foreach key {cells flops gates macros area} {
            set count(total,$key) [expr {$count(total,$key) + $count($unit,$key)}]
        }
    }
}
close $out
