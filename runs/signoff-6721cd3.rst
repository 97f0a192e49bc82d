Whole sign-off of both levels at commit 6721cd3
===============================================

Both levels were rebuilt from commit 6721cd3 by ``make final-lane final-top`` and run through a whole ``signoff run`` each, the lane first, with ``--record``.
The own checks then ran on the same layouts (``make checks``).
The verdict lines are in excerpts/.

Lane
----

The lane gave SIGNOFF PASS: 27 checks passed and the rest had nothing to judge.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +90.7 ps
   * - hold slack, SS and FF
     - +40.8 ps, +11.2 ps
   * - clock latency (mean), skew, port skew, clock slew at TT
     - 221.6 ps, 7.7 ps, 2.6 ps, 25.7 ps
   * - power at TT on the workload, banks at 1.2 mW each
     - 25.6 mW
   * - static IR drop
     - 0.42% (limit 1%)
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7%, 90%
   * - cells synthesized, placed
     - 21,320, 24,262

Top
---

The top gave SIGNOFF FAIL: 26 checks passed, and ``gatesim``, ``ir`` and ``drc`` failed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +110.9 ps
   * - hold slack, SS and FF
     - +24.9 ps, +6.4 ps
   * - clock latency (mean), skew, port skew of the top's registers
     - 404.2 ps, 27.3 ps, 15.5 ps
   * - power at TT, each lane at the 25.61 mW of its own run
     - 107.3 mW
   * - static IR drop, VDD and VSS
     - 5.10%, 6.62% (limit 2%)
   * - DRC markers beyond those of stock blocks
     - 1
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants caught, all and control
     - 86.7%, 85%
   * - cells over both levels
     - 96,991

The IR drop fails because the lanes' power now counts: the earlier top runs counted the lanes at 0 mW, since the lane's own run had not passed, and read 0.69%.
With 107 mW drawn through M8 straps of 1.6 um every 21.6 um and M9 straps of 1.6 um every 10.8 um, the worst drop sits at the middle of the left lanes (u_lane1 at 33.48, 214.38 um for VDD, u_lane0 at 33.48, 82.62 um for VSS).

The DRC marker is one V0.M1.AUX.3 at 97.60, 60.88 um in the spine, inside the OAI21x1 cell ``_17510_``, where a routed M1 wire meets the cell's M1 pin beside a V0 and changes the pin's width there.
The deck ran on 101 of the die's 504 windows.

The gate-level simulation runs the top netlist with the lanes as RTL, and fails in every run from the three random starts and from all ones, at the first lane clock edges, on the lane assertion ``read_to_destination``.
The lane's state is random there until the distributed reset reaches it four edges after the top's reset register, and the assertion judges it in between.
A delay of the lane assertions by one to five clock edges did not help, because the simulator starts the assertions' own state from the same random values; with zeros every run passes.
The lane's own gate-level simulation, with the spine as RTL, passes since its spine assertions start a clock after their attempt (commit 6721cd3).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, extracted
     - setup +90.3 ps at SS; hold +25.0 ps at SS and +3.3 ps at FF (``lsu_ld_data[45]`` into the load beat register)
   * - clock skew and insertion, ``clk``
     - 40.8 ps, 412.5 to 453.3 ps over 20,161 registers
   * - clock skew and insertion, ``axi_clk``
     - 10.3 ps, 431.5 to 441.7 ps over 227 registers
   * - tap arrival spread at SS
     - 1.8 ps (190.2, 188.5, 190.1 and 188.5 ps)
   * - hold buffers
     - 2.2% of cell area in the lane, 3.4% in the top, 2.4% flat
   * - SLVT share
     - 0.2% in the lane, 3.7% in the top, 0.8% flat
   * - idle power at TT, H-tree included, banks excluded
     - 2.0% of full load (0.966 mW against 48.063 mW)
   * - scan shift
     - all 25 chains, 227 to 852 flops
   * - four-state reset
     - no control output unknown after either reset

The flat hold margin at FF (+3.3 ps at a load data input) is thin.
