# Katydidon-ABR

Katydidon-ABR is an available-bit-rate (ABR) cell rate controller for ATM line cards.
It sits beside the segmentation-and-reassembly device (SAR) of an OC-192 card and paces 1,024 ABR circuits.
It updates each circuit's allowed cell rate from the backward RM cells by the TM 4.0 source rules, turns the rate into a cell spacing, schedules the circuits on a two-level timing wheel and grants one cell every four core cycles (25.75 M decisions/s at 103 MHz).
The chip is one flat block, `katydidon`, on IHP SG13G2: six 1024-word SRAM macros, 28,953 placed standard cells and a ring of 81 pads in an 88-lead QFN, on a die of 2,661.12 um square.

![routed layout](runs/layout_small.png)

**Release 1.1 is commit 2987128.**
It is release 1.0 (commit 27d27a6) with one functional change made as an ECO on release 1.0's routed database: a wheel lag interrupt (LAG_LIMIT at 0x16 and bit 4 of IRQ_STATUS and IRQ_ENABLE, in the interface specification).
From a clean clone of 2987128 with an empty build folder, `make signoff` and `make views` ran end to end in 115 minutes (`runs/14_release_1_1.rst`); that run rebuilds release 1.0 from its frozen RTL and scripts, makes the ECO on it and signs off both.
The chip is **not signed off**: both whole sign-off runs end SIGNOFF OPEN, each with one open item, `routing:top_layer`, a 'tool:' row (below).

What changed from release 1.0:

- RTL and bench: `eco/rtl.patch` (the register file) and `eco/bench.patch` (the twelfth bench run, `lag_irq`, and the release 1.0 register checks brought to 1.1), applied by `make` to a copy in `build/eco/src`.
- Layout: 123 cells added beside the register file (102 patch gates, 12 scan flops on the register file's existing clock leaves and in scan chain 4, 9 buffers), none of release 1.0's cells moved, resized or removed; 398 nets rerouted; macros, pads, pins, rows, power grid and clock tree buffers unchanged (`runs/13_eco1_lag_interrupt.rst`).
- Timing: the worst slack of every mode and corner is that of release 1.0; the endpoints that the ECO slowed by more than 20 ps keep 4.31 ns of setup slack and 0.46 ns of hold slack or more.
- Sign-off configuration: `signoff/katydidon_eco1.toml`, with the same locked limits, a `[frozen]` table on release 1.0's final database and its own goals (no cell moved, at most 288 cells added).
- Both releases' power is now taken over the workload's traffic window; the 26.12 mW given for release 1.0 before was an average over an activity run that was two thirds idle.

## Targets and results

Release 1.1 (ECO 1), from its whole sign-off run in the release run of commit 2987128 (verdict lines in `runs/14_reports/`), equal to the development run of run 13:

| target | specification | measured | source |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) at slow, 1.08 V, 125 C, 5% OCV | setup slack +0.049 ns at worst (func and mbist, slow), as in release 1.0; shift +0.955 | release 1.1, `signoff` slack |
| hold | met at fast, 50 ps uncertainty | +0.047 ns at worst (shift, fast); func +0.058 at fast | release 1.1, `signoff` slack |
| electrical | Liberty's slew, capacitance and fanout 8, clock nets too | met; clock slew 91 ps at worst; new clock sinks 46 ps at slow | release 1.1, `signoff` electrical and clocks, `make eco-clock-sinks` |
| throughput | at most 4,000 cycles per 1,000 decisions | 4,000 (10,000 back-to-back decisions at Nrm = 32) | release 1.1, `signoff` bench, workload |
| size | about 31,000 placed cells | 21,334 logic cells after synthesis, 28,953 placed without fill | release 1.1, `signoff` size and placement |
| ECO | no cell of release 1.0 moved; at most 288 cells added | 0 moved, 0 removed, 0 resized, 123 added, 398 nets rerouted | release 1.1, `signoff` frozen and goals |
| core | square, 52% utilization | 1,935.36 um square, 52.6% (cells and macros over the core, our floorplan check) | release 1.1, `make eco-final-checks` |
| die | pad ring with seal ring and fill; at most 7,122,000 um² | 2,661.12 um square, 7,081,560 um² | release 1.1, `signoff` goals |
| board timing | inputs 12 ns / 2 ns, outputs 8 ns / 0 ns into 10 pF | `sdc` and `slack` pass in func and mbist | release 1.1 |
| static IR drop | 3% per rail | 0.216% (2.59 mV) at 55.30 mW over the workload window (20.3 mW in the core, 30.6 mW in the output pads) | release 1.1, `signoff` power and ir |
| routing | signals on Metal1 to Metal5 | router clean, no antenna violation; our routing check passes; `top_layer` counts the bond pads | release 1.1 |
| MBIST | March C- on six macros, per-macro result | PASS on all six in every gatesim run on the final netlist (table below) | release 1.1, `make eco-final-checks` |
| capture distance | 75 um from every DOUT pin | worst 18.8 um (`u_link_ram`, `u_param_ram`) | release 1.1, `make eco-final-checks` |
| scan | eight chains within 5% | seven chains of 483 flops and chain 4 of 495 (2.5% apart), 10 lockup latches; shift simulation passes on the final netlist | release 1.1, `make eco-final-checks` |
| DRC and LVS | clean, no waiver | drc: no marker outside the kit's black boxes (with the extra rules); lvs: 27 of 27 | release 1.1, `signoff` drc and lvs |

Per macro, on the final netlist and layout of release 1.1 (`flow/scripts/macro_table.py`, `runs/14_reports/macro_table_eco1.rst`):

| instance | master | MBIST through SPI | worst DOUT to capture flop |
|---|---|---|---|
| `u_core.u_arrival_ram.u_macro` | RM_IHPSG13_2P_1024x32_c2_bm_bist | PASS (4 of 4 runs) | 15.4 um |
| `u_core.u_link_ram.u_macro` | RM_IHPSG13_1P_1024x32_c2_bm_bist | PASS (4 of 4 runs) | 18.8 um |
| `u_core.u_param_ram.u_macro` | RM_IHPSG13_1P_1024x64_c2_bm_bist | PASS (4 of 4 runs) | 18.8 um |
| `u_core.u_rate_ram.u_macro` | RM_IHPSG13_2P_1024x32_c2_bm_bist | PASS (4 of 4 runs) | 15.2 um |
| `u_core.u_slot_ram.u_macro` | RM_IHPSG13_2P_1024x32_c2_bm_bist | PASS (4 of 4 runs) | 15.4 um |
| `u_core.u_spacing_ram.u_macro` | RM_IHPSG13_2P_1024x32_c2_bm_bist | PASS (4 of 4 runs) | 15.7 um |

Release 1.0 is still built by the same `make signoff`, from its frozen RTL and scripts; its whole run in the release run ends SIGNOFF OPEN with 28 checks passing and the same `top_layer` row open, and its layout is byte for byte that of release 1.0 (runs 10 and 11).
Its figures are those of the table above but for: 28,830 placed cells; 21,252 logic cells after synthesis; power 55.21 mW and IR drop 0.215% (2.58 mV) over the workload window; eleven bench runs.
`make layout-views` writes its hand-off views.

## Closed and open

Closed:

- The specification, the reference model and the RTL of every unit at full size (WHEEL_SLOTS = 1024), frozen at dee9788.
- The testbench: eleven runs pass in the sign-off bench of release 1.0, one for each serious and moderate review finding, at 4,000 cycles per 1,000 decisions, and release 1.1 adds a twelfth, `lag_irq`; coverage 99.1% of lines and 98.4% of branches; the mutants are caught 27 of 30 and 19 of 20 on both.
  Every run also passes on RTL from three random starts (`make bench-random`, in CI), since the bench applies a power-up reset with an asserting edge on rst_n (run 12).
  `make long-bench` (part of `make signoff`) adds the 12 ms grant-credit stall and one MBIST fault run per macro, each also run on a broken copy that it must fail.
- The floorplan at a 52% core: three macro arrangements compared at global route (run 08), the chosen one reviewed on the requirements and the plan alone (findings F1 to F8 in `doc/design_review.rst`), then laid out (runs 09 and 10).
- The flow to a GDS with seal ring and fill: floorplan, power grid, scan, clock trees, global and detailed routing, three ECO rounds on the routed database (func, shift, and a last func round), final views and GDS.
- `signoff` on release 1.0 passes design, bench, coverage, mutants, gatesim (22 of 22), size, structure, equiv, rtl, crossings, placement, macros, grid, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals, record and drc, in every mode (func, mbist, shift) and corner.
- Our own checks of what `signoff` does not measure pass on the final layout of release 1.0: floorplan, macro positions and keep-out, utilization, routing layers and keep-out routing, capture distance, TopMetal2 supply spacing, chain lengths, the scan shift simulation on the final netlist, the four-state reset check and the MBIST result per macro.
- ECO 1 (release 1.1): the wheel lag interrupt, patched into release 1.0's routed database by `Makefile.eco`, proved equal to the patched RTL by `signoff` (equiv and rtl), with no cell of release 1.0 moved (run 13).
- Hand-off views (`make views` for release 1.1, `make layout-views` for release 1.0) and integration notes (`doc/integration.rst`).
- `make long-bench` passes in the release run: the 12 ms credit stall and the six MBIST fault runs, each failing on its broken copy.

Open:

- `routing:top_layer`, a 'tool:' row in `signoff/pending` for each configuration (`katydidon` and `katydidon_eco1`): `signoff` counts the 65 port nets that end on the bond pads' TopMetal2 as signals above Metal5.
  Every port of a padded die ends on its bond pad, so the design cannot change this.
  Our routing check (`flow/scripts/check_routing.py`, in `make final-checks`, shown to fail on `tests/cases/routing_bad`) stands in: it reads the routed DEF and finds no signal wire, patch or via above Metal5 and none in a routing blockage, and ports above Metal5 only on bond pads.

Known limits, written down:

- `signoff` leaves the kit's SRAMs, pads and bond pads as black boxes in drc and lvs.
- The lock check has nothing to compare in a checkout that has no lock folder beside it, as in ECO 1's patched copy and the clones of runs 09 to 11 (N/A there); it passes in the project's own checkout, in CI and in the release run of 1.1, which had the lock folder beside its clone.
- CI passed on a clean clone of 2987128 in 34 minutes, beside the release run on the same machine; the sign-off bench is built twice (release 1.0 and ECO 1), which puts it above the 20 minutes aimed at.
- The ECO rounds repair setup by sizing only, and clear the congestion mark on route guides so that the router does not stop (DRT-0352); OpenROAD's fanout count crashed on the routed database, so the ECO counts slew and capacitance only.
  A net that an ECO round creates has no extracted wire in that round, so each round's electrical repair is checked by the next round's extraction.
- Four mutants survive (27 of 30 and 19 of 20): a BIST stage flop with its clock stuck, a one-cycle MEN hold at the rise of BIST_EN, an inverted clear request in the scheduler, and a command flop without reset.
  Worked through the RTL, none changes what is seen at the pins from the simulation's start state, so no bench run can catch them; they are listed, not removed.
  A dead BIST read enable is caught by the mbist run from a zero or random start.
- The MBIST fault runs force a macro's read data from the bench, which the sign-off bench may not do, so they run in `make long-bench` on RTL, not in gatesim or CI.
- The bench's power-up reset turns the RTL assertions off until the run's own reset has fallen (the first 400 ns); a run that waits before its first reset would run with part of the logic unreset.
- The `lag_irq` run reaches wheel lags of 7, 16 and 21 ticks only, so the saturation of WHEEL_LAG at 0x3FF is not exercised, and a set in the cycle after a clear is seen only at the next SPI read.
- The ECO's incremental global route prints no overflow table, so the ECO's final summary gives the overflow as unknown; the detailed route ended with no violation.
- Power is taken over the workload's traffic window (6.98 to 9.96 ms); the figure of 26.12 mW that release 1.0 first gave averaged an activity run that was two thirds idle.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `katydidon` is the chip with its pads, `abr_core` the core |
| `tb/` | top-level testbench (eleven runs; the ECO's patch adds a twelfth), rate pipeline unit test, four-state reset check |
| `model/` | Python reference model: rate format, rate update with dither, reciprocal, CRC-10, RM payloads, wheel |
| `doc/` | design plan (specification, floorplan, clocking), interface specification, review table, scan notes, integration notes |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift` |
| `flow/` | ORFS synthesis settings and our Tcl stages from floorplan to GDS, with the project's checks |
| `signoff/` | sign-off configurations (release 1.0 and ECO 1), the locked limits and the open items (`signoff/pending`) |
| `eco/` | ECO 1: the RTL and bench patches, the netlist patch and the layout stage |
| `runs/` | table of runs, run records, layout pictures and report excerpts |
| `tests/` | test inputs that the project writes (`tests/cases/`) and the scan shift simulation |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from `signoff run signoff/katydidon.toml` (release 1.0) and from `signoff run signoff/katydidon_eco1.toml` in the patched copy (release 1.1) counts as signed off.
It also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Running

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's unit tests, the rate pipeline unit test, the four-state reset check (and its bad case), `signoff run --only lock,design,bench,coverage,mutants`, the bench from three random starts (and on its bad case), `signoff run --only design,bench` of ECO 1 on its patched copy, the flow through detailed placement with the floorplan, capture-distance, macro-legality, supply and scan checks, the routing check on its small bad layout (each check also shown to fail on its bad case), and `signoff run --early` on the placed database.

`make final gds` continues from the placed database to release 1.0's routed database and the GDS with seal ring and fill.
`make eco-gds` makes ECO 1 on it in `build/eco/`: the patched copy, its synthesis, the netlist patch, the layout stage, and the release's final and GDS stages run on the ECO's database.
`make signoff` signs off both with the whole `signoff` command (release 1.0 from the checkout, ECO 1 from its patched copy), then runs our own checks of what it does not measure on both layouts (`make final-checks` and `make eco-final-checks`): capture distance, keep-out, macro positions, routing layers and keep-out routing, TopMetal2 spacing, utilization, chain lengths, the scan shift simulation on the final netlist, the four-state check and the MBIST result per macro from the sign-off run's gatesim on the final netlist; for the ECO also the new registers' clock latency and slew and the slack of every endpoint against release 1.0.
`make long-bench` (the 12 ms credit stall and the MBIST fault runs, about 26 minutes) runs beside them.
`make views` writes the hand-off views of release 1.1 into `build/eco/views/` from the ECO's final database and its last whole sign-off run, reads each back with a tool, and lists them in `MANIFEST.txt`; `make layout-views` does the same for release 1.0 in `build/views/`, and `make test-views` shows each read-back check failing on its bad case.
`make integration-layout` regenerates the pad and keep-out tables of the integration notes from the final database.
`runs/signoff.csv` holds the main figures of the last whole run; `signoff run --record` writes it, and the `record` check holds later runs to it.
Flat timing across a hierarchy does not apply: the chip is one flat level.
