# Katydidon-ABR

Katydidon-ABR is an available-bit-rate (ABR) cell rate controller for ATM line cards.
It sits beside the segmentation-and-reassembly device (SAR) of an OC-192 card and paces 1,024 ABR circuits.
It updates each circuit's allowed cell rate from the backward RM cells by the TM 4.0 source rules, turns the rate into a cell spacing, schedules the circuits on a two-level timing wheel and grants one cell every four core cycles (25.75 M decisions/s at 103 MHz).
The chip is one flat block, `katydidon`, on IHP SG13G2: six 1024-word SRAM macros, 28,980 placed standard cells and a ring of 81 pads in an 88-lead QFN, on a die of 2,661.12 um square.

![routed layout](runs/layout_small.png)

**Release 1.4** holds two grades of one chip with one functional change from release 1.3: an rst_n that falls while software writes the parameter table can no longer corrupt the table.
The interface specification keeps the table through every reset (section Parameter table), but in releases 1.0 to 1.3 the table macro's MEN, WEN, ADDR and DIN came straight from registers that rst_n cleared at once, so an rst_n inside the macro's setup or hold window could write a partly cleared word or another circuit's word.
Those registers, and the core's reset, now take rst_n at a clk edge through two edge stages after the clk reset synchronizer (`reset_sync_edge`, design plan, section Clocks, resets and modes).

- The 103 MHz grade is release 1.2 with ECO 3, a functional ECO on release 1.2's routed database (`Makefile.eco3`, `eco/eco3_rtl.patch`, `eco/scripts/eco3_edits.tcl`, `eco/scripts/eco_fanout.tcl`): 27 cells added, 85 registers' clears moved to the edge reset, no cell moved, resized or removed.
- The 110 MHz grade (Katydidon-ABR-110) is the same RTL at 9.090 ns, laid out again from synthesis with the grade's own flow on release 1.2's floorplan (`Makefile.g110`, `grade110/grade.patch`).

The figures below come from the development build of commit c1b63e5 (`runs/19_param_table_reset.rst`).
A release run of release 1.4 from a clean clone (`make signoff`, `make views` and `make g110-views` with an empty build folder) has not been made; the last one is run 18, of release 1.3 (commit 9faf615).
Neither grade is **signed off**.
ECO 3's whole sign-off run ends SIGNOFF OPEN with 28 checks passing (frozen, equiv, electrical, goals 7 of 7 among them) and one open item, `routing:top_layer`, a 'tool:' row (below).
The grade's ends SIGNOFF OPEN: it meets timing at 9.090 ns in every mode and corner (setup +0.016 ns, hold +0.048 ns) and passes drc, lvs, equiv, electrical and clocks, but the locked bench fails four of its twelve runs on it, because the bench times a spacing with the 103 MHz unit rate, and coverage, mutants, power, IR drop and the throughput goal cannot run behind that (below and in `signoff/pending`).
Our own measurement of the grade's power and IR drop stands in for the last two.

What ECO 3 changes from release 1.2:

- RTL: `eco/eco3_rtl.patch`, applied by `make` after the patches of ECOs 1 and 2 to a copy in `build/eco3/src`. The sign-off bench is release 1.2's, unchanged; `tests/param_reset` is the check of the change (below).
- Reset timing: the core and the table's port take rst_n at the second or third clk edge after it falls, and every clk reset is released at the fourth clk edge after rst_n rises, two cycles later than before. The init sweep, the first `in_credit` pulse (at most 10.5 us after rst_n rises) and every other figure of the integration notes are unchanged.
- Layout: the two edge stages as scan registers on the register file's clk leaf (chain 4 grows from 495 to 497 flops), an AND into the release of clk_rst_n, the edge reset's bypass mux, three gates for the core synchronizer's input, 15 buffers for the edge reset and three for nets that the ECO took above eight loads (`eco/scripts/eco_fanout.tcl`); 52 nets rerouted by the edits and six by the fanout round.
- Timing: the worst slack of every mode and corner is release 1.2's; the endpoints that lost more than 20 ps are reset removal checks, which keep at least 0.434 ns at fast, and setup paths with at least 1.533 ns (`runs/19_reports/eco3_slack_compare.txt`).
- Sign-off configuration: `signoff/katydidon_eco3.toml`, with the same locked limits, a `[frozen]` table on release 1.2's final database (outline, pins, pin order, ports, placement and clock tree, the two new registers excepted) and its own goals (no cell moved, removed or resized, at most 40 added, power at most 50.60 mW).

What the 110 MHz grade changes from the 103 MHz grade:

- Clock: clk at 9.090 ns in func and mbist (MBIST runs at 110 MHz), 27.5 M decisions/s; shift, bclk, sclk and the board budgets unchanged.
- RTL: the spacing table built for the grade's 36.36 ns tick (880,000,000 units/s), and the grant port without the zero-loading branch that release 1.2 kept only for its metal-only edit.
- Flow: setup repair after placement aims 0.5 ns past zero, setup is repaired again after the antenna diodes at global route, and a last ECO round gives each driver over its slew or capacitance limit the next drive strength (`runs/17_grade_110.rst`, `runs/18_release_1_3.rst`).
- Layout: 28,967 placed cells at 52.7% on release 1.2's core; the die, pad ring, pad order and macros are release 1.2's.

## Targets and results

The 103 MHz grade (ECO 3), from its whole sign-off run in run 19 (verdict lines in `runs/19_reports/signoff_eco3.txt`):

| target | specification | measured | source |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) at slow, 1.08 V, 125 C, 5% OCV | setup slack +0.049 ns at worst (func and mbist, slow), as in release 1.2; shift +0.955 | ECO 3, `signoff` slack |
| hold | met at fast, 50 ps uncertainty | +0.047 ns at worst (shift, fast); func +0.058 at fast | ECO 3, `signoff` slack |
| electrical | Liberty's slew, capacitance and fanout 8, clock nets too | met (28 of 28); clock slew 91.2 ps | ECO 3, `signoff` electrical and clocks |
| throughput | at most 4,000 cycles per 1,000 decisions | 4,000 (10,000 back-to-back decisions at Nrm = 32) | ECO 3, `signoff` bench, workload |
| size | about 31,000 placed cells | 21,438 logic cells after synthesis of the patched RTL, 28,980 placed without fill | ECO 3, `signoff` size and placement |
| ECO | functional ECO on release 1.2's database: no cell moved, removed or resized, at most 40 added | 27 added, 0 moved, removed or resized; `frozen` passes | ECO 3, `signoff` frozen and goals |
| parameter table through rst_n | the table kept through every reset, a write in flight old or new (interface specification, Parameter table) | the table macro's inputs change only at clk edges with rst_n falling across 22 cases a seed, 4 seeds, on the RTL and the final netlist; no register behind them cleared by rst_n between edges (151 registers) | `tests/param_reset`, `flow/scripts/check_table_port.py` |
| power | at most 50.60 mW (release 1.2's ceiling) | 50.49 mW (release 1.2: 50.47 mW) over the workload window | ECO 3, `signoff` power and goals |
| core | square, 52% utilization | 1,935.36 um square, 52.6% (cells and macros over the core, our floorplan check) | ECO 3, `make eco3-final-checks` |
| die | pad ring with seal ring and fill; at most 7,122,000 um² | 2,661.12 um square, 7,081,560 um² | ECO 3, `signoff` goals |
| board timing | inputs 12 ns / 2 ns, outputs 8 ns / 0 ns into 10 pF | `sdc` and `slack` pass in func and mbist | ECO 3 |
| static IR drop | 3% per rail | 0.216% (2.59 mV) at 50.49 mW | ECO 3, `signoff` power and ir |
| routing | signals on Metal1 to Metal5 | router clean, no antenna violation; our routing check passes; `top_layer` counts the bond pads | ECO 3 |
| MBIST | March C- on six macros, per-macro result | PASS on all six in every gatesim run on the final netlist (table below) | ECO 3, `make eco3-final-checks` |
| capture distance | 75 um from every DOUT pin | worst 18.8 um (`u_link_ram`, `u_param_ram`) | ECO 3, `make eco3-final-checks` |
| scan | eight chains within 5% | seven chains of 483 flops and chain 4 of 497 (2.9% apart), 10 lockup latches; shift simulation passes on the final netlist | ECO 3, `make eco3-final-checks` |
| DRC and LVS | clean, no waiver | drc: no marker outside the kit's black boxes (with the extra rules); lvs: 27 of 27 | ECO 3, `signoff` drc and lvs |

The 110 MHz grade, from its whole sign-off run in run 19 (verdict lines in `runs/19_reports/signoff_g110.txt`):

| target | specification | measured | source |
|---|---|---|---|
| core clock | 110 MHz (9.090 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.016 ns (func, slow), +0.114 (mbist), +0.899 (shift at 40 ns) | grade, `signoff` slack |
| hold | met at fast, 50 ps uncertainty | +0.054 ns at fast in every mode; +0.048 ns at worst (shift, slow) | grade, `signoff` slack |
| electrical | Liberty's slew, capacitance and fanout 8, clock nets too | met; clock slew 80.4 ps | grade, `signoff` electrical and clocks |
| function | the 103 MHz grade's, with a decision every 4 clk cycles (27.5 M/s) | the locked bench fails `workload`, `rate_extremes`, `credit_stall` and `activation`, each by exactly the unit-rate factor 880/824 of its own timing (20 error lines, each the factor 1.0680); the other eight runs pass | grade, `signoff` bench and gatesim; `make g110-bench-factor` |
| throughput | at most 4,000 cycles per 1,000 decisions | **not judged**: the workload run prints 4,000, but the goal takes its figure from a passing bench | grade, workload log |
| parameter table through rst_n | as the 103 MHz grade | no change of the table macro's inputs between clk edges on the final netlist (4 seeds); no register behind them cleared by rst_n between edges | `tests/param_reset`, `flow/scripts/check_table_port.py` |
| size | about 31,000 placed cells | 21,304 logic cells after synthesis, 28,967 placed without fill | grade, `signoff` size; final summary |
| core | release 1.2's floorplan; above 55% needs a reason | 52.7% | grade, our floorplan check |
| die | at most 7,122,000 um² | 7,081,560 um² (release 1.2's) | grade, `signoff` goals |
| power | measured over the workload window | **not measured by `signoff`** (the workload run fails); our own measurement 36.59 mW at the typical corner (release 1.2 by the same method 35.35 mW in run 18, sign-off 50.47 mW, the gap being the two undriven analog monitor pads) | grade, `make g110-power` |
| static IR drop | 3% per rail | **not measured by `signoff`**; our own measurement 0.275% (3.30 mV) on VDD and 0.245% on VSS | grade, `make g110-power` |
| MBIST | March C- on six macros at 110 MHz | PASS on all six in every gatesim run on the final netlist | grade, our macro table |
| capture distance, scan | 75 um; eight chains within 5% | worst 18.8 um; eight chains of 484 and 485, shift simulation passes on the final netlist | grade, our final checks |
| DRC and LVS | clean | drc 3 of 3, lvs 27 of 27 | grade, `signoff` drc and lvs |
| routing | signals on Metal1 to Metal5 | router clean, antenna 0; our routing check passes; `top_layer` counts the bond pads | grade |

Releases 1.0 to 1.2 are still built by the same `make signoff`, as ECO 3's start: release 1.0 from its frozen RTL and scripts, release 1.1 as ECO 1 on it, and release 1.2 as ECO 2 on release 1.1's database.
Their figures are those of run 18 (commit 9faf615), whose final DEFs were byte for byte run 16's: release 1.2 as the 103 MHz table above but for 21,444 logic cells, 28,953 placed cells, power 50.47 mW and IR drop 0.216% (2.59 mV), and the parameter table exposed to an rst_n during a write; release 1.1 as release 1.2 but for 21,334 logic cells, power 55.30 mW and grant outputs that return to zero after each grant; release 1.0 as release 1.1 but for 28,830 placed cells, 21,252 logic cells, power 55.21 mW and IR drop 0.215%, and eleven bench runs.
`make eco-views` and `make layout-views` write their hand-off views.

Per macro, on the final netlist and layout of ECO 3 (`flow/scripts/macro_table.py`):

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
- The testbench: eleven runs pass in the sign-off bench of release 1.0, one for each serious and moderate review finding, at 4,000 cycles per 1,000 decisions, and release 1.1 adds a twelfth, `lag_irq`; release 1.2's bench patch checks the grant hold in the `resets` run and the lag's ceiling in `lag_irq`, and fails 11 of its 12 runs on release 1.1's RTL. Coverage 99.1% of lines and 98.4% of branches (release 1.1), 98.9% and 98.3% (release 1.2); the mutants are caught 27 of 30 and 19 of 20 on every release.
  Every run also passes on RTL from three random starts (`make bench-random`, in CI), since the bench applies a power-up reset with an asserting edge on rst_n (run 12).
  `make long-bench` (part of `make signoff`) adds the 12 ms grant-credit stall and one MBIST fault run per macro, each also run on a broken copy that it must fail.
- The floorplan at a 52% core: three macro arrangements compared at global route (run 08), the chosen one reviewed on the requirements and the plan alone (findings F1 to F8 in `doc/design_review.rst`), then laid out (runs 09 and 10).
- The flow to a GDS with seal ring and fill: floorplan, power grid, scan, clock trees, global and detailed routing, three ECO rounds on the routed database (func, shift, and a last func round), final views and GDS.
- `signoff` on release 1.0 passes design, bench, coverage, mutants, gatesim (22 of 22), size, structure, equiv, rtl, crossings, placement, macros, grid, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals, record and drc, in every mode (func, mbist, shift) and corner.
- Our own checks of what `signoff` does not measure pass on the final layout of release 1.0: floorplan, macro positions and keep-out, utilization, routing layers and keep-out routing, capture distance, TopMetal2 supply spacing, chain lengths, the scan shift simulation on the final netlist, the four-state reset check and the MBIST result per macro.
- ECO 1 (release 1.1): the wheel lag interrupt, patched into release 1.0's routed database by `Makefile.eco`, proved equal to the patched RTL by `signoff` (equiv and rtl), with no cell of release 1.0 moved (run 13).
- ECO 2 (release 1.2): the grant outputs held between grants, a metal-only edit of release 1.1's routed database by `Makefile.eco2`, proved equal to the patched RTL by `signoff` (equiv and rtl), with `frozen` base layers passing and our GDS XOR finding no difference below Metal1 (run 15).
- ECO 3 (release 1.4): the parameter table kept through an rst_n during a write, patched into release 1.2's routed database by `Makefile.eco3` (run 19). The table macro's port changes only at clk edges on the RTL and on the final netlist (`tests/param_reset`, which fails on release 1.2), and no register behind it can be cleared by rst_n between edges (`flow/scripts/check_table_port.py`, 138 of 151 on release 1.2).
- The wheel time over its whole range (run 20): `tests/wheel_wrap` keeps 21 circuits on the wheel while the wheel time, the service pointer and the arrival times pass 2^18 and 2^19 ticks, and fails on a wheel lag above 256 ticks, a lag interrupt at LAG_LIMIT 256, a grant early, late or missing, or a run that does not reach both boundaries. It passes on ECO 3's, the grade's and release 1.0's RTL, and fails on `tests/cases/wheel_wrap_bad/revolution_next_narrow.patch`, a move into the next revolution that drops pointer bit 18, which every other test passes (WHEEL_LAG_MAX 1,023, `irq` high, four circuits stopped). In CI (`make eco3-ci` and `make g110-ci`).
- Hand-off views (`make views` for the current release, ECO 3, `make eco-views` for release 1.1, `make layout-views` for release 1.0) and integration notes (`doc/integration.rst`).
- `make long-bench` passes in the release run: the 12 ms credit stall and the six MBIST fault runs, each failing on its broken copy.
- The 110 MHz grade's layout (runs 17 to 19): laid out afresh from the current RTL on release 1.2's floorplan in `build/g110/`, with the spacing table built for its 36.36 ns tick and four flow changes found at placement, global route and sign-off (setup margin after placement, setup repair after the antenna diodes, an ECO electrical repair that may stop on RSZ-0074, and a last ECO round that upsizes each driver over its slew or capacitance limit). Its whole sign-off run of run 19 meets setup and hold at 9.090 ns in every mode and corner and passes drc, lvs, equiv, electrical, crossings, clocks, macros, grid and antenna; our final checks pass on it (floorplan, routing, capture distance, chains and scan shift, four-state, MBIST per macro at 110 MHz, the bench factor check, the table-port check and the reset testbench on the final netlist).
- The grade's power and static IR drop, which `signoff` cannot measure on it, by our own measurement (`make g110-power`, part of `make signoff`, its judging step shown to fail on `tests/cases/power_ir_bad`): 36.59 mW over the workload window and 0.275% worst drop on the layout of run 19. The same measurement of release 1.2 comes within 1.4% of sign-off's power once the two undriven analog monitor pads are left out (run 18).
- Release 1.3 from a clean clone (run 18, commit 9faf615): `make signoff` with the four configurations of then (releases 1.0, 1.1 and 1.2 and the grade), `make views` and `make g110-views`, end to end; the final DEFs of releases 1.0, 1.1 and 1.2 are byte for byte run 16's, and their record checks pass.
  Releases 1.0 to 1.2 are still built by `make signoff`, as ECO 3's start, but no longer signed off there; their sign-off targets (`signoff run signoff/katydidon.toml`, `make eco-signoff`, `make eco2-signoff`) and ECO 2's own checks (`make eco2-final-checks`, `eco2-base-layers`, `eco2-routes`, `eco2-grant-power`, `eco2-ci`) stay in the tree, outside `make signoff` and CI, and last ran in run 18 at commit 9faf615.
- CI measured once on an otherwise idle machine: 2,858 s on a clean clone of c79fd07 (see Known limits); it also passed in 2,587 s on a clean clone of 53e69c4, which adds the grade's CI steps, in 2,662 s on b6675f4, in 3,450 s on 4bd1e21, in 2,991 s on 9faf615 and in 3,544 s on b196956 (ECO 3's CI steps), each beside sign-off or release runs, and in 5,017 s on c771a8c (the wheel wrap testbench added) with nothing else running.

Open:

- A release run of release 1.4 from a clean clone; the figures of release 1.4 come from the development build (run 19).
- `routing:top_layer`, a 'tool:' row in `signoff/pending` for each configuration (`katydidon`, `katydidon_eco1`, `katydidon_eco2`, `katydidon_eco3` and `katydidon_110`): `signoff` 1.6d counts the 65 port nets that end on the bond pads' TopMetal2 as signals above Metal5, tried again on ECO 3's and the grade's layouts of run 19.
  Every port of a padded die ends on its bond pad, so the design cannot change this.
  Our routing check (`flow/scripts/check_routing.py`, in `make final-checks`, shown to fail on `tests/cases/routing_bad`) stands in: it reads the routed DEF and finds no signal wire, patch or via above Metal5 and none in a routing blockage, and ports above Metal5 only on bond pads.

- The 110 MHz grade is not signed off, and each miss stands in `signoff/pending` under `katydidon_110`:
  - bench and gatesim, runs `workload`, `rate_extremes`, `credit_stall` and `activation`: the locked bench turns a spacing into time with the 103 MHz unit rate (824,000,000 units/s) and the grade's tick, so it expects every paced circuit 6.8% faster than its ACR. The grade paces at its ACR (22.55 M cells/s granted against 22.61 M of ACR in the workload window, run 18; the same rate errors in run 19), and `grade110/bench_rate_factor.py` (in `make g110-final-checks`, shown to fail on `tests/cases/bench_factor_bad`) finds every rate error to be that factor and nothing else. The bench is locked and is not changed.
  - coverage, mutants, power, ir and the throughput goal cannot run while the workload run fails; our own power and IR drop measurement stands in for power and ir (Closed, above), and nothing stands in for coverage, mutants or the goal.
  - `routing:top_layer`, the same 'tool:' row as the releases'.
- `make g110-views` writes the grade's hand-off views, reads each back and writes their manifest from the grade's whole run, which ends open; it refuses a run that ended FAIL. `make views` is ECO 3's. Both ran on the layouts of run 19.

Known limits, written down:

- `signoff` leaves the kit's SRAMs, pads and bond pads as black boxes in drc and lvs.
- The lock check has nothing to compare in a checkout that has no lock folder beside it, as in the ECOs' patched copies and the clones of runs 09 to 11 (N/A there); it passes in the project's own checkout, in CI and in the release runs, which had the lock folder beside their clones.
- CI builds one sign-off bench, the current release's: `signoff run --only design,bench,coverage,mutants` of ECO 3 in its patched copy. ECO 3's RTL keeps release 1.2's bench, coverage (3 of 3 items) and mutant bars (27 of 30, 19 of 20, the same four survivors). Release 1.0's and ECO 1's sign-off benches are no longer in it, and release 1.0's bench runs there from three random starts instead.
  On an otherwise idle machine (nothing else running, load average 0 before it), `.ci/run` on a clean clone of c79fd07 passed in 2,858 s (48 minutes). ECO 2's sign-off step took 2,625 s of it: the bench and coverage builds and runs 1,665 s, then the mutants 956 s, whose build compiles one large C++ file on one core. The rest took 233 s (three random starts of the bench 96 s, the flow through placement with its checks 104 s, the early check 19 s).
  On a clean clone of c771a8c, again with nothing else running, it passed in 5,017 s (84 minutes): ECO 3's sign-off step took 4,250 s (the bench and coverage 2,585 s, of which the bench's runs took 44 s and the rest was its build, then the mutants 1,665 s), and the three wheel wrap runs (ECO 3, its bad case, the grade) about 40 s each.
  That measurement predates the grade's CI steps (its synthesis, early check and the bad cases of its bench and power checks), which add about a minute. CI stays well above the 20 minutes aimed at.
  Beside the two release attempts of run 18 it passed in 3,450 s on a clean clone of 4bd1e21 and in 2,991 s on a clean clone of 9faf615.
- Our power measurement of the grade takes toggle counts, not waveforms, so every net but the macro controls is taken at half the window high, and the two analog monitor pads, which no run drives, get the timer's default activity. On release 1.2 it reads the registers 0.46 mW under sign-off and the analog pads 14.7 mW under; every other pad and group agrees within 0.01 mW. Its drop is 12% above sign-off's on release 1.2 (0.24% against 0.216%).
- The parameter table's reset testbench drives no traffic, so the core's table reads in frame phases 0 to 2 are idle while rst_n falls; the table-port check covers those paths in the netlist. It does not cover MBIST running when rst_n falls, a soft reset during a write or clk stopped while rst_n is low, and it runs at the 103 MHz period on the grade's netlist too (zero-delay, so the period changes only the spacing of events).
- The wheel wrap testbench runs one traffic pattern of fixed rates, with no random seeds, no events after the start and no credit stall, and on RTL only, since it counts its reach by names inside the wheel scheduler. Its grant tolerances (40 ns for the grant FIFO's crossing, and a late bound that grows with the WHEEL_LAG_MAX that it reads) are argued in its README, not given by the specification, so a fault that made decisions late and raised the lag with them, but not above 256, would pass. It does not check FRM payloads, and its SAR-side port checks have not been seen to fail.
- After rst_n falls, the table's port registers run on for one or two clk cycles before the edge reset clears them, so a write due in that time is carried out whole; the specification allows either outcome.
- ECO 3 leaves the eight buffers of clk_rst_n's tree that fed only registers now on the edge reset in place, unloaded: removing them made the incremental global route crash (signal 11 in the router's pin access). ECO 1's scan join hangs all new registers on one scan-enable copy with room for one; ECO 3's fanout round mends the net that it overloads, and the join itself is unchanged so that ECO 1 builds as before.
- The ECO rounds repair setup by sizing only, and clear the congestion mark on route guides so that the router does not stop (DRT-0352); OpenROAD's fanout count crashed on the routed database, so the ECO counts slew and capacitance only.
  A net that an ECO round creates has no extracted wire in that round, so each round's electrical repair is checked by the next round's extraction.
- Four mutants survive (27 of 30 and 19 of 20): a BIST stage flop with its clock stuck, a one-cycle MEN hold at the rise of BIST_EN, an inverted clear request in the scheduler, and a command flop without reset.
  Worked through the RTL, none changes what is seen at the pins from the simulation's start state, so no bench run can catch them; they are listed, not removed.
  A dead BIST read enable is caught by the mbist run from a zero or random start.
- The MBIST fault runs force a macro's read data from the bench, which the sign-off bench may not do, so they run in `make long-bench` on RTL, not in gatesim or CI.
- The bench's power-up reset turns the RTL assertions off until the run's own reset has fallen (the first 400 ns); a run that waits before its first reset would run with part of the logic unreset.
- WHEEL_LAG's saturation at 0x3FF cannot be reached: the wheel time holds 256 ticks ahead of the pointer, so the lag never passes 256. Release 1.2's `lag_irq` run drives it to that ceiling instead, and checks the clears of IRQ_STATUS[4] with the lag held above the limit through `irq` on every bclk cycle.
- The ECOs' incremental global route prints its congestion table only with `-verbose` (given for both ECOs): overflow 0, but its demand counts only the rerouted nets. The final summary now reads that table and says so ("0 (incremental route of the 192 rerouted nets, eco1_route.log)" for ECO 1, 2 nets for ECO 2); the final databases and DEFs of all three releases were byte for byte unchanged by that change in the development build.
- The grant hold bench allows a written soft reset 200 ns to reach the grant outputs (the bench's existing settle time for the port outputs); the specification bounds only the write (6 clk cycles).
- The base-layer XOR compares merged shapes, so a cell moved under a larger shape of the same layer would not show there; Activ, GatPoly and Cont catch a moved cell, and `signoff` frozen compares the database's placement.
- Power is taken over the workload's traffic window (6.98 to 9.96 ms); the figure of 26.12 mW that release 1.0 first gave averaged an activity run that was two thirds idle.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `katydidon` is the chip with its pads, `abr_core` the core |
| `tb/` | top-level testbench of release 1.0 (eleven runs; ECO 1's patch adds a twelfth, ECO 2's patch changes two), rate pipeline unit test, four-state reset check; locked as release 1.1's bench with `eco/bench.patch` |
| `model/` | Python reference model: rate format, rate update with dither, reciprocal, CRC-10, RM payloads, wheel |
| `doc/` | design plan (specification, floorplan, clocking), interface specification, review table, scan notes, integration notes |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift` |
| `flow/` | ORFS synthesis settings and our Tcl stages from floorplan to GDS, with the project's checks |
| `signoff/` | sign-off configurations (release 1.0, ECO 1, ECO 2, ECO 3 and the 110 MHz grade), the locked limits of both grades and the open items (`signoff/pending`) |
| `eco/` | ECOs 1 to 3: the RTL and bench patches, the netlist patch, the layout stages (ECO 3's edits run in ECO 1's layout script, then a fanout round) and the ECOs' own checks |
| `grade110/` | the 110 MHz grade: its patch (period, spacing table, grant port, flow changes, each with its reason) and the check of the locked bench's rate errors on it |
| `runs/` | table of runs, run records, layout pictures and report excerpts |
| `tests/` | test inputs that the project writes (`tests/cases/`), the scan shift simulation, the parameter table's reset testbench (`tests/param_reset`) and the wheel wrap testbench (`tests/wheel_wrap`) |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from `signoff run signoff/katydidon.toml` (release 1.0), from `signoff run signoff/katydidon_eco1.toml` in ECO 1's patched copy (release 1.1), from `signoff run signoff/katydidon_eco2.toml` in ECO 2's patched copy (release 1.2), from `signoff run signoff/katydidon_eco3.toml` in ECO 3's patched copy (the 103 MHz grade of release 1.4) and from `signoff run signoff/katydidon_110.toml` in the grade's patched copy (the 110 MHz grade) counts as signed off.
It also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Running

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's unit tests, the rate pipeline unit test, the four-state reset check (and its bad case), `signoff run --only lock`, release 1.0's bench from three random starts (and on its bad case), `signoff run --only design,bench,coverage,mutants` of the current release (ECO 3) on its patched copy, the parameter table's reset testbench on ECO 3's RTL and on its two bad inputs (release 1.2's RTL, and ECO 3's with every table write sent to the wrong circuit), the bad cases of the table-port check and of the slack comparison, the wheel wrap testbench on ECO 3's RTL and on its bad case, the 110 MHz grade's synthesis in its patched copy with `signoff run --early` on the synthesized netlist, the bad cases of its bench and power checks and the wheel wrap testbench on its RTL, the flow through detailed placement with the floorplan, capture-distance, macro-legality, supply and scan checks, the routing check on its small bad layout (each check also shown to fail on its bad case), and `signoff run --early` on the placed database.
On a clean clone on an idle machine it took 48 minutes, 44 of them in ECO 2's sign-off step, before ECO 3 (see Known limits); on a clean clone of b196956, beside two sign-off runs, it took 59 minutes, and on a clean clone of c771a8c, with nothing else running, 84 minutes, 71 of them in ECO 3's sign-off step.

`make final gds` continues from the placed database to release 1.0's routed database and the GDS with seal ring and fill.
`make eco-gds` makes ECO 1 on it in `build/eco/` (the patched copy, its synthesis, the netlist patch, the layout stage, and the release's final and GDS stages on the ECO's database), and `make eco2-gds` makes ECO 2 on ECO 1's database in `build/eco2/` (the copy with both ECOs' patches, its synthesis for `equiv`, the edit and reroute, the release's final stage, and a GDS whose Activ and GatPoly fill is copied from release 1.1's).
`make eco3-gds` makes ECO 3 on ECO 2's database in `build/eco3/` (the copy with the three ECOs' patches, its synthesis for `equiv`, ECO 1's layout script with `eco/scripts/eco3_edits.tcl`, the fanout round `eco/scripts/eco_fanout.tcl`, and the release's final and GDS stages).
`make g110-gds` lays out the 110 MHz grade from synthesis to its GDS in `build/g110/` (the copy with the ECOs' patches, ECO 3's RTL patch included, and `grade110/grade.patch`, and the release's flow in it at seven threads), and `make g110-path-classes` writes the tables of the 50 worst setup paths by class at placement and global route.
`make signoff` builds the 103 MHz grade's chain (release 1.0, ECO 1, ECO 2, ECO 3) and the 110 MHz grade side by side (eight and seven threads), signs off ECO 3 and the grade with the whole `signoff` command from their patched copies, side by side at six threads each, with `make long-bench` (the 12 ms credit stall and the MBIST fault runs) and `make g110-power` (four threads) beside them.
It then runs our own checks of what `signoff` does not measure on ECO 3 (`make eco3-final-checks`): capture distance, keep-out, macro positions, routing layers and keep-out routing, TopMetal2 spacing, utilization, chain lengths, the scan shift simulation on the final netlist, the four-state check, the MBIST result per macro from the sign-off run's gatesim, the table-port check and the reset testbench on the final netlist, and the slack of every endpoint against release 1.2; and the same layout checks on the grade (`make g110-final-checks`), with the check that each rate error of the locked bench on the grade is the unit-rate factor 880/824 and nothing else.
`make wheel-wrap` runs the wheel wrap testbench on the tree's RTL (release 1.0's RTL needs `WHEEL_WRAP_LAG_IRQ=0`, since its lag interrupt came with release 1.1), and `make g110-wheel-wrap` on the grade's.
`make param-reset` runs the reset testbench on the tree's RTL, `make param-reset-netlist NETLIST=...` on a netlist, and `make table-port NETLIST=...` the table-port check.
`make g110-views` writes and reads back the grade's hand-off views into `build/g110/views/`.
`make g110-power` measures the grade's power over the workload window and its static IR drop per rail on its final layout (the locked bench's workload run on the final netlist, toggle counts over the traffic window, OpenSTA and psm at the typical corner), `make g110-power-calibrate` makes the same measurement of release 1.2 and holds it against sign-off's figures, and `make g110-power-bad` shows the judging step failing on a rail over 3% and on a missing rail.
`make final-checks`, `make eco-final-checks` and `make eco2-final-checks` run the layout checks on releases 1.0, 1.1 and 1.2 (the last with ECO 2's GDS XOR against release 1.1 and its route comparison); they and the older releases' sign-off targets last ran in run 18 (commit 9faf615).
`make eco2-grant-power` counts the transitions on the twelve grant outputs over the workload's traffic window on releases 1.1 and 1.2 and gives their power.
`make views` writes the hand-off views of the current release into `build/eco3/views/` from ECO 3's final database and its last whole sign-off run, reads each back with a tool, and lists them in `MANIFEST.txt`; `make eco2-views`, `make eco-views` and `make layout-views` do the same for releases 1.2, 1.1 and 1.0, and `make test-views` shows each read-back check failing on its bad case.
`make integration-layout` regenerates the pad and keep-out tables of the integration notes from the final database.
`runs/signoff.csv` holds the main figures of the last whole run; `signoff run --record` writes it, and the `record` check holds later runs to it.
Flat timing across a hierarchy does not apply: the chip is one flat level.
