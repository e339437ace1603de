source flow/stages/load.tcl
read_db $build/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

# queue macro of lane 0 bank 1 moved onto bank 0
set bank0 [find_macro {lane\[0\]\.bank\[0\]\.store\.macro$}]
set bank1 [find_macro {lane\[0\]\.bank\[1\]\.store\.macro$}]
$bank1 setPlacementStatus PLACED
lassign [$bank0 getLocation] x y
$bank1 setLocation [expr {$x + 2 * $micron}] $y
$bank1 setPlacementStatus FIRM

# replay macro 2 turned so that its pins face east
set replay [find_macro {g_bank\[2\]\.u_sram\.u_macro$}]
$replay setPlacementStatus PLACED
$replay setOrient MY
$replay setPlacementStatus FIRM

# a phy pin moved to the north edge
set bterm [$block findBTerm {phy_tx_flit[48]}]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M5] \
    [expr {[$die xMax] / 2}] [expr {[$die yMax] - 100}] [expr {[$die xMax] / 2 + 24}] [$die yMax]
$bpin setPlacementStatus FIRM

# a supply pin left open
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match TAP* [[$inst getMaster] getName]]} continue
    [$inst findITerm VDD] disconnect
    break
}

# a scan chain cut at one flop
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

file mkdir $build/bad
write_db $build/bad/$::env(CHECK_STAGE).odb
