Propagated clocks and sign-off's Liberty
========================================

Layout of commit 2fbe19c: the whole flow again, now timing propagated clocks after the tree and reading the platform's standard cell Liberty, with the row pieces under hard blockages removed and a 2 um side gap.
``signoff`` ran its timing and decks groups on it.

Flow figures
------------

The first ECO round read the routed layout at setup -0.604 ns and hold -0.037 ns (func), with 94 slew or capacitance violations, most of them the output pads' board pins, which the flow cannot repair and sign-off judges by their tables.
After it: setup -0.036 ns, hold +0.028 ns.
The shift round then met hold in shift mode (-0.417 ns before, +0.051 ns after, on the tester inputs into the bclk registers through the test clock mux), and its reroute left func setup at -0.082 ns on two inputs of ``u_slot_ram``.

Sign-off
--------

.. code-block:: text

   FAIL  slack        62 of 64 items passed
         fail setup/func/slow_1p08V_125C: -0.098295 ns, u_core.u_wheel.u_bitmap.selected_row[0]
              to u_core.u_slot_ram.u_macro/B_DIN[2]; 2 of 8530 endpoints miss
   FAIL  electrical   capacitance: 2 pins over at slow, wire5597/X 353.4 fF and
              u_core.u_regs.crm_limit[2]/Q 312 fF against 300 fF; slew and fanout pass
   PASS  parasitics, corners, clocks, sdc, constrained, exceptions
   hold_slack_ns = 0.036399 (every mode and corner)
   FAIL  drc          3 of 4 items passed, 1096 s
         fail rule/NW.b1: 1 at (1032.16, 1183.22), the lower left corner of u_spacing_ram
   PASS  lvs          27 of 27 items passed, 1172 s

Diagnosis
---------

- Setup: the path runs from one register of the bitmap through ten fanout buffers and the slot word's write data into ``u_slot_ram``, whose clock leads the register tree by 0.70 ns. The macro's read side has 2.0 ns to spare (an own query on the final database), so the miss is in the write data alone. Sizing in the first round brought it to -0.036 ns; the shift round's reroute lost 0.05 ns again.
- Capacitance: ``repair_design`` ran before the hold repair in each ECO round, and hold buffers joined nets after it.
- NW.b1: a fill cell in the row below the macro, 2 um to the left of its corner, leaves less than 1.8 um of PWell to the SRAM's NWell, which reaches 0.225 um below the outline.

Fixes for the next run
----------------------

- Each ECO round runs the electrical repair again after the hold repair, with 20% margins.
- A last func round after the shift round repairs setup aiming 0.15 ns past zero.
- The side gap is 2.5 um.
