# ECO 1 (release 1.1): the wheel lag interrupt, patched into the routed database of release 1.0.
# It runs from the patched copy that make writes (build/eco/src), where build/ leads to the ECO's
# build folder and build/release/ to the release 1.0 flow folder.
include = ["signoff/katydidon.limits.toml", "signoff/katydidon_design.toml"]
name = "katydidon_eco1"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[frozen]
start = "build/release/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
except = [
    "u_core.u_regs.irq_enable\\[4\\]*",
    "u_core.u_regs.irq_status\\[4\\]*",
    "u_core.u_regs.lag_limit*",
]
reason = "the twelve new scan registers of the ECO (LAG_LIMIT, IRQ_STATUS[4] and IRQ_ENABLE[4]) are new sinks of the register file's clock tree, hung on its existing leaves; the tree's buffers and every other sink are unchanged"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 288
