read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

if {[catch {read_lef -library $::env(LEF)} message]} {
    puts "FAIL $::env(LEF) does not read: $message"
    exit 1
}
set master [[ord::get_db] findMaster katydidon]
if {$master eq "NULL"} {
    puts "FAIL $::env(LEF) holds no macro katydidon"
    exit 1
}

# OUTLINE
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "macro is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}
if {[llength [$master getObstructions]] == 0} {
    fail "macro has no obstruction"
}

# PINS ON BOND PADS
# Every port of the layout is a pin of the abstract, with one LEF port on each bond pad of its net
# and no shape anywhere else.
set bond_pads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "COVER"} {
        incr bond_pads
    }
}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "port $name has no pin"
        continue
    }
    incr ports
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "COVER"} {
            lappend pads [[$iterm getInst] getBBox]
        }
    }
    if {[llength [$mterm getMPins]] != [llength $pads]} {
        fail "pin $name has [llength [$mterm getMPins]] ports on [llength $pads] bond pads"
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set x0 [expr {[$box xMin] + [$die xMin]}]
            set y0 [expr {[$box yMin] + [$die yMin]}]
            set x1 [expr {[$box xMax] + [$die xMin]}]
            set y1 [expr {[$box yMax] + [$die yMin]}]
            set on_pad 0
            foreach pad $pads {
                if {$x0 >= [$pad xMin] && $y0 >= [$pad yMin] && $x1 <= [$pad xMax] && $y1 <= [$pad yMax]} {
                    set on_pad 1
                }
            }
            if {!$on_pad} {
                fail [format "pin %s shape at (%.2f %.2f) lies on no bond pad of its net" $name \
                    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
            }
        }
    }
}
set pins 0
foreach mterm [$master getMTerms] {
    incr pins [llength [$mterm getMPins]]
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        fail "pin [$mterm getName] is no port of the layout"
    }
}
if {$pins != $bond_pads} {
    fail "abstract has $pins pad pins, the layout $bond_pads bond pads"
}

set summary "[llength [$master getMTerms]] pins for $ports of [llength [$block getBTerms]] ports, $pins pad pins, $bond_pads bond pads, [llength [$master getObstructions]] obstructions"
if {$failures > 0} {
    puts "abstract: FAIL, $summary"
    exit 1
}
puts "abstract: PASS, $summary"
