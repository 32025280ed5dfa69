# ECO 3 (release 1.4): rst_n reaches the parameter table's port and the core's reset input only at a
# clk edge, patched into the routed database of release 1.2. It runs from the patched copy that make
# writes (build/eco3/src), where build/ leads to ECO 3's build folder and build/release/ to ECO 2's
# flow folder, whose final database is release 1.2's.
include = "signoff/katydidon.limits.toml"
name = "katydidon_eco3"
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
    "u_core.u_clk_reset.edge_first*",
    "u_core.u_clk_reset.edge_last*",
]
reason = "the two new scan registers of the ECO (the reset synchronizer's edge stages) are new sinks of the clk tree, hung on an existing leaf; the tree's buffers and every other sink are unchanged"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "power_mw"
max = 50.60

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and chain stitching are added by the flow after synthesis; functional mode holds test_mode and scan_en low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[timing.analog_port]]
name = ["monitor_0", "monitor_1"]
reason = "bond pads of the process monitor, whose core pins stay open until the analog block is placed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.init_done", "u_core.u_frm.u_fifo.rd_binary[2]", "u_core.u_frm.u_fifo.rd_gray", "u_core.u_frm.u_fifo.wr_binary[2]", "u_core.u_frm.u_fifo.wr_gray", "u_core.u_grant.error_toggle", "u_core.u_grant.u_fifo.rd_binary[3]", "u_core.u_grant.u_fifo.rd_gray", "u_core.u_grant.u_fifo.wr_binary[3]", "u_core.u_grant.u_fifo.wr_gray", "u_core.u_inbound.crc_toggle", "u_core.u_inbound.malformed_toggle", "u_core.u_inbound.u_fifo.rd_binary[3]", "u_core.u_inbound.u_fifo.rd_gray", "u_core.u_inbound.u_fifo.wr_binary[3]", "u_core.u_inbound.u_fifo.wr_gray", "u_core.u_regs.irq", "u_core.u_spi.req_toggle"]
reason = "Gray pointers of the three FIFOs (their top binary bit is the top Gray bit, merged by synthesis), the toggles of the error pulses, init_done, the interrupt level and the SPI request toggle, each through a two-flop sync_cell"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "mbist"]
reason = "the SPI logic has no free-running clock to synchronize a reset with; rst_n and spi_cs_n hold it together, and no sclk edge may come until spi_cs_n falls after rst_n has risen, so the release never meets an sclk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.control[1]", "u_core.u_regs.core_soft_reset"]
modes = ["func", "mbist"]
reason = "rst_n and the two soft reset bits assert asynchronously and leave reset through reset_sync in each clock; in clk, rst_n reaches the parameter table's port and the core's reset input only through the two edge stages that follow the synchronizer, which sample its last stage in the same clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives rst_n, timed as an input against clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_write", "u_core.u_spi.req_wdata", "u_core.u_spi.req_addr"]
reason = "fields held by the SPI side until the next request; the register file takes them when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_inbound.u_fifo.g_entry[*].value", "u_core.u_grant.u_fifo.g_entry[*].value", "u_core.u_frm.u_fifo.g_entry[*].value"]
reason = "FIFO entries, read only after the synchronized write pointer shows them written, and not written again before the synchronized read pointer frees them"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.rd_data"]
to = ["u_core.u_spi.shift_reg", "u_core.u_spi.spi_miso"]
reason = "read data held by the register file from at most 6 clk cycles after the read request until the next request; the SPI side loads it eight sclk periods after the request, at the start of the data phase"

[[timing.macro_pin]]
name = ["g_frm_data[*].u_pad/pad", "g_grant_vc[*].u_pad/pad", "u_pad_in_credit/pad", "u_pad_frm_valid/pad", "u_pad_frm_start/pad", "u_pad_grant_frm/pad", "u_pad_grant_valid/pad", "u_pad_grant_parity/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad"]
reason = "the 16 mA output pads' Liberty load limits (2.10 pF slow, 6.50 pF fast) lie below the 10 pF board load, while their tables reach it"

# The activity run goes on idle after the workload's checks end, in whatever state the bench left,
# so power is taken over the workload's traffic window.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
