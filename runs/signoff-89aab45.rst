Whole sign-off of both levels at commit 89aab45
===============================================

Both levels were built from commit 89aab45 (denser top mesh, lane straps of 0.312 um, port nets kept), and run through a whole ``signoff run`` each with ``--record``, the lane first; the own checks then ran on the same layouts.
The verdict lines are in excerpts/.
A first top run on this commit failed ``levels``, because the lane had been rebuilt and streamed again after its own run; the lane was run again on that GDS and the top after it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vrf_lane``
     - ``dittany_vrf``
   * - verdict
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF OPEN, 27 passed, gatesim and drc open
   * - setup slack at SS
     - +105.4 ps
     - +98.1 ps
   * - hold slack at SS, FF
     - +45.1 ps, +15.2 ps
     - +29.2 ps, +3.9 ps
   * - clock latency (mean), skew, port skew
     - 217.9 ps, 12.4 ps, 5.1 ps
     - 419.4 ps, 22.2 ps, 12.8 ps (the top's own registers)
   * - clock slew at TT
     - 27.6 ps
     - 21.7 ps
   * - power at TT on the workload
     - 25.6 mW
     - 107.2 mW, each lane at 25.57 mW
   * - static IR drop
     - 0.46% (limit 1%)
     - 1.73% VDD, 1.83% VSS (limit 2%)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7%, 90%
     - 90%, 85%
   * - cells
     - 21,320 synthesized, 24,290 placed
     - 11,744 synthesized, 19,534 placed, 96,986 over both levels
   * - utilization
     - 58.0%
     - 73.2% with the lanes

The top's two open items:

- ``drc``: one V0.M1.AUX.3 marker at 89.83, 211.81 um in the spine, where a routed M1 wire meets a cell's M1 pin beside a V0 (the run of 6721cd3 had one elsewhere). The deck ran on 101 of 504 windows.
- ``gatesim``: every run fails at the first lane clock edges on a lane assertion that judges the lanes' random power-up state before the distributed reset reaches them (runs/signoff-6721cd3.rst).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, extracted
     - FAIL: setup +105.3 ps at SS; hold +2.6 ps at SS and -5.6 ps at FF on 28 endpoints, all from ``lsu_ld_data`` into the load beat register
   * - clock skew and insertion, ``clk``
     - 38.5 ps, 420.9 to 459.3 ps over 20,161 registers
   * - clock skew and insertion, ``axi_clk``
     - 6.7 ps, 431.3 to 438.0 ps over 227 registers
   * - tap arrival spread at SS
     - 2.2 ps (201.7, 199.7, 201.6 and 199.5 ps)
   * - hold buffers
     - 2.6% of cell area in the lane, 2.9% in the top, 2.7% flat
   * - SLVT share
     - 0.0% in the lane, 2.5% in the top, 0.4% flat
   * - idle power at TT, H-tree included, banks excluded
     - 1.8% of full load (0.843 mW against 48.103 mW)
   * - scan shift
     - all 25 chains, 227 to 852 flops
   * - four-state reset
     - no control output unknown after either reset

The flat hold miss lies on input ports at their minimum input delay of 0.
The flat session takes the mean clock arrival over the registers of both levels, which the lanes' later clocks raise, so the inputs' hold reference moves later than in the top's own run, which passes hold at +3.9 ps.
The input hold margin of the top's repair is the next fix.
