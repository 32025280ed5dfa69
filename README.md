# Katydidon-ABR

Katydidon-ABR is an available-bit-rate (ABR) cell rate controller for ATM line cards.
It sits beside the segmentation-and-reassembly device (SAR) of an OC-192 card and paces 1,024 ABR circuits.
It updates each circuit's allowed cell rate from the backward RM cells by the TM 4.0 source rules, turns the rate into a cell spacing, schedules the circuits on a two-level timing wheel and grants one cell every four core cycles (25.75 M decisions/s at 103 MHz).
The chip is one flat block, `katydidon`, on IHP SG13G2: six 1024-word SRAM macros, 28,830 placed standard cells and a ring of 81 pads in an 88-lead QFN, on a die of 2,661.12 um square.

![routed layout](runs/layout_small.png)

**Release 1.0 is commit 27d27a6.**
From a clean clone of that commit with an empty build folder, `make signoff` and `make views` ran end to end in 91 minutes (`runs/11_release_1_0.rst`).
The chip is **not signed off**: the whole `signoff run signoff/katydidon.toml` of the release ends SIGNOFF OPEN, with 28 checks passing and one open item, `routing:top_layer`, a 'tool:' row (below).
The figures below come from that run (verdict lines in `runs/11_reports/signoff_run.txt`); its layout is byte for byte that of run 10 (layout of commit e8256f7, `runs/10_signoff_at_52.rst`), whose whole run wrote `runs/signoff.csv`, and the release's record check found every figure equal.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) at slow, 1.08 V, 125 C, 5% OCV | setup slack +0.049 ns at worst (func and mbist, slow); shift +0.955 | release 1.0, `signoff` slack |
| hold | met at fast, 50 ps uncertainty | +0.047 ns at worst (shift, fast); func +0.058 at fast | release 1.0, `signoff` slack |
| electrical | Liberty's slew, capacitance and fanout 8, clock nets too | met; clock slew 91 ps at worst | release 1.0, `signoff` electrical and clocks |
| throughput | at most 4,000 cycles per 1,000 decisions | 4,000 (10,000 back-to-back decisions at Nrm = 32) | release 1.0, `signoff` bench, workload |
| size | about 31,000 placed cells | 21,252 logic cells after synthesis, 28,830 placed without fill | release 1.0, `signoff` size and placement |
| core | square, 52% utilization | 1,935.36 um square, 52.6% (cells and macros over the core, our floorplan check) | release 1.0, `make final-checks` |
| die | pad ring with seal ring and fill; at most 7,122,000 um² | 2,661.12 um square, 7,081,560 um² | release 1.0, `signoff` goals |
| board timing | inputs 12 ns / 2 ns, outputs 8 ns / 0 ns into 10 pF | `sdc` and `slack` pass in func and mbist | release 1.0 |
| static IR drop | 3% per rail | 0.070% (0.85 mV) at 26.12 mW (8.3 mW in the core, 17.8 mW in the output pads) | release 1.0, `signoff` power and ir |
| routing | signals on Metal1 to Metal5 | router clean, no overflow, no antenna violation; our routing check passes; `top_layer` counts the bond pads | release 1.0 |
| MBIST | March C- on six macros, per-macro result | PASS on all six in every gatesim run on the final netlist (table below) | release 1.0, `make final-checks` |
| capture distance | 75 um from every DOUT pin | worst 18.8 um (`u_link_ram`, `u_param_ram`) | release 1.0, `make final-checks` |
| scan | eight chains within 5% | eight chains of 483 flops, 10 lockup latches; shift simulation passes on the final netlist | release 1.0, `make final-checks` |
| DRC and LVS | clean, no waiver | drc: no marker outside the kit's black boxes (with the extra rules); lvs: 27 of 27 | release 1.0, `signoff` drc and lvs |

Per macro, on the final netlist and layout of release 1.0 (`flow/scripts/macro_table.py`, `runs/11_reports/macro_table.rst`):

| instance | master | MBIST through SPI | worst DOUT to capture flop |
|---|---|---|---|
| `u_core.u_arrival_ram.u_macro` | RM_IHPSG13_2P_1024x32_c2_bm_bist | PASS (4 of 4 runs) | 15.4 um |
| `u_core.u_link_ram.u_macro` | RM_IHPSG13_1P_1024x32_c2_bm_bist | PASS (4 of 4 runs) | 18.8 um |
| `u_core.u_param_ram.u_macro` | RM_IHPSG13_1P_1024x64_c2_bm_bist | PASS (4 of 4 runs) | 18.8 um |
| `u_core.u_rate_ram.u_macro` | RM_IHPSG13_2P_1024x32_c2_bm_bist | PASS (4 of 4 runs) | 15.2 um |
| `u_core.u_slot_ram.u_macro` | RM_IHPSG13_2P_1024x32_c2_bm_bist | PASS (4 of 4 runs) | 15.4 um |
| `u_core.u_spacing_ram.u_macro` | RM_IHPSG13_2P_1024x32_c2_bm_bist | PASS (4 of 4 runs) | 15.7 um |

## Closed and open

Closed:

- The specification, the reference model and the RTL of every unit at full size (WHEEL_SLOTS = 1024), frozen at dee9788.
- The testbench: eleven runs pass in the sign-off bench, one for each serious and moderate review finding, at 4,000 cycles per 1,000 decisions; coverage 99.1% of lines and 98.4% of branches; the mutants are caught 27 of 30 and 19 of 20.
  `make long-bench` (part of `make signoff`) adds the 12 ms grant-credit stall and one MBIST fault run per macro, each also run on a broken copy that it must fail.
- The floorplan at a 52% core: three macro arrangements compared at global route (run 08), the chosen one reviewed on the requirements and the plan alone (findings F1 to F8 in `doc/design_review.rst`), then laid out (runs 09 and 10).
- The flow to a GDS with seal ring and fill: floorplan, power grid, scan, clock trees, global and detailed routing, three ECO rounds on the routed database (func, shift, and a last func round), final views and GDS.
- `signoff` on release 1.0 passes design, bench, coverage, mutants, gatesim (22 of 22), size, structure, equiv, rtl, crossings, placement, macros, grid, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals, record and drc, in every mode (func, mbist, shift) and corner.
- Our own checks of what `signoff` does not measure pass on the final layout of release 1.0: floorplan, macro positions and keep-out, utilization, routing layers and keep-out routing, capture distance, TopMetal2 supply spacing, chain lengths, the scan shift simulation on the final netlist, the four-state reset check and the MBIST result per macro.
- Hand-off views (`make views`, built and read back in the release run) and integration notes (`doc/integration.rst`).
- `make long-bench` passes in the release run: the 12 ms credit stall and the six MBIST fault runs, each failing on its broken copy.

Open:

- `routing:top_layer`, a 'tool:' row in `signoff/pending`: `signoff` counts the 65 port nets that end on the bond pads' TopMetal2 as signals above Metal5.
  Every port of a padded die ends on its bond pad, so the design cannot change this.
  Our routing check (`flow/scripts/check_routing.py`, in `make final-checks`, shown to fail on `tests/cases/routing_bad`) stands in: it reads the routed DEF and finds no signal wire, patch or via above Metal5 and none in a routing blockage, and ports above Metal5 only on bond pads.

Known limits, written down:

- `signoff` leaves the kit's SRAMs, pads and bond pads as black boxes in drc and lvs.
- The lock check has nothing to compare in a checkout that has no lock folder beside it, as in the clones of runs 09 to 11 (N/A there); it passes in the project's own checkout and in CI.
- The ECO rounds repair setup by sizing only, and clear the congestion mark on route guides so that the router does not stop (DRT-0352); OpenROAD's fanout count crashed on the routed database, so the ECO counts slew and capacitance only.
  A net that an ECO round creates has no extracted wire in that round, so each round's electrical repair is checked by the next round's extraction.
- Four mutants survive (27 of 30 and 19 of 20): a BIST stage flop with its clock stuck, a one-cycle MEN hold at the rise of BIST_EN, an inverted clear request in the scheduler, and a command flop without reset.
  Worked through the RTL, none changes what is seen at the pins from the simulation's start state, so no bench run can catch them; they are listed, not removed.
  A dead BIST read enable is caught by the mbist run from a zero or random start.
- The MBIST fault runs force a macro's read data from the bench, which the sign-off bench may not do, so they run in `make long-bench` on RTL, not in gatesim or CI.
- The bench drives rst_n low from time zero without an edge, so an RTL simulation from a random start leaves flops behind a closed clock gate unreset (7 of 11 runs fail that way); the sign-off bench starts from zero and ones, and gatesim's cell models reset on the level.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `katydidon` is the chip with its pads, `abr_core` the core |
| `tb/` | top-level testbench (eleven runs), rate pipeline unit test, four-state reset check |
| `model/` | Python reference model: rate format, rate update with dither, reciprocal, CRC-10, RM payloads, wheel |
| `doc/` | design plan (specification, floorplan, clocking), interface specification, review table, scan notes, integration notes |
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
`make signoff` runs the whole `signoff` command on them, then our own checks of what it does not measure (`make final-checks`): capture distance, keep-out, macro positions, routing layers and keep-out routing, TopMetal2 spacing, utilization, chain lengths, the scan shift simulation on the final netlist, the four-state check and the MBIST result per macro from the sign-off run's gatesim on the final netlist; then `make long-bench` (the 12 ms credit stall and the MBIST fault runs, about 26 minutes).
`make views` writes the hand-off views into `build/views/` from the final database and the last whole sign-off run, reads each back with a tool, and lists them in `build/views/MANIFEST.txt`; `make test-views` shows each read-back check failing on its bad case.
`make integration-layout` regenerates the pad and keep-out tables of the integration notes from the final database.
`runs/signoff.csv` holds the main figures of the last whole run; `signoff run --record` writes it, and the `record` check holds later runs to it.
Flat timing across a hierarchy does not apply: the chip is one flat level.
