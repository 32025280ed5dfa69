# Katydidon-ABR

Katydidon-ABR is an available-bit-rate (ABR) cell rate controller for ATM line cards.
It sits beside the segmentation-and-reassembly device (SAR) of an OC-192 card and paces 1,024 ABR circuits.
It updates each circuit's allowed cell rate from the backward RM cells by the TM 4.0 source rules, turns the rate into a cell spacing, schedules the circuits on a two-level timing wheel and grants one cell every four core cycles (25.75 M decisions/s at 103 MHz).
The chip is one flat block, `katydidon`, on IHP SG13G2: six 1024-word SRAM macros, 28,460 placed standard cells and a ring of 81 pads in an 88-lead QFN.

![routed layout](runs/layout_small.png)

The chip is **not signed off**: `signoff run signoff/katydidon.toml` ends SIGNOFF OPEN, with one open item, `routing:top_layer`, a 'tool:' row (below).
Every other check passes on the layout of commit d5f97a4 (RTL frozen at dee9788): 28 checks pass and 5 have nothing to judge, in the whole run recorded in `runs/07_signoff_closed.rst` (verdict lines in `runs/07_reports/signoff_run.txt`, figures in `runs/signoff.csv`); the figures below come from that run, and each row names its source.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) at slow, 1.08 V, 125 C, 5% OCV | setup slack +0.034 ns at worst (func, slow); mbist +0.156, shift +0.502 | run 07, `signoff` slack |
| hold | met at fast, 50 ps uncertainty | +0.034 ns at worst (shift, slow), +0.049 ns at fast | run 07, `signoff` slack |
| electrical | Liberty's slew, capacitance and fanout 8, clock nets too | met | run 07, `signoff` electrical |
| throughput | at most 4,000 cycles per 1,000 decisions | 4,000 (10,000 back-to-back decisions at Nrm = 32) | `signoff` bench, workload |
| size | about 31,000 placed cells | 21,252 logic cells after synthesis, 28,460 placed without fill | run 07, `signoff` size and placement |
| core | square, 52% utilization | 2,026.08 um square, 47.8% (the macro rows need this side; 52% would give 1,871 um) | run 07 |
| die | pad ring with seal ring and fill | 2,751.84 um square, 7,572,623 um² | run 07 |
| board timing | inputs 12 ns / 2 ns, outputs 8 ns / 0 ns into 10 pF | `sdc` and `slack` pass in func and mbist | run 07 |
| static IR drop | 3% per rail | 0.065% (0.78 mV) at 25.99 mW | run 07, `signoff` power and ir |
| routing | signals on Metal1 to Metal5 | router clean, no overflow, no antenna violation; our routing check passes; `top_layer` counts the bond pads | run 07 |
| MBIST | March C- on six macros, per-macro result | PASS on all six in the bench's mbist run (RTL) | `signoff` bench |
| capture distance | 75 um from every DOUT pin | worst 23.0 um (u_link_ram) | run 07, `make final-checks` |
| scan | eight chains within 5% | eight chains of 483 flops, 10 lockup latches; shift simulation passes on the final netlist | run 07, `make final-checks` |
| DRC and LVS | clean, no waiver | drc: no marker (main, density and extra rules); lvs: 27 of 27 | run 07, `signoff` drc and lvs |

## Closed and open

Closed:

- The specification, the reference model and the RTL of every unit at full size (WHEEL_SLOTS = 1024), frozen at dee9788.
- The testbench: eleven runs pass, one for each serious and moderate review finding, at 4,000 cycles per 1,000 decisions; coverage 99.1% of lines and 98.4% of branches; the mutants are caught 27 of 30 and 19 of 20.
- The flow to a GDS with seal ring and fill: floorplan, power grid, scan, clock trees, global and detailed routing, three ECO rounds on the routed database (func, shift, and a last func round), final views and GDS.
- `signoff` passes lock, design, bench, coverage, mutants, gatesim (22 of 22), size, structure, equiv, rtl, crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions, in every mode (func, mbist, shift) and corner.
- Our own checks of what `signoff` does not measure pass on the final layout: floorplan and keep-out, routing layers and keep-out routing, capture distance, TopMetal2 supply spacing, utilization, chain lengths, the scan shift simulation on the final netlist, the four-state reset check and the MBIST result per macro.

Open (in `signoff/pending`):

- `routing:top_layer`, a 'tool:' row: `signoff` counts the 65 port nets that end on the bond pads' TopMetal2 as signals above Metal5.
  Every port of a padded die ends on its bond pad, so the design cannot change this.
  Our routing check (`flow/scripts/check_routing.py`, in `make final-checks`, shown to fail on `tests/cases/routing_bad`) stands in: it reads the routed DEF and finds no signal wire, patch or via above Metal5 and none in a routing blockage, and ports above Metal5 only on bond pads.

Known limits, written down:

- The whole run of run 07 left out the kit's extra DRC rule set (the configuration then set `decks.extra_rules = false`, as a release of a design over 10,000 cells does).
  `signoff run --only drc` with the extra set on the same GDS then passed too (1,712 s, no marker), and the configuration now runs it.
- `signoff` leaves the kit's SRAMs, pads and bond pads as black boxes in drc and lvs.
- The ECO rounds repair setup by sizing only, and clear the congestion mark on route guides so that the router does not stop (DRT-0352); OpenROAD's fanout count crashed on the routed database, so the ECO counts slew and capacitance only.
- Utilization is 47.8%, not 52%: the logic came out smaller than estimated, and the macro rows set the core side.
- The credit stall case runs 1 ms and 2 ms, not 12 ms, to stay inside the bench's time budget.
- MBIST uses solid backgrounds only, so a dead BIST read enable or a one-cycle MEN hold at a BIST_EN edge is not seen at the pins (two mutants that survive for this reason).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `katydidon` is the chip with its pads, `abr_core` the core |
| `tb/` | top-level testbench (eleven runs), rate pipeline unit test, four-state reset check |
| `model/` | Python reference model: rate format, rate update with dither, reciprocal, CRC-10, RM payloads, wheel |
| `doc/` | design plan (specification, floorplan, clocking), interface specification, review table, scan notes |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift` |
| `flow/` | ORFS synthesis settings and our Tcl stages from floorplan to GDS, with the project's checks |
| `signoff/` | sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `runs/` | table of runs, run records, layout pictures and report excerpts |
| `tests/` | test inputs that the project writes (`tests/cases/`) and the scan shift simulation |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from `signoff run signoff/katydidon.toml` counts as signed off.
It also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Running

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's unit tests, the rate pipeline unit test, the four-state reset check (and its bad case), `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with the floorplan, capture-distance, macro-legality, supply and scan checks, the routing check on its small bad layout (each check also shown to fail on its bad case), and `signoff run --early` on the placed database.

`make final gds` continues from the placed database to the routed database and the GDS with seal ring and fill.
`make signoff` runs the whole `signoff` command on them, then our own checks of what it does not measure (`make final-checks`): capture distance, keep-out, routing layers and keep-out routing, TopMetal2 spacing, utilization, chain lengths, the scan shift simulation on the final netlist, the four-state check and the MBIST result per macro from the bench.
`runs/signoff.csv` holds the main figures of the last whole run; `signoff run --record` writes it, and the `record` check holds later runs to it.
Flat timing across a hierarchy does not apply: the chip is one flat level.
