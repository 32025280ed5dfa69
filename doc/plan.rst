Katydidon-ABR design plan
=========================

Katydidon-ABR paces 1,024 ABR circuits for the SAR device of an OC-192 line card.
The SAR sends us backward RM (BRM) payloads and circuit activity events.
We update each circuit's allowed cell rate (ACR) by the TM 4.0 source rules, turn the rate into a cell spacing, and schedule the circuits on a two-level timing wheel.
Every decision is a grant to the SAR, and every Nrm cells of a circuit the grant is marked as an FRM whose payload we build and send on the FRM port.
One decision is made every four core cycles at 103 MHz (25.75 M/s), 14% above the 22.6 Mcells/s of an OC-192 payload.

The chip is one flat sign-off level, ``katydidon``, with the core module ``abr_core``.
What is seen at the pins and registers is specified in the interface document.
This plan covers the inside of the chip and its physical design.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit (instance)
     - clock
     - job
   * - ``wheel_scheduler`` (``u_wheel``) with ``slot_bitmap``
     - clk
     - timing wheel, one operation per frame, FRM counting, mover
   * - ``rate_pipeline`` (``u_rate``) with ``rate_reciprocal``
     - clk
     - ACR update, clamps, dither, reciprocal to spacing
   * - ``inbound_port`` (``u_inbound``)
     - bclk, clk
     - port registers, message parser, CRC-10 check, message FIFO, credits
   * - ``grant_port`` (``u_grant``)
     - clk, bclk
     - grant FIFO, grant credits, parity, grant error count
   * - ``frm_builder`` (``u_frm``)
     - clk, bclk
     - FRM descriptor reads, descriptor FIFO, header and 24 payload words with CRC-10
   * - ``spi_slave`` (``u_spi``), ``register_file`` (``u_regs``)
     - sclk, clk
     - SPI shift logic, registers, indirect access to the parameter table
   * - ``mbist_controller`` (``u_mbist``)
     - clk
     - one March C- pass over all six macros

Wrappers, one module each: ``sram_1p_1024x64``, ``sram_1p_1024x32``, ``sram_2p_1024x32``, ``clock_gate`` (``sg13g2_slgcp_1``), ``clock_mux``, ``sync_cell``, ``reset_sync``, ``reset_sync_edge`` and ``async_fifo``.
The port lists between units are fixed by ``abr_core``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - word
   * - ``u_param_ram``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - PCR [15:0], MCR [31:16], ICR [47:32], RIF code [51:48], RDF code [55:52], Nrm code [58:56]
   * - ``u_link_ram``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - next circuit [9:0], active flag [10], on-wheel flag [11]
   * - ``u_rate_ram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - ACR [15:0], last ER received [31:16]
   * - ``u_spacing_ram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - spacing [23:0], unacknowledged FRM count [31:24]
   * - ``u_arrival_ram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - arrival time [23:0], cells since the last FRM [31:24]
   * - ``u_slot_ram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - fine list head [9:0], fine list tail [19:10], far list head [29:20], far list valid [30]

Each wrapper holds its macro and the capture flops of its read data, so read data leaves the wrapper registered (``dout_q``).
A unit that drives a port in cycle t sees the read data on ``dout_q`` in cycle t+2.
Port A reads and port B writes on every two-port macro.
A read of an address written in the same cycle is undefined, so the owner of the data forwards the write.
Each wrapper also holds a register stage for the BIST inputs, forces functional MEN low while BIST_EN is high, ties A_DLY and B_DLY to 1, and feeds the macro's clock and BIST clock from one net.

After rst_n, after a core soft reset and after MBIST, an init sweep in ``abr_core`` writes all 1,024 words of the link, slot, arrival, spacing and rate macros, one word a cycle (1,024 cycles, 9.9 us).
Every word is written to zero except the rate word, whose ACR is set to 0x7FFF, the highest rate, so that the first INIT after a reset loads ICR.
``init_done`` rises when the sweep ends, and inbound credits are withheld until then.
The parameter table belongs to software and is not swept.

Frame
-----

A free-running two-bit ``frame_phase`` counter, reset by rst_n alone (it keeps running under a core soft reset, so the parameter table stays reachable), orders every shared macro port.
A unit accesses a shared port by driving it during the cycle in which ``frame_phase`` equals its phase.

.. list-table::
   :header-rows: 1

   * - port
     - phase 0
     - phase 1
     - phase 2
     - phase 3
   * - ``u_param_ram``
     - scheduler (Nrm)
     - rate pipeline
     - FRM builder
     - register file (read or write)
   * - ``u_rate_ram`` port A
     - idle
     - rate pipeline
     - FRM builder
     - idle
   * - ``u_rate_ram`` port B
     - rate pipeline
     - rate pipeline
     - rate pipeline
     - rate pipeline
   * - ``u_spacing_ram`` port A
     - scheduler
     - scheduler
     - scheduler
     - scheduler
   * - ``u_spacing_ram`` port B
     - scheduler (count)
     - rate pipeline (spacing)
     - scheduler (count)
     - scheduler (count)
   * - ``u_link_ram``, ``u_slot_ram``, ``u_arrival_ram``
     - scheduler
     - scheduler
     - scheduler
     - scheduler

The rate pipeline writes spacing bits [23:0] only and the scheduler writes count bits [31:24] only, through the bit mask of port B.
The rate pipeline reads the parameter table and writes ``u_spacing_ram`` in phase 1, 12 cycles apart.

Rate arithmetic
---------------

Rates use the TM 4.0 format: bit 14 nonzero (nz), bits 13 to 9 exponent e, bits 8 to 0 mantissa m, rate = 2^e (1 + m/512) cells/s, and zero when nz is clear.
Bit 15 is zero.
The arithmetic works on the exact value V = (512 + m) * 2^e, in units of 1/512 cell/s, 41 bits wide.
RIF and RDF are the factors 2^(code - 15), so code 15 is 1 and code 0 is 1/32768.
CDF, a global register, uses the same code.

A BRM (CI, NI, ER) updates A = V(ACR) with P = V(PCR), M = V(MCR) and E = V(ER):

- if CI is set, A1 = A - (A >> (15 - RDF code));
- else if NI is clear, A1 = A + (P >> (15 - RIF code));
- else A1 = A;
- A2 = max(min(A1, P, E), M).

INIT, on an active event for a circuit off the wheel, gives A2 = max(min(A, I, P), M) with I = V(ICR), so a short idle period never raises a throttled circuit above its current rate.
A CRM decrease gives A1 = A - (A >> (15 - CDF code)) and A2 = max(min(A1, P), M).
ER clamps only BRM requests, and the ER field of the rate word records the last ER received.

A2 goes back to the rate format with dither, so that a small RIF or RDF changes ACR by the right amount on average:

- A2 below 512 (under one cell/s) gives rate 0 (0x0000);
- otherwise e = floor(log2 A2) - 9, T = A2 + floor(L * 2^e / 65536), where L is the 16-bit dither word, and T is truncated to the format (e and m from T's leading one);
- a T whose exponent would pass 31 saturates to 0x7FFF.

A value that the format represents exactly comes back unchanged, since the dither stays below one mantissa step.
L comes from a 16-bit Fibonacci LFSR with taps 16, 14, 13 and 11 (x^16 + x^14 + x^13 + x^11 + 1), shifted towards bit 15, with bits 15, 13, 12 and 10 XORed into bit 0, loaded with 0xACE1 by the core reset and stepped once for every request that the rate pipeline accepts, after its value is used.

Spacing and arrival
-------------------

A tick is one decision time, four core cycles (38.83 ns).
Spacing and arrival times are 24-bit unsigned with 5 fraction bits, in ticks, so one tick is 32 units and the unit rate is 824,000,000 units/s.
The spacing of rate (e, m) is S = ceil(824,000,000 * 512 / ((512 + m) * 2^e)), limited to the range 32 to CAP, with CAP = 2^23 - 2^15 = 8,355,840 units (261,120 ticks, 10.14 ms).
A zero rate gives CAP.
The lowest paced rate is therefore 98.6 cells/s, and a circuit at CAP sends every cell as an FRM, so the network can raise its rate again.
Arrival compares are modular over half the range: a is before b when (b - a) mod 2^24 is in 1 to 2^23 - 1.

Scheduler
---------

The fine wheel has WHEEL_SLOTS slots over one revolution of 1,024 ticks, each a FIFO list with head and tail in ``u_slot_ram`` and an occupancy bit in ``slot_bitmap``.
The fine slot of an arrival is bits [14:5] (bits [14:6] with 512 slots of two ticks).
A circuit due more than a revolution ahead of the service pointer goes onto the far list of its half revolution, arrival bits [23:14], a LIFO list whose head sits in the slot word of that index.
While the pointer is in half revolution h, the mover drains far list h+1 into the fine wheel, one circuit per frame, beside the operation.
A circuit that the mover reaches late goes to the slot after the pointer, so lateness never turns into an early grant.

Each frame the scheduler runs one operation: a decision, an activity event or an insert.
The mover runs in the same frame after the operation, and the slot words, far heads, links and bitmap bits written by either are forwarded to the other in both directions, so that two appends to one slot in one frame both land.

- A decision pops the head of the current fine slot and reads its link, arrival, spacing, count and Nrm.
  It grants the circuit unless the active flag is clear, in which case the circuit leaves the wheel.
  The new arrival is max(arrival, wheel time) + spacing, and the circuit is appended to its fine slot or pushed onto its far list.
  No circuit is granted before its arrival tick.
- The wheel time advances one tick per frame.
  It holds while the head decision waits for a grant slot and while it is 256 ticks ahead of the pointer.
- Find-next on the bitmap moves the pointer to the next occupied slot up to the wheel time.
- An idle event clears the active flag.
  An active event on a circuit that is off the wheel sets both flags and asks the rate pipeline for INIT.
  The rate pipeline hands the circuit back after INIT's spacing write, and an insert then puts it on the wheel one tick ahead of the wheel time.
- The scheduler owns the unacknowledged FRM count.
  A BRM with BN = 0 reaches it as a clear request, ordered in its pipeline against FRM grants of the same circuit.
  When the count reaches CRM, the scheduler asks the rate pipeline for a CRM decrease.
- Every Nrm-th cell of a circuit, counted in the arrival word, is an FRM grant.
  When the FRM builder cannot take a descriptor, the grant goes out as a data cell and the FRM moves to the circuit's next grant.

Rate pipeline
-------------

Requests are BRM from the message FIFO, INIT and CRM decrease from the scheduler.
INIT has priority over CRM, and CRM over BRM.
A BRM is popped from the message FIFO only in the cycle before phase 1, the pipeline reads the parameter table and ``u_rate_ram`` in phase 1, and writes ``u_rate_ram`` and the spacing in phase 1 twelve cycles later.
A BRM therefore reaches its spacing write 13 cycles after its pop, within the 14-cycle bound, and an assertion in the RTL checks this from every pop phase.
ACR is forwarded from requests still in flight for the same circuit.
The spacing write is also given to the scheduler, which forwards it to its own read of the same circuit until the macro can return it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk 9.708 ns, bclk 20 ns, sclk 100 ns
   * - mbist
     - 0
     - 0
     - as func, with the MBIST enable register held at 1
   * - shift
     - 1
     - 1
     - clk 40 ns on every flop

- bclk clocks the port registers beside the pads and the board side of the three FIFOs.
  sclk clocks the SPI shift logic only.
  In test mode a ``clock_mux`` at the bclk and sclk roots selects clk.
- rst_n asserts asynchronously and deasserts through ``reset_sync`` in clk and bclk.
  In clk the synchronizer is ``reset_sync_edge``, whose two further stages, without a clear, give an edge reset that falls at the second or third clk edge after rst_n.
  The registers that drive the parameter table's port (``frame_phase``, the register file's command, circuit and data registers, the MBIST busy and BIST_EN flops) and the core hold take the edge reset, and the core's synchronizer takes it in place of rst_n.
  A reset then changes the table's inputs only at a clk edge, so the table keeps its content through it.
  Every clk reset is released at the fourth clk edge after rst_n rises, together with the edge reset.
  In test mode the reset synchronizers are bypassed, so the tester drives rst_n.
- The core soft reset holds the scheduler, the rate pipeline, the init sweep and the core side of the FRM builder.
  The port soft reset holds the board-side port logic.
- Each ``async_fifo`` with its credit counters, the inbound message parser and the FRM sender form one link, reset as a unit from both sides by rst_n or by either soft reset.
  A link reset drops what the link held, and the SAR resets its side of that link with it.
- The SPI shift logic is held in reset while spi_cs_n is high.
  The request toggle and the held word that cross into clk are reset by rst_n only.

Clock trees
~~~~~~~~~~~

- The clk pad sits in the middle of the north signal group, in front of the gap between ``u_param_ram`` and ``u_rate_ram``, so the root enters the core at the rate channel.
- The clk tree has two branches from the root.
  The macro branch feeds the six macros, whose wrappers join the clock and BIST clock pins on one net.
  The register tree feeds every flop, the capture flops included.
- The macro branch is built to arrive 0.5 to 0.8 ns ahead of the register tree.
  At the slow corner a read has 9.708 - 0.3 = 9.41 ns, and clock to DOUT takes 7.85 ns with the 5% derate, so the capture path keeps about 1.4 ns with no advance.
  The advance adds to that margin and takes the same amount off the macro input hold.
- The macro inputs need up to 1.38 ns of hold at the slow corner (address) and about 0.4 ns at the fast one.
  The advance and the launching flop's clock to output (about 0.3 ns, estimated) cover most of it.
  The rest, 0.33 to 0.63 ns over the range of the advance, is one or two delay cells that hold repair puts on each of the about 1,170 macro inputs that a register drives (functional and BIST ports), in the halo rows at the pin edge.
  Address and data setup is negative, so the inputs can afford the advance and the delay.
- Clock buffers drive at most 8 sinks, and the tree is built to meet the clock slew limit at the slow corner.
- The bclk pad sits beside clk.
  Its tree reaches the port registers beside the pads on the west, south and east sides and the board side of the three FIFOs.
- The sclk tree clocks only the SPI shift logic, next to the north signal pads.
- The ``clock_gate`` cells are leaves of their tree, and the tree is balanced through them.
- In shift mode every flop runs on clk through the two ``clock_mux`` cells, and a chain that crosses from one tree to another gets a lockup latch.

110 MHz grade
~~~~~~~~~~~~~

Katydidon-ABR-110 (release 1.3) is the same RTL, floorplan and pad ring with clk at 9.090 ns in func and mbist.
shift stays at 40 ns, and bclk, sclk and the board budgets do not change.
The latencies stay in cycles, so a decision every four cycles gives 27.5 M decisions/s (22% above the OC-192 payload rate), and a checked BRM payload reaches its spacing within 14 cycles (127.3 ns).
The crossings and rst_n are bounded to one period of the grade (9.09 ns).

A tick is 36.36 ns in the grade, so the spacing table is built for 880,000,000 units/s instead of 824,000,000 (S = ceil(880,000,000 * 512 / V)).
With the 103 MHz table a circuit would be paced 6.8% above its ACR.
The cap stays at 8,355,840 units, which is 261,120 ticks or 9.50 ms, so the lowest paced rate becomes 105.3 cells/s.

The margins of the macro branch change only where the period enters:

- A read has 9.090 - 0.3 = 8.79 ns at the slow corner.
  Clock to DOUT takes 7.85 ns with the derate and the capture flop's setup 0.37 ns, so the path keeps about 0.57 ns with no advance, against about 1.2 ns at 9.708 ns.
- The advance of 0.5 to 0.8 ns adds to that, giving 1.07 to 1.37 ns before the wire from DOUT to the capture flop.
- A register that drives a macro input has 8.79 ns less the advance.
  Address and data setup stay negative, so the inputs keep about 8 ns for their logic.
- Hold at the macro inputs does not depend on the period, so the delay cells of the 103 MHz grade serve unchanged.

The advance range therefore stays at 0.5 to 0.8 ns, and the tree stage of the grade builds it as it does for the 103 MHz grade.

The grade's own patch (``grade110/grade.patch``) holds the period, the spacing table and its generator, the grant port without its zero-loading branch, and four flow changes, each found on a placed or routed timing report (run 17):

- Setup repair after placement aims 0.5 ns past zero instead of zero.
  With ideal clocks and zero margin, the find-next and pointer paths of the wheel scheduler met at placement and then lost 0.35 ns to the tree and global-route parasitics.
- At global route, setup is repaired once more after the antenna diodes, which load the long nets that the earlier repair had sized.
- When the electrical repair that follows an ECO round's timing repair stops with RSZ-0074 (a net whose driver was just resized has no complete global route), the round goes on without it and prints so, and the next extraction's electrical check judges the result.
- A last ECO round (``5_7_eco_drivers``) gives each driver that the extracted layout shows over its slew or capacitance limit the next drive strength, and changes nothing else.
  The last func round had skipped that repair once and left a flop's Q at 307.8 fF against 300 fF, which ``sg13g2_sdfrbpq_2`` now drives with six nets rerouted.

Board timing
~~~~~~~~~~~~

The port budgets come straight from the board figures.
On the 20 ns bclk, inputs are given 2 ns (hold) to 12 ns (setup) and outputs 20 - 12 = 8 ns.
On the 100 ns sclk, MOSI and CS change from the falling edge to 20 ns after it (50% to 70% of the period), and MISO leaves 10 ns (10%).
In shift mode the tester uses the same figures against the 40 ns clk, which leaves outputs 40 - 12 = 28 ns.
The figures below are estimates from the pad Liberty (16 mA output pad into 10 pF: 4.3 ns slow, 1.8 ns fast) before layout, with T the bclk tree insertion delay.

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - sum
     - margin
   * - output valid within 12 ns
     - slow
     - input pad 0.2 + T + flop 0.4 + route 0.2 + output pad 4.3 ns
     - T up to 6.6 ns
   * - input setup, 12 ns after the edge
     - slow
     - 12 + pad 0.2 + route 0.2 ns against 20 + T - 0.3 - setup 0.1 ns
     - 7.2 ns + T
   * - input hold, 2 ns after the edge
     - fast
     - 2 + pad 0.05 ns against pad 0.05 + T + 0.05 + hold 0.05 ns
     - T below about 1.8 ns
   * - MOSI and CS setup
     - slow
     - 70 + pad 0.2 ns against 100 + T ns
     - about 30 ns
   * - MISO valid 10 ns before the rising edge
     - slow
     - about 5 ns + T after the rising edge against 90 ns
     - about 80 ns

The hold of the board inputs at the fast corner is the one that binds, so the port registers stand beside their pads and the bclk tree stays shallow.
The Liberty load limit of the 16 mA pads (2.1 pF slow, 6.5 pF fast) lies below the 10 pF board load, so their pad pins are listed under ``[[timing.macro_pin]]`` with that reason.

Test
----

- Full scan with eight placement-ordered chains, lengths within 5%, scan in on in_data[7:0] and scan out on frm_data[7:0] in test mode.
- Clock gating in every unit through ``clock_gate``, whose test enable is scan_en.
- The shift-mode constraints leave scan_en free instead of setting it to 1, so the capture paths between the clk, bclk and sclk trees are timed as well as the shift paths.
- MBIST runs March C- on all six macros in parallel at 103 MHz, through port B for writes and port A for reads of the two-port macros.
  It starts only while the core soft reset is held, and BIST_EN changes with an idle cycle on each side.
  The compare reads the wrappers' capture flops.

Floorplan
---------

The core is square, at 52% utilization counted as placed cell and macro area over core area.
The macro sizes come from their LEF views.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (mm²)
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1
     - 784.48 x 336.46
     - 0.264
   * - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 1
     - 416.64 x 336.46
     - 0.140
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 4
     - 685.49 x 385.37
     - 4 x 0.264 = 1.057
   * - all macros
     - 6
     -
     - 1.461

- Before synthesis we estimated the standard cells at 0.65 to 0.75 mm² (31,000 cells), which gave a core near 2,050 um.
- The first layout (run 07) placed 501,849 um² of standard cells (28,460 cells with scan, the clock tree, repair and hold buffers, without fill) beside 1,460,798 um² of macros.
  The sum, 1,962,647 um², at 52% is a core of 3,774,321 um², 1,942.8 um square.
  We round down to whole steps of 30.24 um (63 sites, 8 rows), so the core is 64 steps, 1,935.36 um square (3.746 mm²), and run 07's cells would fill 52.4% of it.
- The die adds on each side a band for the core ring (two 10 um rings 6 um apart and 6 um from the core, rounded up to the site grid as 42.88 um), the 180 um I/O cells and 140 um for the bond pads and seal ring: 1,935.36 + 2 x 362.88 = 2,661.12 um square, 7,081,560 um², within the die area goal of 7,122,000 um².
- A pad row between the corner cells is 2,661.12 - 2 x (140 + 180) = 2,021.12 um long.
  The fullest sides (west and south), with 22 pads of 80 um and 10 um of filler on each side of a supply pad, need 1,820 um, so the die is still set by the core and not by the pads.
- After the macros (1.461 mm²) and the keep-out (0.155 mm²), 2.13 mm² is left, of which the 40 um halos take about 0.46 mm².
  The remaining 1.67 mm² holds run 07's cells at 30% density.

Macro placement
~~~~~~~~~~~~~~~

The macros face the logic that uses them.
The scheduler reads and writes ``u_link_ram``, ``u_slot_ram``, ``u_arrival_ram`` and ``u_spacing_ram``, the rate pipeline ``u_param_ram``, ``u_rate_ram`` and ``u_spacing_ram``, and the FRM builder ``u_param_ram`` and ``u_rate_ram``.
The earlier arrangement (three macros in the south row, two and the keep-out in the north row) needs 2,026 um in both rows, so it cannot shrink to the new side.
We therefore move ``u_link_ram`` out of the south row into the centre row beside ``u_spacing_ram``.
All four scheduler macros then face one scheduler channel, two from above and two from below, and the two rate pipeline macros face the rate channel from above.

.. list-table:: Placement in core coordinates at a side of 1,935.36 um
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
     - pins face
   * - ``u_param_ram``
     - 4.80, 1,538.46
     - R0
     - down, rate channel
   * - ``u_rate_ram``
     - 836.64, 1,489.32
     - R0
     - down, rate channel
   * - ``u_spacing_ram``
     - 413.76, 774.90
     - R0
     - down, scheduler channel
   * - ``u_link_ram``
     - 1,513.92, 774.90
     - R0
     - down, scheduler channel
   * - ``u_arrival_ram``
     - 4.80, 60.48
     - MX
     - up, scheduler channel
   * - ``u_slot_ram``
     - 760.32, 60.48
     - MX
     - up, scheduler channel

The macro placer then moves each macro by less than a site (0.08 to 0.42 um here) to put its pins on the routing tracks.
Every macro has its signal pins on its bottom edge in the LEF view, so a macro whose pins face down is placed R0 and one whose pins face up is placed MX.
The script reads the pin edge from each master and fails if a macro has pins on more than one edge.

- The north and south rows stand 60 um in from the core edge.
  That band carries the pad nets to the port registers, which sit beside their pads.
  At the west and east edges the macros stand 4.8 um in, nearly flush, since the pad nets there enter between the rows.
  The few west and east pad nets that face a macro run along the 47.7 um between the pad row and the macro, where the core ring holds only TopMetal1 and TopMetal2.
  Metal5 runs horizontally and TopMetal1 and TopMetal2 carry power, so no signal crosses a macro vertically.
- The north row holds ``u_param_ram``, a 47.4 um gap, ``u_rate_ram`` and 20.1 um to the keep-out.
- The centre row holds ``u_spacing_ram`` and ``u_link_ram`` with their bottom edges level, 414.7 um apart, and ``u_link_ram`` at the east edge.
  The 414 um column west of ``u_spacing_ram`` and the gap between the two carry the rate pipeline's paths to the pins of ``u_spacing_ram`` and the inbound and MBIST nets.
- The south row holds ``u_arrival_ram`` and ``u_slot_ram`` with a 70.0 um channel between them.
  East of ``u_slot_ram`` the southeast corner is free (489.6 um wide up to ``u_link_ram``), for the grant port and the end of the FRM port.
- The scheduler channel between the south and centre rows is 329.1 um high.
  The rate channel is 329.1 um high below ``u_rate_ram`` and 378.2 um below ``u_param_ram``.
- The rate pipeline writes ``u_spacing_ram`` from the rate channel around the macro.
  The wrapper registers only the BIST inputs, so the path runs from the pipeline's write registers straight to the port B pins, 1.25 to 1.7 mm in one cycle less the macro's setup.
  The write stays 13 cycles after the pop.
- The scheduler reads Nrm from ``u_param_ram`` in its phase.
  The address runs from the scheduler's register to the macro pins, and the read data from the capture flops at the pin edge back to the scheduler, each a full cycle over 1.4 to 1.8 mm through the west column.
- Each macro has a halo of 40 um, a hard placement blockage for the placer on three sides and a soft one along the pin edge.
  A script places the capture flops and BIST stage flops in the rows of the pin-edge halo, each as close to its pin as the row allows, and fixes them.
  A capture flop is then at most 40 um from its DOUT pin, against the 75 um limit.
  The hold delay cells of the macro inputs go in the same rows.
- Rows stop short of each macro: one row is left out above and below it and 2.5 um beside it, so that rails and cells keep clear of the SRAM's drawn NWell, which reaches 0.225 um outside its LEF outline, and fill cells keep the 1.8 um of PWell to it (NW.b1).
  Row pieces wholly under the hard halos are removed: they could hold only fill, and their rails took stacked vias right beside the macro grid's TopVia1 cuts where a core strap straddles a macro edge.
  Row pieces shorter than the 75.6 um strap pitch are removed as well, since their rails can miss every strap.
  The pin-edge rows start one row away from the macro.

We laid out three arrangements to global route before choosing this one (run 08).
Keeping the earlier rows with narrower channels, or moving ``u_rate_ram`` into the centre row, gave longer wires and worse placed timing.

Keep-out
~~~~~~~~

The northeast corner of the core holds a square of a fifth of the core side for the process monitor: 387.072 um at 1,935.36 um, rounded up to 13 steps of 30.24 um (393.12 um), so that its edges lie on site and row boundaries.
No row is then cut through the middle, and the rails that it cuts end on the 5 nm manufacturing grid.
It spans 1,542.24 to 1,935.36 um in both core coordinates.
It carries a placement blockage and a routing blockage on Metal1 to Metal5, and the power grid on TopMetal1 and TopMetal2 passes over it.
``u_rate_ram`` ends 20.1 um short of it and ``u_link_ram`` 430.9 um below it.

Pad order
~~~~~~~~~

Signal pads are centred on the free spans of the core edge, and supply pads stand in front of the macros.
A signal group that is wider than its span reaches it along the band.
The groups are listed from the west or south end of each side, and positions are in core coordinates along the side.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - side
     - free span of the core edge (um)
     - order
   * - west
     - 446 to 1,538, between ``u_arrival_ram`` and ``u_param_ram``
     - VSS, VDD (22 to 202) in front of ``u_arrival_ram``; ``in_credit``, ``in_start``, ``in_valid``, ``in_data[0]`` to ``in_data[15]`` (232 to 1,752), centred on the span; IOVDD (1,772 to 1,852) in front of ``u_param_ram``
   * - south
     - the 70 um channel of the south row, and 1,446 to 1,935 east of ``u_slot_ram``
     - ``frm_credit``, ``frm_start``, ``frm_valid`` (57 to 297); VSS (307 to 387) in front of ``u_arrival_ram``; ``frm_data[0]`` to ``frm_data[7]`` (397 to 1,037) across the channel; VDD (1,063 to 1,143) in front of ``u_slot_ram``; ``frm_data[8]`` to ``frm_data[13]`` (1,153 to 1,633); IOVSS (1,643 to 1,723); ``frm_data[14]``, ``frm_data[15]`` (1,733 to 1,893) in front of the free corner
   * - east
     - 0 to 775 below ``u_link_ram``, and 1,111 to 1,542 between it and the keep-out
     - ``grant_error``, ``grant_credit``, ``grant_parity``, ``grant_valid``, ``grant_frm``, ``grant_vc[0]`` to ``grant_vc[3]`` (27 to 747), centred on the free edge; VDD, VSS (785 to 965) in front of ``u_link_ram``; ``grant_vc[4]`` to ``grant_vc[9]``, ``irq`` (982 to 1,542), ending at the keep-out; IOVDD, IOVSS in front of the keep-out
   * - north
     - the 47 um gap between ``u_param_ram`` and ``u_rate_ram``
     - VDD, VSS, IOVDD in front of ``u_param_ram``; ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``, ``clk``, ``bclk``, ``rst_n``, ``test_mode``, ``scan_en`` (453 to 1,173), with clk in front of the gap; VDD, VSS, IOVSS in front of ``u_rate_ram``; ``monitor_0``, ``monitor_1`` at the corner in front of the keep-out

The west span of 1,093 um holds 13 pads of 80 um, so three inbound pads at the south end and three at the north end face the macro rows.
The east side splits the grant port around the supply pads of ``u_link_ram``.
Nine pads face the free edge below it, and the seven above it reach 129 um over its top edge because the 431 um span holds only five.
A supply pad counts as in front of a macro when its centre is: the west VSS pad reaches 18 um past the south end of ``u_arrival_ram``, which does not matter, since a supply pad feeds the core ring and only its position keeps its pad net off the signal spans.
Positions of every pad on the final layout are generated into the integration notes.
The CI floorplan check holds the pad sides and counts, the core supply pads in front of macros, the keep-out, the macro positions and orientations and the utilization.

Power
-----

The design is one flat level, so the whole IR-drop limit of 3% per rail belongs to it.
We budget against 32 mV, 3% of the 1.08 V slow corner.

- A core ring of VDD and VSS, each 10 um wide on TopMetal1 and TopMetal2, 6 um apart and 6 um from the core, is fed by five VDD and five VSS pads.
- TopMetal1 straps run vertically and TopMetal2 straps horizontally, 5 um wide at a 75.6 um pitch, from ring to ring and over the macros and the keep-out.
- Metal5 straps, 3 um wide at a 24 um pitch, run over each macro and cross its upright Metal4 supply pins (VDD! and VDDARRAY! to VDD, VSS! to VSS), with vias up to TopMetal1.
- Standard cells use their Metal1 rails (0.44 um), joined to the TopMetal1 straps by via stacks.
- TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for over 50 um (the kit's rule TM2.bR).
  The 10 um ring keeps 6 um between its nets, and the straps are 5 um wide, so the rule binds only between the ring and a strap that runs beside it.
  Our own check measures the rule on the final layout, in straps and rings as well as in signal routing.

Before synthesis we size the grid for 100 mA of core current, 26.7 mA/mm² spread over the 1,935.36 um core.
This is a design assumption, not an estimate of the workload's power, which the sign-off run takes from the workload's activity.

- A TopMetal2 strap of one net carries a 75.6 um strip, and fed from both ends across 1,935 um it drops 2.02 uA/um x 2.9 mOhm/um x 1,935² / 8 = 2.7 mV.
  TopMetal1 (21 mOhm/sq) alone would drop 4.0 mV, and the two as a mesh about half of either.
- The pads of one net are not evenly spaced along the ring: the south and east VSS pads stand about 2,500 um apart along it.
  At 100 mA spread round the ring each of them supplies about 16 mA, and the midpoint drops about 15 mV on TopMetal2 alone and 9 mV with TopMetal1 in parallel.
- Rail drop over the 75.6 um between via stacks is below 0.1 mV.
- That leaves about 20 mV of the 32 mV for the pads, bond connections and via stacks, and the static IR run checks the whole with the workload's real current, which is far below the 100 mA assumption (8.2 mW in the core in run 07).

Sign-off
--------

Sign-off is the installed ``signoff`` command, configured in ``signoff/katydidon.toml``.
That file includes the locked limits file ``signoff/katydidon.limits.toml``, which holds:

- the three clocks by mode, with 0.05 ns hold and 0.3 ns setup uncertainty,
- the port budgets by mode, derived under Board timing above,
- a 9.7 ns bound on crossings and asynchronous inputs,
- static IR drop of 3%,
- signal routing up to Metal5 and supply up to TopMetal2,
- density after fill and a ceiling of 62,000 cells,
- and the throughput goal of at most 4,000 cycles per 1,000 decisions, from the workload run.

The 110 MHz grade is signed off by ``signoff/katydidon_110.toml``, which includes the locked ``signoff/katydidon_110.limits.toml``.
Those limits differ only in clk at 9.090 ns in func and mbist and a bound of 9.09 ns on crossings and asynchronous inputs.

RTL freeze
----------

The RTL is frozen at commit dee9788 (wheel scheduler pipelined for the routed clock).
Later RTL changes need a reason from a report, a review or a failing test.
At freeze the outline was a core of 2,026.08 um and a die of 2,751.84 um square (7,572,623 um²), which the macro rows then needed.
The outline joins the limits as a goal of at most 7,122,000 um² of die area, the 52% square of run 07's placed cells, and the floorplan above meets it with a die of 2,661.12 um square.
No limit is relaxed, and every timing exception has a written reason in the SDC.

CI runs ``signoff run --only lock,design,bench`` (mutants from the first passing bench, coverage from RTL freeze), the flow through global placement, ``signoff run --early`` on the placed database, and the floorplan check.
``make signoff`` rebuilds from a clean checkout to GDS and runs the whole command at every corner and mode.
It also runs our own checks of what the command does not measure: a scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, the TopMetal2 spacing, the capture flop distance and MBIST pass per macro, and the clock slew at every clock pin if the SDC limits it.
A miss stands in ``signoff/pending`` with its figure until it is fixed.
