Release runs of release 1.3
===========================

A clean checkout of commit d6c5343, with an empty build folder, ran ``make signoff`` (both levels from RTL to GDS, the 1.2 base checked against its release digests, the 1.3 change in metal, the 1.3 RTL synthesized alone, the whole sign-off of the lane and then of the 1.3 top, the own checks and the floorplan checks), then ``make handoff``, ``make release`` (``signoff run --release`` on each level) and ``make digests``.
Both levels give SIGNOFF PASS in each run, the power goals included, and every own check passes.
The record check passes in each run, because the top's layout is that of the run with ``--record`` (run 38), as its digests show.
The verdict lines are in excerpts/ (``signoff-release-1_3.txt``, ``checks-1_3.txt``, ``digests-1_3.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``vrf_lane``
     - ``dittany_vrf_1_3``
   * - verdict, release bars
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - power at TT on the workload (goal)
     - 10.81 mW (16.0)
     - 48.15 mW (70.0), each lane at 10.81 mW
   * - setup slack at SS
     - +145.1 ps
     - +67.1 ps
   * - hold slack at SS, FF
     - +34.3 ps, +9.8 ps
     - +36.4 ps, +11.1 ps
   * - frozen against the 1.2 layout
     -
     - base layers, placement, pins, pin order and outline unchanged; 0 cells added, removed, resized or moved; 862 nets rerouted
   * - equivalence with the 1.3 RTL synthesized alone, and with the RTL
     - (lane unchanged)
     - 3,352 registers and 310 outputs proved
   * - static IR drop
     - 0.17% VDD, 0.13% VSS (limit 1%)
     - 0.79% VDD, 0.84% VSS (limit 2%)
   * - DRC, sampled windows
     - 0 markers, 36 of 78 windows
     - 0 markers, 90 of 448 windows
   * - bench, gate-level runs
     - 11 runs
     - 12 runs, ``status`` among them, on the RTL, the synthesized and the patched netlist
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7%, 90%
     - 90%, 85%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift, extracted
     - setup +71.8 ps at SS; hold +34.5 ps at SS and +6.8 ps at FF in both modes (``write_addr_q[4]`` to ``error_clear_seen``)
   * - clock skew and insertion, ``clk``
     - 80.4 ps, 422.4 to 502.8 ps over 20,163 registers
   * - clock skew and insertion, ``axi_clk``
     - 7.1 ps, 487.9 to 495.0 ps over 229 registers
   * - tap arrival spread at SS
     - 1.1 ps
   * - hold buffers
     - 3.5% of cell area in the lane, 7.1% in the top, 4.1% flat
   * - SLVT share
     - 0.1% in the lane, 1.3% in the top, 0.4% flat
   * - idle power at TT, H-tree included, banks excluded
     - 2.8% of full load (1.002 mW against 35.652 mW)
   * - scan shift on the 1.3 netlist with the 1.2 chain report, four-state reset and bound checks on the 1.3 RTL and bench
     - all 25 chains; no control output unknown; 6 clock gates, 4 lanes and 64 multiply-accumulate cells bound, none fires
   * - spare cells
     - 27 sets in the lane and 34 at the top, every placed cell within 18.0 and 20.5 um of a set; at the top 27 taken (sets 0_1, 0_2, 0_3, 1_4) and 313 free
   * - base layers
     - 352,968 components and 18 GDS layers below M1 equal to the 1.2 top's
   * - base digests
     - the lane's and the 1.2 top's DEF and GDS give the digests of release 1.2
   * - gated bank proof
     - PASS, k-induction
   * - floorplan, both levels
     - every item passes

``make handoff`` read back all 25 hand-off files.
``make checks-test`` was run on the layouts of the same sources in another build folder, and each own check refused its bad inputs; its spare case needed the correction of commit ca303d0, which reads the 1.2 top for the cases of the test patch list, after this commit.

Not checked, or estimated
-------------------------

- The DRC deck ran on a sample of windows, about 46% of the lane and 20% of the top.
- Power and drop rest on the banks' typical view, so they are estimates.
- The new flops are outside the scan chains, and scan tests neither them nor their logic.
