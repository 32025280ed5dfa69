Runs
====

Each run that decided something has a record beside this table.
Timing is at the slow corner in func mode (setup) and at the fast corner (hold), from the flow's own reports unless the record says that it comes from ``signoff``.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells, utilization
     - commit
   * - 01 trial placement
     - detailed placement
     - -1.627
     - -77.96
     - -0.52
     - n/a
     - n/a
     - 23,826 synthesized, 46%
     - e8e1f24
   * - 02 wheel pipelined
     - detailed placement
     - -0.057
     - -0.057
     - -0.56
     - n/a
     - n/a
     - 21,260 synthesized, 46%
     - dee9788
   * - 03 first route
     - ECO (stopped, RSZ-0074)
     - -1.46 routed
     - n/a
     - -0.05
     - 0
     - 0
     - 28,034 placed, 48%
     - dee9788
   * - 04 repair at global route
     - GDS with seal ring and fill, sign-off
     - +0.160 (signoff, all modes)
     - 0
     - -0.326 (signoff, shift slow); +0.052 func fast
     - 0
     - 0 (router)
     - 28,656 placed, 47.9%
     - 4f8a48d and the SDC of this landing
   * - 05 rows clear of the macros
     - GDS, sign-off in groups
     - -0.360 (signoff); the flow timed ideal clocks
     - -0.956
     - -0.416 (signoff, shift slow)
     - 0
     - 40 (signoff drc: NW.b1, TV1.a, TV1.b); lvs pass
     - 28,721 placed, 47.9%
     - a76b3c2
   * - 06 propagated clocks
     - GDS, sign-off timing and decks
     - -0.098 (signoff, 2 endpoints)
     - -0.122
     - +0.036 (signoff, all modes)
     - 0
     - 1 (signoff drc: NW.b1); lvs pass
     - 28,503 placed, 47.8%
     - 2fbe19c
   * - 07 sign-off met
     - GDS, whole sign-off with --record
     - +0.034 (signoff, all modes)
     - 0
     - +0.034 (signoff, shift slow); +0.049 fast
     - 0
     - 0 (signoff drc); lvs pass
     - 28,460 placed, 47.8%
     - d5f97a4
   * - 08 arrangement A at the 1,935.36 um core
     - global route
     - -0.02 (global route)
     - n/a
     - -0.01
     - 0 (wire length 2,737,382 um)
     - n/a
     - 52.5% at global route
     - 5e77ae9
   * - 08 arrangement B at the 1,935.36 um core
     - global route
     - met (global route)
     - 0
     - +0.04
     - 0 (wire length 2,699,877 um)
     - n/a
     - 52.3% at global route
     - 5e77ae9
   * - 08 arrangement C at the 1,935.36 um core
     - global route
     - met (global route)
     - 0
     - +0.05
     - 0 (wire length 2,763,064 um)
     - n/a
     - 52.4% at global route
     - 5e77ae9 and d379a0c
   * - 09 first layout of arrangement B
     - GDS, sign-off in two groups
     - -0.065 (signoff, func slow)
     - -0.065
     - +0.052 (signoff, all modes)
     - 0
     - 0 (signoff drc, 1,656 s); lvs pass; grid: 99 fill cells without VSS
     - 28,946 placed, 52.5%
     - bde5d5f
   * - 10 sign-off at the 52% core
     - GDS, whole sign-off with --record
     - +0.049 (signoff, func and mbist slow)
     - 0
     - +0.047 (signoff, shift fast)
     - 0
     - 2 fill-density windows (signoff drc: M2Fil.h, M3Fil.h); 0 on the refilled GDS (27d27a6); lvs pass
     - 28,830 placed, 52.6%
     - e8256f7 (layout), 089d950 (sign-off)
   * - 11 release 1.0 from a clean clone
     - GDS, make signoff and make views
     - +0.049 (signoff, func and mbist slow)
     - 0
     - +0.047 (signoff, shift fast)
     - 0
     - 0 (signoff drc); lvs pass
     - 28,830 placed, 52.6%
     - 27d27a6
   * - 13 ECO 1, wheel lag interrupt on release 1.0's routed database
     - GDS, whole sign-off of ECO 1 and of release 1.0 with --record
     - +0.049 (signoff, func and mbist slow), unchanged from release 1.0
     - 0
     - +0.047 (signoff, shift fast), unchanged
     - 0 in the incremental route's own table (demand of the rerouted nets only; read in run 15 with ``-verbose``)
     - 0 (router, signoff drc); lvs pass
     - 28,953 placed (123 added, 0 moved), 52.6%
     - cd4df4a
   * - 14 release 1.1 from a clean clone
     - GDS of release 1.0 and ECO 1, make signoff and make views
     - +0.049 (signoff, func and mbist slow), both releases
     - 0
     - +0.047 (signoff, shift fast), both releases
     - 0 (release 1.0); ECO 1: 0 in the incremental route's own table (run 15)
     - 0 (signoff drc); lvs pass, both releases
     - 28,953 placed (release 1.0: 28,830), 52.6%
     - 2987128
   * - 15 ECO 2, grant outputs held, metal only on release 1.1's routed database
     - GDS, whole sign-off of ECO 2 with --record
     - +0.049 (signoff, func and mbist slow), unchanged from release 1.1
     - 0
     - +0.047 (signoff, shift fast), unchanged
     - 0 in the incremental route's own table (2 nets)
     - 0 (router, signoff drc); lvs pass
     - 28,953 placed (0 added, 0 moved), 52.6%
     - eafa9ed
   * - 16 release 1.2 from a clean clone
     - GDS of release 1.0, ECO 1 and ECO 2, make signoff and make views
     - +0.049 (signoff, func and mbist slow), all three releases
     - 0
     - +0.047 (signoff, shift fast), all three releases
     - 0 (release 1.0); ECOs: 0 in the incremental route's own table
     - 0 (signoff drc); lvs pass, all three releases
     - 28,953 placed (release 1.0: 28,830), 52.6%
     - 2a96dc8
   * - 17 110 MHz grade from release 1.2's RTL, trials at placement and global route
     - GDS, two whole sign-off runs of the grade (development build): FAIL before its rows were pending, then OPEN with record 14 of 14
     - +0.139 (signoff, func slow); +0.212 mbist
     - 0
     - +0.051 (signoff, fast, every mode)
     - 0 (global route of the grade; the trials' overflow was 0 as well)
     - 0 (router, signoff drc); lvs pass; electrical: one pin at 307.8 fF against 300
     - 29,033 placed, 52.7%
     - 53e69c4
   * - 18 release 1.3 from a clean clone: release 1.2 and the 110 MHz grade
     - GDS of release 1.0, ECO 1, ECO 2 and the grade, make signoff, make views and make g110-views (247 min)
     - +0.049 (signoff, func and mbist slow), all three releases; grade +0.139 at 9.090 ns
     - 0
     - +0.047 (signoff, shift fast), all three releases; grade +0.051 (fast, every mode)
     - 0 (release 1.0 and the grade, global route); ECOs: 0 in the incremental route's own table
     - 0 (signoff drc); lvs pass, all four
     - 28,953 placed (release 1.0: 28,830), 52.6%; grade 29,033, 52.7%
     - 9faf615
   * - 19 ECO 3, the parameter table through rst_n; the grade laid out again
     - ECO 3's GDS and fanout round, both grades' whole sign-off runs in the development build
     - +0.049 (signoff, func and mbist slow), ECO 3; grade +0.016 at 9.090 ns
     - 0
     - +0.047 (signoff, shift fast), ECO 3; grade +0.048 (shift slow)
     - 0 (grade, global route); ECO 3: 0 in the incremental route's own table
     - 0 (signoff drc); lvs pass, both
     - 28,980 placed, 52.6%; grade 28,967, 52.7%
     - c1b63e5
   * - 20 wheel time over its whole range
     - RTL simulation only: ``tests/wheel_wrap`` on ECO 3's, the grade's and release 1.0's RTL and on its bad case
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 87e6824
