source flow/stages/load.tcl
open_stage 2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 are the block's supply pins. VSS has ten bumps over the core against fifteen for VDD, so it takes two
# straps for each VDD strap, at the layers' widest 2 um and the 1.2 um space that wide straps need. M7 carries
# both nets every 5.4 um, so that every SRAM, 8.4 um wide, has straps of both nets above it. The M6 to M7 and
# M8 to M9 vias take a wider cut pitch than pdngen's default, which the spacing rules of those cut layers refuse.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 9.6 -offset 0.8 -nets {VSS VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 9.6 -offset 0.8 -nets {VSS VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The SRAMs have horizontal VDD and VSS pins on M4 across their whole width, which M5 straps over each macro
# pick up and hand to the core grid's M6.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
