Sign-off runs of release 1.5
============================

The four levels were built for 1.0 GHz in one build folder, the 32-register block with ``make final-lane final-top`` and the derivative with ``VARIANT=r64``, and each of the eight configurations ran the whole sign-off once with ``--record``, the lanes ahead of their tops, followed by ``make checks checks-1ghz check-floorplan-lane check-floorplan-top`` for each block and ``make handoff`` for each block.
The layouts are those of commit 7f640f7.
The 32-register block's runs ran before the bench commit ef1bf01, which changes only cases that the bench builds with ``VRF_R64``, and its figures are those of release 1.4.
The verdict lines and figures are in excerpts/ (``signoff-1_5.txt``, ``checks-1_5.txt``).

Six configurations gave SIGNOFF PASS in these runs.
The derivative's two top configurations failed one check, mutants: 25 of the 30 mutants of the "all" draw were caught against a bar of 26, while the control draw caught 20 of 20.
The item stood in signoff/pending until the carry-boundary case gained a second round over the level-2 bands of bits 19 to 30 (commit 0f47498, run record Mutant survivors), which catches survivor 26.
Both top configurations of the derivative then ran again, whole and with ``--record``, on the same layouts: SIGNOFF PASS, mutants 26 of 30 and 20 of 20, every other figure as before.
On the same bench the 32-register block's design, bench and coverage checks (lane and top) and the lane's mutant check (30 of 30, 18 of 20) pass again with ``--only``; its whole runs were not repeated.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vrf_lane``
     - ``dittany_vrf``
     - ``vrf_lane_r64``
     - ``dittany_vrf_r64``
   * - verdict, 850 MHz / 1.0 GHz
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS, after FAIL / FAIL on mutants alone
   * - power at TT on the workload (goal)
     - 10.99 / 12.84 mW (16.0 / 18.8)
     - 48.65 / 56.85 mW (70.0 / 82.3)
     - 16.06 / 18.80 mW (20.8 / 24.4)
     - 69.38 / 81.25 mW (89.2 / 104.8)
   * - setup slack at SS
     - +182.9 / +94.5 ps
     - +131.2 / +17.4 ps
     - +159.8 / +83.8 ps
     - +109.5 / +20.9 ps
   * - hold slack at SS, FF
     - +36.8, +12.3 ps
     - +38.5, +11.0 ps
     - +37.3, +12.5 ps
     - +31.1, +7.9 ps
   * - static drop, worse rail (limit)
     - 0.17% / 0.20% (1%)
     - 0.86% / 1.00% (2%)
     - 0.12% / 0.14% (1%)
     - 1.54% / 1.80% (2%)
   * - ``clk`` skew at the level's registers
     - 25.6 ps
     - 32.3 ps
     - 25.0 ps
     - 35.2 ps
   * - die area (goal)
     - 7,473.2 um2 (8,001)
     - 43,770.4 um2 (47,984)
     - 7,854.0 um2 (8,348)
     - 46,828.4 um2 (49,371)
   * - cells placed, cell area
     - 19,738, 3,394.0 um2
     - 20,262, 2,748.1 um2
     - 20,052, 3,425.1 um2
     - 21,076, 2,881.5 um2
   * - DRC and router markers
     - 0
     - 0
     - 0
     - 0
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 27 of 30, 17 of 20
     - 30 of 30, 16 of 20
     - 26 of 30, 20 of 20 (25 before the second round)

The own checks pass for both blocks at both grades.

.. list-table::
   :header-rows: 1

   * - check
     - ``dittany_vrf``, 850 MHz / 1.0 GHz
     - ``dittany_vrf_r64``, 850 MHz / 1.0 GHz
   * - flat setup at SS
     - +119.8 / +27.4 ps
     - +99.7 / +11.3 ps
   * - flat hold at SS, FF
     - +36.9, +11.0 ps
     - +31.2, +4.4 ps
   * - flat ``clk`` skew and insertion at SS
     - 77.7 ps, 440.7 to 518.5 ps
     - 66.7 ps, 493.2 to 560.0 ps
   * - tap spread at SS
     - 1.0 ps
     - 0.2 ps
   * - hold buffers, lane, top, flat
     - 4.3%, 6.8%, 4.7%
     - 4.4%, 6.2%, 4.7%
   * - SLVT, lane, top, flat
     - 0.0%, 3.7%, 0.8%
     - 0.0%, 5.0%, 1.1%
   * - idle power at TT
     - 2.6% / 2.6%
     - 2.3% / 2.3%
   * - spares, lane and top
     - 1.86%, 1.71%
     - 1.68%, 1.79%
   * - scan shift, reset from unknown, bound checks
     - pass
     - pass
   * - floorplan checks (utilization, channels, outline, pin tables)
     - 54.5%, 9.72 um, as configured, 351 and 753 pins
     - 54.5%, 9.72 um, as configured, 359 and 753 pins

Both hand-offs read back 28 of 28 files (``build/handoff/manifest.txt``, ``build/handoff_r64/manifest.txt``).
The derivative's insertion, 560.0 ps at most, is 1.5 ps over the plan's estimate of 558.5 ps and 35 ps under the limit.
Its worst setup at 1.0 GHz is on the store port's gate enable behind ``lsu_st_ready``, as in the 32-register block, and its worst hold at FF on the load port's data inputs, which took 5 ps more margin in the flow (run record Layout of the 64-register derivative).

The release runs of all eight configurations (``signoff run --release``, commit c574ecb) then gave SIGNOFF PASS at the release bars on the same layouts, the record check included, with the mutant draws of the final bench: 30 and 18 (32-register lane), 27 and 17 (top), 30 and 16 (derivative's lane), 26 and 20 (derivative's top), of 30 and 20.
A clean checkout of c574ecb with an empty build folder rebuilt the four levels in 375 s on 6 threads, and ``make digests`` there equals the digests of these layouts (``digests-1_5.txt``).
Not run: ``make signoff``, ``make handoff`` and ``make release`` in one sequence in that clean checkout.
