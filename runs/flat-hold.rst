Flat hold at the ports, and the flat check in the shift mode
============================================================

At commit 89aab45 flat timing of both levels missed hold at FF by 5.6 ps on 28 ``lsu_ld_data`` inputs into the load beat register (``u_spine.u_load.beat_q``), at their minimum input delay of 0, while the top's own sign-off run passed hold at +3.9 ps.

Cause
-----

Port delays count from the mean clock arrival at the registers (``at_mean_arrival``).
Flat timing takes that mean over the registers of both levels, 17,024 of them in the lanes and 3,121 in the spine, while the top's own sessions see the lanes as views and take it over the spine alone.
The spine's tree is lengthened by delay cells to the lanes' latency at SS, so the two means differ by a few picoseconds that change with the corner.

A second fault made the repair miss more: the top's route stage read its constraints, and so chose its port references, before any wire was estimated.
There the spine's mean arrival read 253.7 ps at SS against 406.9 ps once the global routes were estimated, so hold at the inputs was repaired against a reference 150 ps early.

Fix
---

The top's repair sessions (after the tree and on the global routes) now read the constraints with the sign-off procedure replaced by one that takes the mean as flat timing does: each lane counts with its register count at its tap's arrival plus the tree latency that its view gives for the corner, midway between the view's minimum and maximum.
The reference is the spine register closest to that mean in both corners.
Every minimum input delay is lowered by an input hold margin of 10 ps during repair, because the two means still lay 6 to 8 ps apart at SS, and a first layout without the margin missed flat hold at SS by 2.9 ps on ``scan_in[21]``.
The route stage now chooses the references on the estimated global routes, and the final stage reports slack on the extracted wires with both references.

.. list-table::
   :header-rows: 1

   * - layout
     - flat setup at SS
     - flat hold at SS
     - flat hold at FF
     - top's own hold at FF (sign-off)
   * - commit 89aab45
     - +105.3 ps
     - +2.6 ps
     - -5.6 ps, 28 endpoints
     - +3.9 ps
   * - flat references, no input margin
     - +44.0 ps
     - -2.9 ps, 1 endpoint
     - +1.7 ps
     - +7.6 ps
   * - commit dc8ef68 (input margin 10 ps)
     - +41.5 ps
     - +24.5 ps
     - +7.2 ps
     - +7.2 ps

The means of the flat reference against the top's own, from the final stage on extracted wires: 397.5 against 402.0 ps at SS, 225.2 against 224.2 ps at FF.
Hold buffers rose from 2.9% to 3.8% of the top's cell area.
Setup at the top fell to +27.4 ps in sign-off, on ``scan_in`` ports into the lanes, whose path from the south edge now runs through a chain of repair buffers.

Between lane and spine
----------------------

Lane and spine clocks part at the H-tree's root, so the 5% derates act in full on the H-tree's long M6 and M7 wires to the taps.
The worst flat hold at FF in each direction, commit dc8ef68:

.. list-table::
   :header-rows: 1

   * - direction
     - slack
     - path
     - launch clock (early), capture clock (late)
   * - lane to spine
     - +46.7 ps
     - ``u_lane0/up_link[55]`` to ``u_spine.u_crossbar.spine_in[55]``
     - 207.9 ps, 247.4 ps
   * - spine to lane
     - +48.9 ps
     - ``u_spine.u_reset.lane_rst_n[2]`` to ``u_lane2/lane_reset_n``
     - 204.6 ps, 243.5 ps

On the layouts of 89aab45 the same figures were +47.3 ps and +56.8 ps.

Shift mode
----------

The lanes' views carry functional arcs, so the flat check now also times the ``shift`` mode: setup at SS and hold at SS and FF, 5% OCV, extracted wires.
It fails if a lane scan input is untimed, if no timed path crosses a lane scan pin, or if a port has no delay, and it times ``scan_en``'s own paths, which the mode holds high.
Three test inputs show the refusals (400 ps of hold uncertainty, chains cut at the lane scan pins, a port without its delay).

.. list-table::
   :header-rows: 1

   * - item, commit dc8ef68
     - SS
     - FF
   * - chains into the lanes, 20 of 20 pins crossed
     - setup +7453.5 ps, hold +111.2 ps
     - hold +45.6 ps
   * - chains out of the lanes, 20 of 20 pins crossed
     - setup +7469.2 ps, hold +172.7 ps
     - hold +72.8 ps
   * - lane scan inputs timed
     - 17,024 of 17,024
     - 17,024 of 17,024
   * - ``scan_en`` to 20,462 enable pins
     - setup +7045.2 ps, hold +76.8 ps
     - hold +32.4 ps
   * - worst of the mode
     - setup +7453.5 ps, hold +24.5 ps
     - hold +7.2 ps

On the layouts of 89aab45 the shift mode passed at SS and missed hold at FF by the same 5.6 ps, because the scan flops keep their D-pin hold checks with ``scan_en`` high.
