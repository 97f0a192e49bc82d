Release runs of release 1.4
===========================

A clean checkout of commit 446979c, with an empty build folder, ran ``make signoff`` (both levels from RTL to GDS for 1.0 GHz, the whole sign-off of the lane at both grades and then of the top at both grades, the own checks at both grades and the floorplan checks), then ``make handoff``, ``make release`` (``signoff run --release`` on each of the four configurations) and ``make digests``.
All four configurations give SIGNOFF PASS in each run, the power goals of both grades included, and every own check passes at both grades.
The record check passes in each run, because the layouts are those of the runs with ``--record`` (run 47): the lane's final DEF and the top's are byte for byte those runs' layouts.
The verdict lines are in excerpts/ (``signoff-release-1_4.txt``, ``checks-1_4.txt``, ``timing-classes-1_4.txt``, ``hold-classes-top-1_4.txt``, ``digests-1_4.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``vrf_lane``
     - ``vrf_lane_1ghz``
     - ``dittany_vrf``
     - ``dittany_vrf_1ghz``
   * - verdict, release bars
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - power at TT on the workload (goal)
     - 10.99 mW (16.0)
     - 12.84 mW (18.8)
     - 48.65 mW (70.0)
     - 56.85 mW (82.3)
   * - setup slack at SS
     - +182.9 ps
     - +94.5 ps
     - +131.2 ps
     - +17.5 ps
   * - hold slack at SS, FF
     - +36.8, +12.3 ps
     - +36.8, +12.3 ps
     - +38.5, +11.0 ps
     - +38.5, +11.0 ps
   * - static IR drop, worse rail (limit)
     - 0.17% (1%)
     - 0.20% (1%)
     - 0.86% (2%)
     - 1.00% (2%)
   * - ``clk`` skew at the level's registers
     - 25.6 ps
     - 25.6 ps
     - 32.3 ps
     - 32.3 ps
   * - DRC, sampled windows
     - 0 markers, 36 of 91 windows
     - 0 markers, 36 of 91 windows
     - 0 markers, 90 of 448 windows
     - 0 markers, 90 of 448 windows
   * - bench, coverage, mutants caught (all, control)
     - 12 runs; 100%, 100%; 96.7%, 90%
     - the same
     - 12 runs; 100%, 100%; 90%, 85%
     - the same

The top's worst setup at 1.0 GHz is on the store engine's control registers behind ``lsu_st_ready``, which the shortfall run put at -107.3 ps on the 1.3 layout.
The lane's worst at 1.0 GHz is the accumulate into ``writeback`` and the accumulators.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - 850 MHz
     - 1.0 GHz
   * - flat timing, func, extracted
     - setup +119.8 ps at SS; hold +36.9 ps at SS, +11.0 ps at FF
     - setup +27.4 ps at SS (``lsu_st_ready`` to the store port gate's enable); hold the same
   * - flat timing, shift
     - setup +7531.8 ps; hold +36.9 ps at SS, +11.0 ps at FF; ``scan_en`` hold +26.2 ps at FF
     - the same mode and constraints
   * - clock skew and insertion, ``clk``
     - 77.7 ps, 440.7 to 518.5 ps over 20,991 registers
     - the same
   * - tap spread at SS
     - 1.0 ps
     - the same
   * - idle power at TT
     - 2.6%, 0.961 of 36.789 mW
     - 2.6%, 1.122 of 43.258 mW
   * - hold buffers, share of cell area
     - lane 4.3%, top 6.8%, flat 4.7%
     - the same layout
   * - SLVT share
     - lane 0.0%, top 3.7%, flat 0.8%
     - the same layout
   * - scan shift, four-state reset, bound checks, spares, bank gate
     - pass (25 chains of 229 to 893 flops; spares 1.86% and 1.71%)
     - the same layout and RTL
   * - floorplan checks
     - lane utilization 54.5%, channels 9.72 um, pins and outline as in 1.3
     - the same layout

The checks that read cells, chains or the RTL do not depend on the period and run once (``make checks``); flat timing, skew, tap spread and idle power run again with the 1.0 GHz constraints (``make checks-1ghz``).
``make check-mac``, added after this commit for lane mutant 29 (runs/mutants.rst), passes on the same RTL, and was not part of these runs.

Hand-off
--------

``make handoff`` wrote and read back 28 of 28 files, the constraints of the functional mode at both grades among them, with the lane port budgets of each grade in ``budgets.rpt`` and ``budgets_1ghz.rpt``.
The run took 41 minutes for ``make signoff``, 2 for ``make handoff``, 34 for ``make release`` and under one for ``make digests``.

Not run
-------

The release runs draw one set of DRC windows and one set of mutants for each configuration, with the command's default seed.
No drop was run with the banks at the 1.68 mW that the schedule allows at 1.0 GHz (doc/design_review.rst, row F5).
