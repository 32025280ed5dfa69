read_db $::env(ODB)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

# SUPPLY PINS ON THEIR BOND PADS
# The first pin of each supply port also holds the ring and stripes of the power grid. The abstract
# keeps the pin to its bond pad and leaves the grid to the obstructions. The database is not written.
foreach bterm [$block getBTerms] {
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "COVER"} {
            lappend pads [[$iterm getInst] getBBox]
        }
    }
    foreach bpin [$bterm getBPins] {
        set kept {}
        foreach box [$bpin getBoxes] {
            foreach pad $pads {
                if {[$box xMin] >= [$pad xMin] && [$box yMin] >= [$pad yMin] &&
                    [$box xMax] <= [$pad xMax] && [$box yMax] <= [$pad yMax]} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    break
                }
            }
        }
        set dropped [expr {[llength [$bpin getBoxes]] - [llength $kept]}]
        if {$dropped == 0 || [llength $kept] == 0} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus $status
        puts "[$bterm getName]: $dropped grid shapes left to the obstructions"
    }
}
write_abstract_lef $views/katydidon.lef

# NETLISTS
# Fillers and decaps hold no logic and stay out of both netlists.
set spacers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $spacers} {
        lappend spacers [$master getName]
    }
}
write_verilog -remove_cells $spacers $views/katydidon.v
write_verilog -include_pwr_gnd -remove_cells $spacers $views/katydidon.pg.v
