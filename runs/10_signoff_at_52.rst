Sign-off at the 1,935.36 um core
================================

Arrangement B laid out again from the floorplan with the four fixes of run 09 (commits 054fc9b, 1fb4891, 7e63c90 and e8256f7), then the whole ``signoff run signoff/katydidon.toml --record`` at commit 089d950 on that layout.
The flow scripts of both commits are the same, so the layout is that of e8256f7.
Report excerpts are in ``runs/10_reports/`` and the picture is ``runs/10_route.png``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - other
   * - placement, before setup repair
     - -4.06
     - n/a
     - after repair -0.02
   * - clock tree
     - -0.77 before repair, met after
     - +0.03
     - 11 registers on trunk nets get a buffer of their own (the FIFO flop of run 09 922 um from its buffer)
   * - global route
     - met
     - +0.04
     - overflow 0, 2,706,480 um, 52.5%
   * - detailed route, extracted
     - -1.238
     - -0.220
     - 0 router violations, 0 antenna violations
   * - func ECO (5_4)
     - +0.199
     - +0.056
     - two ``a21oi_1`` drivers of ``u_spacing_ram`` B_DIN sized up for slew
   * - shift ECO (5_5)
     - -0.690 (func, read by the next round)
     - +0.047 (shift, from -0.532)
     - hold buffers on shared paths cost func setup
   * - last func ECO (5_6)
     - +0.111
     - +0.055
     - 28,830 cells without fill, 138 antenna diodes, 52.6%

The worst path after detailed routing was the scheduler's Nrm read of ``u_param_ram`` (finding F8 of the floorplan review): ``param_men_sched`` runs 514 um from the scheduler channel to the rate channel on an ``sg13g2_nor2_1`` (2.99 ns of slew at slow, within that cell's own limit) and ends at the macro's A_MEN at -1.238 ns.
The first func round sized it up to +0.199 ns.
Unlike run 09, the round made nothing worse: the nets over fanout 8 were already split at global route, where their buffers were sized on global-route parasitics.

Sign-off
--------

The whole run took 1,665 s at ``-j 12`` and ended ``SIGNOFF FAIL`` on drc alone::

    FAIL  drc          3 of 5 items passed, 1661 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1200.00) in katydidon
            fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1200.00) in katydidon
    OPEN  routing      5 of 6 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Every other check passes: slack in every mode and corner (setup +0.049 ns, hold +0.047 ns), electrical, clocks (worst clock slew 91 ps), lvs 27 of 27, gatesim 22 of 22, grid, ir (0.85 mV, 0.070%), power 26.12 mW, and the die-area goal (7,081,560 um² against 7,122,000).
Lock was not applicable, since this build folder's checkout has no lock folder beside it.

The failing window is the 800 um square centred at (1600, 1200) um, over ``u_spacing_ram``, the scheduler channel and ``u_link_ram``.
Our own reading of the GDS, with the macros' own metal counted, gave 24.9% on Metal2 and 25.0% on Metal3 there, against 25.0% and 25.4% in run 09.
The metal fill places squares on one grid at 0.45 to 0.5 um from every wire, and between the dense wiring of the channel few squares fit.
A second pass now puts 1 um squares on a 1.42 um grid into what the first pass left (commit 27d27a6).
On the same layout the worst window then reads 29.0% on Metal2 and 29.5% on Metal3, and the fullest 65.7% on any metal, under the 75% maximum.

``make final-checks`` passes on this layout: placed utilization 52.6%, every macro at its planned position, routing layers and keep-out, capture distance (worst 18.8 um), eight chains of 483 with 10 lockup latches, the scan shift simulation on the final netlist, the four-state check, and MBIST PASS per macro in all four gatesim runs on the final netlist (``runs/10_reports/macro_table.rst``).

``signoff run --only drc,lvs`` on the refilled GDS of the same layout (commit 27d27a6) then passed both (``runs/10_reports/signoff_drc_refilled.txt``)::

    PASS  lvs          27 of 27 items passed, 944 s
    PASS  drc          3 of 3 items passed, 1712 s

Not run on this layout: ``make views``, which needs a whole sign-off run of the same GDS; the release run does that.
