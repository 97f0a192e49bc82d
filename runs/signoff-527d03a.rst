Release runs at commit 527d03a
==============================

A clean checkout of commit 527d03a, with an empty build folder, ran ``make signoff`` (both levels from RTL to GDS, the whole sign-off of the lane and then of the top, the own checks and the floorplan checks), then ``make handoff`` and ``make release`` (``signoff run --release`` on each level).
Both levels give SIGNOFF PASS in each run, and every own check passes.
The layouts are byte for byte those of the runs with ``--record`` (runs 15 and 16), so the recorded figures hold.
The verdict lines are in excerpts/ (``*-release-527d03a.txt``, ``checks-527d03a.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``vrf_lane``
     - ``dittany_vrf``
   * - verdict, release bars
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - setup slack at SS
     - +87.9 ps
     - +27.4 ps
   * - hold slack at SS, FF
     - +32.0 ps, +8.2 ps
     - +27.9 ps, +7.2 ps
   * - power at TT on the workload
     - 25.6 mW
     - 107.6 mW, each lane at 25.58 mW
   * - static IR drop
     - 0.46% VDD, 0.35% VSS (limit 1%)
     - 1.73% VDD, 1.83% VSS (limit 2%)
   * - DRC, sampled windows
     - 0 markers, 36 of 91 windows
     - 0 markers, 101 of 504 windows
   * - gate-level runs
     - 22 of 22
     - 22 of 22, lanes as their routed netlist
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7%, 90%
     - 90%, 85%
   * - die area (goal)
     - 8,000.5 um2 (8,001)
     - 47,983.5 um2 (47,984)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift, extracted
     - setup +41.5 ps at SS; hold +24.5 ps at SS and +7.2 ps at FF in both modes; all 17,024 lane scan inputs timed and all 20 lane scan pins crossed each way
   * - lane and spine hold at FF
     - +46.7 ps lane to spine, +48.9 ps spine to lane
   * - ``scan_en`` in the shift mode
     - setup +7045.2 ps, hold +76.8 ps at SS, +32.4 ps at FF
   * - clock skew and insertion, ``clk``
     - 30.4 ps, 426.1 to 456.5 ps over 20,161 registers
   * - clock skew and insertion, ``axi_clk``
     - 10.4 ps, 428.3 to 438.7 ps over 227 registers
   * - tap arrival spread at SS
     - 0.4 ps (202.9, 202.5, 202.7 and 202.6 ps)
   * - hold buffers
     - 1.8% of cell area in the lane, 3.8% in the top, 2.1% flat
   * - SLVT share
     - 0.0% in the lane, 3.3% in the top, 0.6% flat
   * - idle power at TT, H-tree included, banks excluded
     - 1.9% of full load (0.916 mW against 48.473 mW)
   * - scan shift
     - all 25 chains, 227 to 852 flops
   * - four-state reset
     - no control output unknown after either reset
   * - bound checks
     - 6 clock gates, 4 lanes and 64 multiply-accumulate cells bound, none fires
   * - floorplan, both levels
     - every item passes (lane utilization 54.5%, channels 9.72 um, 753 ports in the middle half of the south edge)

``make handoff`` read back all 25 hand-off files (doc/integration.rst).

Not checked, or estimated
-------------------------

- The DRC deck ran on a sample of windows, about 40% of the lane and 20% of the top.
- Power and drop rest on the banks' typical view and the 1.2 mW each that the specification gives.
- One set of RC rules serves every corner, so the SS and FF parasitics are the same.
- Seven mutant survivors stay in sign-off's counts; the bound checks catch them on the RTL outside sign-off (runs/mutants.rst).
