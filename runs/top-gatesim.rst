Gate-level simulation of the top with the lanes as gates
========================================================

At commit 89aab45 every one of the top's 22 gate-level runs failed at the first lane clock edges.
The top's netlist holds the lanes as hardened blocks, and the simulator filled them from the lane RTL, whose assertions (``read_to_destination``, or ``step_first_or_last`` from all ones) judged the lanes' random power-up state before the distributed reset reached them.
Delaying those assertions did not help, because the simulator also starts each assertion's own state at random.

Fix
---

The vrf_lane macro now names the lane's routed netlist as its simulation model, written by the lane's final stage without fill and tap cells (``final_logic.v``), so the top's gate-level runs simulate both levels as gates.
A first attempt with the full final netlist did not build, because fill and decap cells have no logic view.
The checks of the sources alone (design, bench, coverage, mutants) still use the lane RTL with all its assertions, and CI, which has no routed lane, points the model at the lane RTL.

The lane netlist has no assertions, so nothing inside a lane is judged in the top's gate-level runs; the bench's checks at the ports and the lane's own gate-level runs (from the same three random starts and all ones) still judge the lane.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - lane model
     - gatesim
   * - whole top run, commit 89aab45
     - lane RTL
     - 0 of 22 runs pass (pending row)
   * - ``--only gatesim``, layouts of 89aab45, lane netlist with fill cells
     - lane netlist
     - does not build (DECAPx10 has no model)
   * - ``--only gatesim``, layouts of 89aab45
     - lane netlist without fill and taps
     - 22 of 22 runs pass
   * - whole top run, layouts of commit 82defd4
     - lane netlist without fill and taps
     - 22 of 22 runs pass

The pending row ``dittany_vrf:gatesim:*`` is removed.
