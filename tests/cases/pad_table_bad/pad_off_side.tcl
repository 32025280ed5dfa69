# Moves the in_data[3] pad 300 um east, off the west pad row and over the core edge.
set pad [[ord::get_db_block] findInst {g_in_data\[3\].u_pad}]
lassign [$pad getLocation] x y
$pad setPlacementStatus PLACED
$pad setLocation [expr {$x + 300000}] $y
