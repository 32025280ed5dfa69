# Takes the clk pad out of placement, which the pad table must reject.
[[ord::get_db_block] findInst u_pad_clk] setPlacementStatus NONE
