Katydidon-ABR design review
===========================

Findings R1 to R14 come from the design review of the plan, C1 to C6 from a second reading of it, and F1 to F8 from the review of the floorplan at the 1,935.36 um core, made on the requirements and the plan alone before that floorplan was laid out.
Each is a fault shown by a failing case.
Every fix below is in the design plan as it stands, and the interface document states the outcomes that the tests check.
Bench runs are named by their ``+test=`` entry.
A row is closed when its test or run passes on the current design; the bench results are those of the sign-off bench run recorded in runs/

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 27 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With one round per slot, 1,000 circuits at 1,000 cells/s fill the slots for future rounds, and a circuit at one-tick spacing gets 1.2 M of its 25.75 M cells/s.
     - serious
     - Two-level wheel: fine FIFO lists over one revolution, far LIFO lists per half revolution, and a mover beside the decisions.
     - ``+test=workload`` (1,024 circuits at mixed rates, per-circuit rate check)
     - closed
   * - R2
     - 1,024 circuits at 22,070 cells/s are each visited twice per cell, so decisions fall to 17.5 M/s and the pointer's lag grows without bound.
     - serious
     - As R1. A far circuit costs one move and one decision, and the move uses the two spare link accesses of the frame.
     - ``+test=workload`` with the lag read from WHEEL_LAG_MAX
     - closed
   * - R3
     - MCR = 0 with ER = 0 drives the spacing to 2^24 - 1 units, one unit behind the old arrival, and the circuit is granted 21 to 32 times at line rate.
     - serious
     - Spacing capped at 2^23 - 2^15 units (98.6 cells/s, every cell an FRM), arrival compares modular over half the range.
     - ``+test=rate_extremes``
     - closed
   * - R4
     - After a 1 ms grant-credit stall a 1 M cells/s circuit is granted in about 1,040 consecutive frames, and a 12 ms stall puts the lag past half the arrival range.
     - serious
     - New arrival is max(arrival, wheel time) + spacing, and the wheel time holds during a credit wait and when 256 ticks ahead of the pointer.
     - ``+test=credit_stall`` at 1 ms and 2 ms in the sign-off bench; ``+test=credit_stall_long`` at 12 ms in ``make long-bench``, part of ``make signoff`` and not of CI
     - closed: the 12 ms run passes on RTL (wheel lag 0 ticks at the end of the stall), and fails on its broken copy in which the wheel time runs on during the stall
   * - R5
     - At Nrm = 2 a waiting FRM grant holds every circuit, and the wheel falls to one decision per 25.75 cycles.
     - serious
     - With the descriptor FIFO full an FRM grant goes out as a data cell and the FRM moves to the next grant. The decision rate is stated for Nrm of 16 and more.
     - ``+test=small_nrm`` at Nrm = 2 and 8
     - closed
   * - R6
     - An active event put the circuit on the wheel at once, and the next decisions read a stale spacing (zero after MBIST), giving three cells at line rate.
     - serious
     - The circuit is inserted only after the INIT spacing write.
     - ``+test=activation``
     - closed
   * - R7
     - An active event and a decision both append to an empty slot in one frame and one circuit is lost. An active event between a pop and its flag write leaves a circuit active and off the wheel.
     - serious
     - Events and inserts are scheduler operations with a frame of their own and the decisions' forwarding.
     - ``+test=event_races``
     - closed
   * - R8
     - A port reset zeroed our grant credits while the SAR held none, and the wheel stopped for good. A core reset alone reset one side of each FIFO.
     - serious
     - Each FIFO with its credit counters is one link, reset from both sides. The SAR resets its side, and receivers return their depth at a stated time.
     - ``+test=resets``
     - closed
   * - R9
     - A random on-wheel flag after power-up keeps a circuit off every list, and after MBIST every slot word reads circuit 0.
     - moderate
     - Init sweep after ``rst_n``, a core soft reset and MBIST, with credits withheld until it ends. MBIST runs only under the core soft reset, MEN forced low, idle cycles around BIST_EN.
     - ``+test=mbist`` (through SPI, result per macro), ``+test=resets`` from a random start
     - closed (gatesim on both netlists from random and all-ones starts, runs 04 and 07)
   * - R10
     - A BRM popped one cycle after the rate pipeline's phase waits three cycles and reaches its spacing write at cycle 15 of a 14-cycle bound.
     - moderate
     - The FIFO is popped only in the cycle before the read phase, and the read and the spacing write share that phase.
     - assertion in ``rate_pipeline``, rate pipeline unit test
     - closed
   * - R11
     - Four BRMs with CRC errors on a four-deep FIFO left the SAR with no credits.
     - moderate
     - Every message returns one credit, good or dropped, and a header word ends the message before it.
     - ``+test=errors``
     - closed
   * - R12
     - Raising ``spi_cs_n`` cleared the request toggle, which the register file took as a second command writing 0 to register 0.
     - moderate
     - The toggle and held word are reset by ``rst_n`` only, and the least time from the last ``spi_sclk`` edge to ``spi_cs_n`` high is 50 ns.
     - ``+test=spi_timing``
     - closed
   * - R13
     - An FRM decision reads count 5 and waits for a credit, a BN = 0 BRM writes 0, and the decision then writes 6.
     - moderate
     - The scheduler owns the count, and the clear is ordered in its pipeline after the waiting grant's increment.
     - ``+test=bn_clear``
     - closed
   * - R14
     - With macros flush to the core edges, 26 signal pads faced macros that no signal layer can cross vertically, so their nets had no path.
     - moderate
     - The north and south rows stand 60 um in from the core edges, and the band carries the pad nets and the port registers. At the 1,935.36 um core the west and east macros stand 4.8 um in; the few pad nets that face a macro there (three inbound pads at each end of the west group, two grant pads above ``u_link_ram``) run along the 47.7 um between the pad row and the macro, where the core ring holds only TopMetal1 and TopMetal2.
     - CI floorplan check, board-timing run at the slow and fast corners into 10 pF; global and detailed route without overflow or open nets (run 09)
     - closed: floorplan check passes, and board timing passes slack and sdc in func and mbist at slow and fast (runs 04, 07 and 10); run 10 routes with no overflow and no router violation

Further cases
-------------

A second reading of the plan found six more cases.
Their fixes are also in the plan and the interface document.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 27 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - An FRM that echoes the last returned ER asks for no more than the lowest ER seen, so after one congested period the circuit never regains its rate.
     - serious
     - FRMs carry the circuit's PCR as ER.
     - every run: FRM payloads checked against the reference model (ER = PCR)
     - closed
   * - C2
     - A decision and the mover both append to slot S in one frame, each reads the old tail, and one circuit drops off the list with its on-wheel flag set.
     - serious
     - The mover runs after the operation in the same frame, with slot words, far heads, links and bitmap bits forwarded both ways.
     - ``+test=workload``, ``+test=event_races``
     - closed
   * - C3
     - INIT that loads ICR outright returns a throttled circuit to ICR after a short idle period, and min(ACR, ICR) with ACR swept to zero starts every first activation at MCR.
     - moderate
     - INIT loads min(stored ACR, ICR), clamped to MCR and PCR, and the sweep writes the highest rate into every ACR.
     - ``+test=activation``, first activation after reset and after MBIST, reactivation after idle
     - closed
   * - C4
     - At ACR = 100,000 cells/s a mantissa step is 128 cells/s, so an increase of 10.8 cells/s (PCR 353,208 cells/s, RIF 1/32768) is truncated away on every BRM.
     - moderate
     - Dithered truncation back to the rate format, with the dither word from a 16-bit LFSR.
     - rate pipeline unit test, mean ACR step against the reference model
     - closed
   * - C5
     - A port soft reset in mid-payload left the parser inside the message, so the next header dropped it as cut short and returned a ninth credit. A sender in mid-FRM went on without a header.
     - serious
     - The inbound parser and the FRM sender belong to their links and are reset with them by ``rst_n`` and by either soft reset.
     - ``+test=resets``
     - closed
   * - C6
     - With ``scan_en`` fixed at 1 in shift mode, the capture paths between the ``clk``, ``bclk`` and ``sclk`` trees are never timed.
     - moderate
     - The shift-mode constraints leave ``scan_en`` free.
     - shift-mode SDC, sign-off timing run in shift mode
     - closed: shift mode is timed with scan_en free; setup +0.502 ns and hold +0.034 ns at slow in the sign-off run of run 07

Floorplan at the 1,935.36 um core
---------------------------------

The review of the new floorplan found no serious fault and the eight cases below.
It also recomputed the outline, utilization (52.4% at run 07's cells), the die (7,081,560 um²), the pad rows, the pad counts per side, the channel track counts and the capture flop distances and found them as the plan gives them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 27 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - The five VSS pads are not evenly spaced along the core ring: the south and east VSS pads stand about 2,500 um apart, so at the plan's 100 mA each supplies 16.4 mA and the ring's midpoint drops 15.3 mV on TopMetal2 alone, not the 6 mV that the plan gave for even spacing.
     - moderate
     - The ring figure is redone from the pad positions (about 15 mV on TopMetal2 alone, 9 mV with TopMetal1 in parallel, inside the 32 mV budget). The pads stay: the workload draws 8.2 mW in the core, far below 100 mA.
     - sign-off ir on the final layout (run 09)
     - closed: sign-off ir 0.85 mV (0.070%) on run 10
   * - F2
     - The macro inputs need 1.43 ns of hold at slow with uncertainty; an advance of 0.5 ns and 0.3 ns of clock to output leave 0.33 to 0.63 ns, more than the one delay cell of 0.3 to 0.4 ns that the plan gave.
     - moderate
     - The plan gives 0.33 to 0.63 ns, one or two delay cells that hold repair places on each macro input in the halo rows.
     - sign-off slack, hold in every mode at slow and fast (run 09)
     - closed: hold +0.047 ns at worst in every mode and corner in the sign-off run of run 10
   * - F3
     - The plan timed the spacing write around ``u_spacing_ram`` to input registers at the pin edge, which the wrapper does not have; a register stage there would move the write into the scheduler's phase or to 14 cycles after the pop.
     - moderate
     - No register is added. The plan states the path as it is built: from the rate pipeline's write registers to the port B pins in one cycle, 13 cycles after the pop.
     - sign-off slack on the macro input paths (run 09); the bench's 13-cycle assertion (``+test=workload``)
     - closed: setup +0.049 ns at worst in func in the sign-off run of run 10, and ``+test=workload`` passes
   * - F4
     - The keep-out's lower edge at 1,548.00 um lay on no row boundary (409.52 rows), so one row was cut through the middle and its rail could lie inside the keep-out.
     - minor
     - The keep-out is 393.12 um (13 steps of 30.24 um), on the site and row grid both ways; ``u_rate_ram`` moves 5.76 um west to keep 20.1 um from it.
     - floorplan check in CI and on the final layout
     - closed: floorplan check passes on run 10, and sign-off grid passes once the row below the keep-out ends at its west edge (run 09 showed 99 fill cells without VSS)
   * - F5
     - The west VSS pad (42 to 122 um) reaches 18.5 um past the south end of ``u_arrival_ram``.
     - minor
     - None: a supply pad feeds the core ring, and its centre stands in front of the macro, which is what keeps its pad net off a signal span. The plan says so.
     - floorplan check (core supply pads in front of macros)
     - closed: floorplan check passes on run 10 (core supply pads in front of macros)
   * - F6
     - The first east grant group (123 to 843 um) was not centred on the 0 to 775 um span below ``u_link_ram``, and the second ran 55 um in front of the keep-out although it should end there.
     - minor
     - The first group is centred on its span (27 to 747 um), VDD and VSS start at the macro's lower edge, and the second group ends at the keep-out (982 to 1,542 um).
     - floorplan check; pad table generated from the final layout
     - closed: on run 10 the groups stand at 27 to 747 um and 982 to 1,542 um (pad table of the integration notes)
   * - F7
     - The plan gave no south pad positions, so nothing held them.
     - minor
     - The pad table gives positions on every side, and the integration notes list every pad from the final layout.
     - pad table generator on the final layout
     - closed: the pad table is generated from the final database of run 10
   * - F8
     - The scheduler's Nrm read of ``u_param_ram`` runs 1.4 to 1.8 mm from the south and centre rows through the west column, which the placement notes did not cover.
     - minor
     - The plan states it as a registered full-cycle path each way (scheduler register to the macro pins, capture flops to the scheduler).
     - sign-off slack in func mode (run 09)
     - closed: after detailed routing of run 10 this was the worst path (-1.238 ns at A_MEN); the first ECO round sized it to +0.199 ns, and sign-off reads +0.049 ns at worst

110 MHz grade
-------------

G1 was found by running the locked bench on the first RTL of the 110 MHz grade (run 17), not by a review.
No hunk of the grade's patch moves a stage boundary; the one trial that did (a one-hot row select in the slot bitmap) missed timing at global route and was dropped before review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 27 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - At 9.090 ns with the 103 MHz spacing table (824,000,000 units/s), a tick is 36.36 ns, so every circuit is paced 6.8% above its ACR; the workload run granted 14.91 M cells/s against 22.61 M cells/s of ACR, with 862 circuits out of range.
     - serious
     - The grade's spacing table is built for 880,000,000 units/s (32 units a 36.36 ns tick), in ``grade110/grade.patch``.
     - ``+test=workload`` total grant rate in the window (22.55 M cells/s against 22.61 M); ``grade110/bench_rate_factor.py`` on the four runs that the locked bench fails
     - open: the locked bench times spacings with the 103 MHz unit rate and fails four runs by exactly that factor (``signoff/pending``)
