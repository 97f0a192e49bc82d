Release runs at commit 38f0067
==============================

A clean checkout of commit 38f0067, with an empty build folder, ran ``make signoff`` (both levels from RTL to GDS, the whole sign-off of the lane and then of the top, the own checks and the floorplan checks), then ``make handoff``, ``make release`` (``signoff run --release`` on each level) and ``make digests``.
Both levels give SIGNOFF PASS in each run, the power goals of release 1.2 included, and every own check passes.
The record check passes in each run, because the layouts are those of the runs with ``--record`` (runs 31 and 32), as their digests show.
A second clean checkout of the same commit ran ``make digests`` alone and gave the same four digests.
The verdict lines are in excerpts/ (``signoff-release-38f0067.txt``, ``checks-38f0067.txt``, ``digests-38f0067.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``vrf_lane``
     - ``dittany_vrf``
   * - verdict, release bars
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - power at TT on the workload (goal)
     - 10.81 mW (16.0)
     - 48.14 mW (70.0), each lane at 10.81 mW
   * - setup slack at SS
     - +145.1 ps
     - +67.2 ps
   * - hold slack at SS, FF
     - +34.3 ps, +9.8 ps
     - +38.8 ps, +11.4 ps
   * - static IR drop
     - 0.17% VDD, 0.13% VSS (limit 1%)
     - 0.79% VDD, 0.84% VSS (limit 2%)
   * - DRC, sampled windows
     - 0 markers, 36 of 78 windows
     - 0 markers, 90 of 448 windows
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7%, 90%
     - 90%, 85%
   * - die area (limit)
     - 7,077.8 um2 (8,001)
     - 43,770.4 um2 (47,984)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift, extracted
     - setup +71.8 ps at SS; hold +34.5 ps at SS and +10.0 ps at FF in both modes
   * - clock skew and insertion, ``clk``
     - 80.3 ps, 422.4 to 502.7 ps over 20,161 registers (the 16 banks first, the flops within 30.0 ps)
   * - clock skew and insertion, ``axi_clk``
     - 7.2 ps, 488.1 to 495.3 ps over 227 registers
   * - tap arrival spread at SS
     - 1.1 ps (197.3, 196.5, 197.1 and 196.2 ps)
   * - hold buffers
     - 3.5% of cell area in the lane, 7.1% in the top, 4.1% flat
   * - SLVT share
     - 0.1% in the lane, 1.3% in the top, 0.4% flat
   * - idle power at TT, H-tree included, banks excluded
     - 2.8% of full load (0.994 mW against 35.644 mW)
   * - scan shift, four-state reset, bound checks
     - all 25 chains; no control output unknown; 6 clock gates, 4 lanes and 64 multiply-accumulate cells bound, none fires
   * - spare cells
     - 27 sets (270 cells and 27 ties) in the lane, 34 (340 and 34) at the top, every placed cell within 18.0 and 20.5 um of a set
   * - gated bank proof
     - PASS, k-induction, 10 s
   * - floorplan, both levels
     - every item passes

``make handoff`` read back all 25 hand-off files.

Not checked, or estimated
-------------------------

- The DRC deck ran on a sample of windows, about 46% of the lane and 20% of the top.
- Power and drop rest on the banks' typical view and the 1.2 mW each that the specification gives.
- One set of RC rules serves every corner.
- CI (``.ci/run`` from a clean clone with an empty home folder) passed in 430 s on commit 6d43251; the later commits change the simulation model of the plain flop for the own workload run and documents only.
