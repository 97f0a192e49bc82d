Release runs at commit e485b42
==============================

A clean checkout of commit e485b42, with an empty build folder, ran ``make signoff`` (both levels from RTL to GDS, the whole sign-off of the lane and then of the top, the own checks and the floorplan checks), then ``make handoff`` and ``make release`` (``signoff run --release`` on each level).
Both levels give SIGNOFF PASS in each run, the power goals of release 1.1 included, and every own check passes.
The record check passes in each run, because the layouts are byte for byte those of the runs with ``--record`` (runs 20 and 22).
The verdict lines are in excerpts/ (``*-release-e485b42.txt``, ``checks-e485b42.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``vrf_lane``
     - ``dittany_vrf``
   * - verdict, release bars
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - power at TT on the workload (goal)
     - 22.91 mW (23.0)
     - 96.45 mW (97.0), each lane at 22.91 mW
   * - setup slack at SS
     - +85.7 ps
     - +58.0 ps
   * - hold slack at SS, FF
     - +35.3 ps, +12.5 ps
     - +35.8 ps, +8.4 ps
   * - static IR drop
     - 0.46% VDD, 0.35% VSS (limit 1%)
     - 1.66% VDD, 1.78% VSS (limit 2%)
   * - DRC, sampled windows
     - 0 markers, 36 of 78 windows
     - 0 markers, 90 of 448 windows
   * - gate-level runs
     - 22 of 22
     - 22 of 22, lanes as their routed netlist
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
     - setup +58.1 ps at SS; hold +35.4 ps at SS and +8.5 ps at FF in both modes; all 17,024 lane scan inputs timed and all 20 lane scan pins crossed each way
   * - lane and spine hold at FF
     - +48.3 ps lane to spine, +51.2 ps spine to lane
   * - ``scan_en`` in the shift mode
     - setup +7036.5 ps, hold +81.4 ps at SS, +36.4 ps at FF
   * - clock skew and insertion, ``clk``
     - 57.9 ps, 429.0 to 486.8 ps over 20,161 registers
   * - clock skew and insertion, ``axi_clk``
     - 5.1 ps, 453.3 to 458.4 ps over 227 registers
   * - tap arrival spread at SS
     - 0.6 ps (202.5, 202.8, 202.2 and 202.5 ps)
   * - hold buffers
     - 4.1% of cell area in the lane, 4.7% in the top, 4.2% flat
   * - SLVT share
     - 0.6% in the lane, 2.0% in the top, 0.9% flat
   * - idle power at TT, H-tree included, banks excluded
     - 2.5% of full load (0.891 mW against 36.242 mW)
   * - scan shift
     - all 25 chains, 227 to 852 flops
   * - four-state reset
     - no control output unknown after either reset
   * - bound checks
     - 6 clock gates, 4 lanes and 64 multiply-accumulate cells bound, none fires
   * - floorplan, both levels
     - every item passes (lane utilization 54.4% with taps, channels 9.72 um, 753 ports in the middle half of the south edge)

``make handoff`` read back all 25 hand-off files, and its budgets and tap arrival reports equal those of the build behind doc/integration.rst.

Not checked, or estimated
-------------------------

- The DRC deck ran on a sample of windows, about 46% of the lane and 20% of the top.
- Power and drop rest on the banks' typical view and the 1.2 mW each that the specification gives.
- One set of RC rules serves every corner, so the SS and FF parasitics are the same.
- Seven mutant survivors stay in sign-off's counts; the bound checks catch them on the RTL outside sign-off (runs/mutants.rst).
- The power goals hold by 0.1 mW in the lane and 0.5 mW at the top.
