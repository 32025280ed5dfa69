# Wheel time over its whole range

The wheel time and the service pointer of the wheel scheduler are 19-bit tick counters, and arrival times are 24-bit with five fraction bits, so all three wrap after 2^19 ticks (20.36 ms at 103 MHz, 19.06 ms at 110 MHz).
The sign-off bench runs are short, and its 12 ms credit stall holds the wheel time, so no other test runs the wheel time past 2^18 ticks with circuits on the wheel.
A fault in the upper bits of the pointer would pass every other test.
One such fault is kept as the bad case below, and it shows at the pins as a wheel lag of 1,023 ticks, a lag interrupt and circuits that are no longer granted.

This testbench (`wheel_wrap_tb`) drives the chip at its pins only, the SAR links and SPI, as the Katydidon-ABR interface describes them.
It keeps 21 circuits on the wheel and runs the wheel time to 2^19 + 6 x 1,024 ticks, so it passes 2^18 in the middle of the run and passes 2^19 six revolutions before the end.

## Traffic

Every circuit has ICR, PCR and MCR at its own rate.
INIT then loads that rate, and any BRM or CRM decrease is clamped back to it by MCR (Katydidon-ABR design plan, section Rate arithmetic), so the spacing S of each circuit is fixed by the formula of the design plan, section Spacing and arrival.

| group | circuits | spacing at 824,000,000 units/s |
| --- | --- | --- |
| fast | 5, 6, 700 | 4.406, 6.719 and 11.312 ticks |
| medium | 1023, 64, 200 | 36.8, 257.6 and 643.8 ticks |
| near one revolution | 300 to 307 | 991, 1,022.5, 1,025.1, 1,030.3, 1,120.8, 1,544.5, 2,050.2 and 3,218.8 ticks |
| slow | 400 to 406 | 0.50, 1.67, 4.17, 7.14 and 10.10 ms, and two at the cap (50 cells/s and rate 0) |

Together they use about half of the decisions, which leaves a lag of a few ticks and many moves of the pointer into the next revolution.
On the 110 MHz grade the same rates give spacings 6.8% longer, and the 99 cells/s circuit (404) reaches the cap.

- Circuits with a spacing above 1,500 ticks are loaded first and activated at a tick chosen so that one of their grants falls 2,300 to 4,740 ticks after 2^19. Every circuit is then granted on both sides of both boundaries.
- The SAR answers every fourth FRM of a circuit with a BRM (BN = 0, ER 0x7FFF, CI set on every other one), so the rate pipeline keeps rewriting the same spacings during the run.
- The SAR gives 16 grant credits and 4 FRM buffers and returns each one 4 `bclk` cycles after its grant or FRM, so the wheel time never waits for a credit.

## Checks

T is the tick (4 `clk` periods), S the spacing in units (32 a tick) and M the largest WHEEL_LAG_MAX read in the run.

- WHEEL_LAG_MAX is read every 40 us and cleared after every eighth read. It must never exceed 256, since the wheel time holds while it leads the pointer by 256 ticks (Katydidon-ABR interface, section Interrupt). WHEEL_LAG is read with it and held to the same bound. The largest values are printed.
- LAG_LIMIT is 256 and IRQ_ENABLE is 0x0010. The `irq` pin is sampled every `bclk` cycle and must stay low, and IRQ_STATUS is read with each poll and must read 0. A set bit is cleared by the bench, so that every later event is seen on its own.
- Before that, LAG_LIMIT is set to 0 for 40 us, and both IRQ_STATUS[4] and the `irq` pin must show the lag of the fast circuits. This shows that the bench can see the interrupt that it checks for.
- No grant comes before its arrival. Between decisions k and k+n of a circuit the wheel time advances by at least floor(n S / 32) ticks (Katydidon-ABR interface, section Pacing), and at most one tick per frame. At the pins, grant j must therefore follow grant i by at least floor((j - i) S / 32) T less 40 ns. Each grant is checked against the eight before it and against the first grant of the circuit.
- The 40 ns are two `bclk` periods. Decisions are at least a tick apart and the port drains a grant in each `bclk` cycle with credits to spare, so the grant FIFO never holds two grants, and the delay from decision to pin varies only with the `bclk` phase at the crossing and the synchronizer. In the runs below the earliest grant came 20 ns before floor((j - i) S / 32) T, half the allowance.
- No grant is late by more than the lag. A decision is late by at most the lag of the pointer, so consecutive grants are at most (ceil(S / 32) + min(M, 256) + 1) T + 40 ns apart. The extra tick covers the register of WHEEL_LAG. The bound holds only while the wheel time does not wait for grant credits, which the SAR makes sure of.
- No circuit stops. At the end, the time since the last grant of each circuit must be within the same bound, and each circuit must have its first grant within 10 us of its active event.
- The SAR side checks grant parity, grant and FRM credits, inbound credits, the framing of FRMs, and that grants and FRMs name only activated circuits.
- For reach, the bench reads `u_core.u_wheel` by name and counts the pointer moves into a candidate slot of the next revolution, with and without pointer bit 18 set. It notes when the wheel time passes 2^18 and 2^19 and how far it runs afterwards. The run fails if there is no such move with bit 18 set, if either boundary is not passed, if fewer than 4 revolutions follow 2^19, or if any circuit is not granted on both sides of both boundaries. These counts decide no check of behaviour.

Errors print as `ERROR <time> ns ...`, at most six lines of each kind (lag, interrupt, early, late, stopped, port, reach), with the count per kind at the end.
The last line is `WHEEL WRAP PASS` or `WHEEL WRAP FAIL`.
A watchdog fails the run 3 ms of simulated time after its planned end.

## Running

```
WHEEL_WRAP_RTL=build/eco3/src/rtl tests/wheel_wrap/run.sh
WHEEL_WRAP_RTL=build/g110/src/rtl WHEEL_WRAP_CLK_NS=9.090 WHEEL_WRAP_UNIT_RATE=880000000 tests/wheel_wrap/run.sh
WHEEL_WRAP_RTL=rtl WHEEL_WRAP_LAG_IRQ=0 tests/wheel_wrap/run.sh
```

| variable | default | use |
| --- | --- | --- |
| `WHEEL_WRAP_RTL` | `rtl` | RTL folder to build |
| `WHEEL_WRAP_BUILD` | `build/wheel_wrap` | build and log folder, one per parallel run |
| `WHEEL_WRAP_BREAK` | | patch applied to a copy of the RTL |
| `WHEEL_WRAP_TIMEOUT` | 600 | time limit of the simulation in seconds |
| `WHEEL_WRAP_CLK_NS` | 9.708 | `clk` period (`+clk_ns`) |
| `WHEEL_WRAP_UNIT_RATE` | 824000000 | spacing units per second of the grade (`+unit_rate`) |
| `WHEEL_WRAP_LAG_IRQ` | 1 | 0 leaves out LAG_LIMIT, IRQ_STATUS[4] and the interrupt control (`+lag_irq`) |
| `WHEEL_WRAP_PLUSARGS` | | further plusargs, such as `+run_ticks=N` to end the run early or `+watchdog_ms=N` |

The script checks for its tools, the kit's SRAM models and the RTL, builds with Verilator at `-j 4` and runs the model on one thread.
A failed build, a time-out, a nonzero exit, a missing or repeated verdict line or a Verilator error fails it with `WHEEL WRAP FAIL`.
The log is `run.log` in the build folder.

LAG_LIMIT and IRQ_STATUS[4] came with release 1.1, so the frozen RTL in `rtl/` (release 1.0) runs with `WHEEL_WRAP_LAG_IRQ=0`.
There it reads LAG_LIMIT as 0 and fails the interrupt checks otherwise.
The reach counts name signals inside the wheel scheduler, so the bench runs on RTL only.

## Results

The figures below are those of run 20, through `make wheel-wrap` (the grade's through `make g110-wheel-wrap`), with Verilator 5.046, the build at four jobs and the run on one thread, two or three runs side by side.
Build and run times vary by a few seconds with the load of the machine.

| RTL | settings | result | build | run | M | moves with bit 18 set (of all) |
| --- | --- | --- | --- | --- | --- | --- |
| ECO 3 (`build/eco3/src/rtl`) | defaults | pass | 22.4 s | 24.1 s | 4 | 108 (216) |
| 110 MHz grade (`build/g110/src/rtl`) | 9.090 ns, 880,000,000 units/s | pass | 24.0 s | 26.8 s | 3 | 106 (215) |
| release 1.0 (`rtl/`) | `WHEEL_WRAP_LAG_IRQ=0` | pass | 23.1 s | 16.0 s | 3 | 112 (235) |
| ECO 3 with the bad patch | defaults | fail | 23.7 s | 23.4 s | 1,023 | 6 (112) |
| release 1.0 with the bad patch | `WHEEL_WRAP_LAG_IRQ=0` | fail | 22.6 s | 16.9 s | 1,023 | 5 (126) |

In every passing run the largest late excess over ceil(S / 32) was 3.3 ticks, against an allowance of M + 2.0 ticks, and each circuit was granted on both sides of both boundaries.
On ECO 3 the wheel time passed 2^18 at 10.190 ms and 2^19 at 20.369 ms, and on the grade at 9.541 ms and 19.073 ms.
The whole script takes 40 to 55 s for a good run and for the bad case alike.
The runs repeat exactly with one Verilator version, but another version orders events of the same time step differently and gives other counts.
On release 1.0 with the interrupt checks on, Verilator 5.032 gave 67 moves with bit 18 set where 5.046 gave 124, and the same errors.

## Bad cases

| input | result |
| --- | --- |
| ECO 3 with `tests/cases/wheel_wrap_bad/revolution_next_narrow.patch` | fails with 18 lag, 12 interrupt, 4 stopped and 1 reach errors |
| release 1.0 with the same patch and `WHEEL_WRAP_LAG_IRQ=0` | fails with 10 lag, 5 stopped and 1 reach errors |
| release 1.0 with the interrupt checks on | fails, since LAG_LIMIT and IRQ_ENABLE read 0 and the interrupt control sees no interrupt |
| ECO 3 with `WHEEL_WRAP_UNIT_RATE=880000000` | fails with early grants, since the bench then expects spacings 6.8% longer than the chip uses |
| the grade with the 103 MHz defaults | fails with late intervals, since the bench then expects spacings 6.8% shorter than the chip uses |
| ECO 3 with `+run_ticks=200000` | fails on all five reach checks |

The patch drops pointer bit 18 from the revolution that a move into the next revolution takes.
The first move of that kind after 2^18 (at 10.269 ms, the pointer going from 0x407FF to 0x00800 instead of 0x40800) puts the pointer 2^18 ticks behind the wheel time.
WHEEL_LAG saturates, WHEEL_LAG_MAX latches 1,023, IRQ_STATUS[4] is set and `irq` rises, and the wheel time holds.
In the next frame find-next finds no candidate and the pointer jumps back to the wheel time, so each event holds the wheel time for one frame.
The run has six such events, and they begin the log:

```
ERROR 10269502.7 ns irq rises (1) with only IRQ_ENABLE[4] set and LAG_LIMIT at 256
ERROR 10294145.0 ns WHEEL_LAG_MAX reads 1023 ticks
ERROR 10301165.0 ns IRQ_STATUS reads 0010: wheel lag above LAG_LIMIT
```

The circuit decided in the frame with the false lag sees its next arrival as more than a revolution ahead and is pushed onto the far list of that arrival.
When that list is one that the mover has already drained, the circuit stays there until the mover comes round again, a whole wheel range later and after the end of the run.
This stopped circuits 5, 6, 700 and 1023, which gives the stopped and reach errors at the end.

## Gaps

- The grant tolerances rest on the argument above about the grant FIFO. They hold on these three RTL trees with 20 ns to spare, but they would not hold under a credit stall, which this bench never makes.
- The late bound grows with M, which the bench reads from the chip. A fault that made decisions late and raised the lag with them, but not above 256, would pass.
- Between a read of WHEEL_LAG_MAX and its clear about 5 us of lag are not recorded, once every eight polls. On release 1.1 and later the `irq` pin covers those windows, but on release 1.0 they stay unwatched.
- One traffic pattern with fixed rates is run, with no random seeds and no idle or active events after the start.
- The FRM payloads are not checked, and the SAR-side port checks have not been seen to fail.
- The reach counts use names inside `u_core.u_wheel`, so a gate-level netlist cannot be run.
