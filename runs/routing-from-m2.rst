Signal routing from M2 and the V0.M1.AUX.3 marker
=================================================

The top's sign-off DRC found one V0.M1.AUX.3 marker at commit 6721cd3 (97.60, 60.88 um, inside an OAI21x1) and one at commit 89aab45 (89.83, 211.81 um), each in the spine where a routed M1 wire met a cell's M1 pin beside the cell's V0 cut and changed the pin's width there.

Cause
-----

Both levels gave the detailed router M1 as its lowest layer.
On the layouts of 89aab45 the lane's routes held 96,216 M1 segments and the top's 67,977, so M1 wires met cell pins all over both dies.
The deck checks a sample of windows (101 of the top's 504, 36 of the lane's 91), which is why a single marker showed and moved between builds.

Fix
---

Signals are routed from M2 in both levels (``route_bottom_layer``), and the router reaches the M1 pins through V1.
A new stage between detailed routing and the final stage (``flow/eco.tcl``) walks every signal net's wires, routes again each net that still has a wire below M2, and fails if one is left.
On both levels it found none, so the stage changed nothing.

Result
------

.. list-table::
   :header-rows: 1

   * - layout
     - M1 signal segments, lane / top
     - router markers
     - sign-off DRC, lane / top
   * - commit 89aab45
     - 96,216 / 67,977
     - 0 / 0
     - 0 / 1 (V0.M1.AUX.3)
   * - commit 82defd4
     - 0 / 0
     - 0 / 0
     - 0 / 0

Lane setup at SS went from +105.4 to +87.9 ps in its whole run.
The router's last overflow report in the lane's route stage reads 11 tracks on 11 gcell edges, none short of tracks (10 on M1 to M5 before), and detailed routing ended with no marker at either level.
The pending row ``dittany_vrf:drc:rule/V0.M1.AUX.3`` is removed.
Only the sampled windows were checked, about 40% of the lane and 20% of the top.
