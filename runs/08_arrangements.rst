Three macro arrangements at the 1,935.36 um core
================================================

The core shrinks from 2,026.08 um to 1,935.36 um, the 52% square of run 07's placed cells (doc/plan.rst, Floorplan).
The earlier rows need 2,026 um, so we laid out three arrangements from the floorplan to global route with the frozen RTL and the run 07 scripts, each in a build folder of its own (commit 5e77ae9, arrangement chosen by ``MACRO_PLAN``).
C ran again after commit d379a0c, which removes row pieces shorter than the strap pitch.
Its first attempt stopped in the power grid stage::

    [WARNING PSM-0038] Unconnected shape on net VSS at (1303.200um, 1519.340um) - (1357.920um, 1519.780um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

That was a 55 um row piece between the two centre row macros whose rails reached no TopMetal1 strap.

- A keeps the earlier three rows: ``u_param_ram`` and ``u_rate_ram`` north, ``u_spacing_ram`` alone in the centre, and ``u_arrival_ram``, ``u_slot_ram`` and ``u_link_ram`` south, with the side macros 4.8 um from the core edge and two 69 um channels.
- B moves ``u_link_ram`` into the centre row at the east edge beside ``u_spacing_ram``, both facing the scheduler channel, and leaves the southeast corner free.
- C moves ``u_rate_ram`` into the centre row beside ``u_spacing_ram``, facing ``u_param_ram`` across the rate channel, and keeps the three south macros of A.

Pictures of the placed layouts: ``runs/08_arrangement_A.png``, ``runs/08_arrangement_B.png``, ``runs/08_arrangement_C.png``.
Timing is at the slow corner in func mode with the scan chains stitched, clock gates, 5% OCV and 0.3 ns setup uncertainty, as the flow's SDC gives it.
"Before repair" is the first line of the placement stage's setup repair, after electrical repair.

.. list-table::
   :header-rows: 1

   * - arrangement
     - placed WNS before repair (ns)
     - failing endpoints
     - placed WNS (ns)
     - global route WNS, hold (ns)
     - overflow
     - wire length (um)
     - area, utilization
   * - A
     - -4.245
     - 109
     - +0.033
     - -0.02, -0.01
     - 0
     - 2,737,382
     - 1,965,575 um², 52.5%
   * - B
     - -3.110
     - 172
     - +0.035
     - met, +0.04
     - 0
     - 2,699,877
     - 1,960,259 um², 52.3%
   * - C
     - -4.538
     - 121
     - +0.050 (repair left -0.054 on one endpoint before detailed placement)
     - met, +0.05
     - 0
     - 2,763,064
     - 1,960,943 um², 52.4%

Every arrangement routes globally without overflow (Metal2 21 to 22% used, Metal3 20 to 21%), so the choice rests on wire length and timing.
B has the shortest wires (1.4% under A, 2.3% under C, and equal to run 07 at the larger core) and the best WNS before repair.
B and C meet setup and hold at global route, and A misses both by 0.01 to 0.02 ns.
The worst endpoint before repair is in the wheel scheduler in each: ``pointer[16]`` in B, ``op_vc[6]`` in A and the bitmap's ``selected_row[0]`` in C.
We did not keep the paths before repair, so the table rather than a path comparison decides.
The pictures show the logic of A drawn to the west half around ``u_spacing_ram``, and that of C split around ``u_rate_ram`` across the north half.

We take B.
The pads follow the macros, and in B the east side splits the grant port around the core supply pads in front of ``u_link_ram``.

Not run: detailed routing of A and C, and sign-off of any of the three.
The trial of B ran without the short-row removal (seven row pieces more than the final layout).
