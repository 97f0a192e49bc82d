Spare cells in both levels
==========================

Both levels now carry sets of spare cells, added after global placement by ``flow/spares.tcl`` (plan, Floorplan, section Spare cells).
The runs are on 4 threads in one build folder, with the flow of commit 264041c, and every run went to the final layout.
First the lane and the top were built without spares, with the flow of dd49eb8.
Then both levels were built with spares (runs 25 and 27 of the table of runs), and the top once more with the new lane views and without spares of its own (run 26), to tell apart the two causes of the top's changes.
Run 26 ran the top's stage scripts from placement on by hand, on the scan database of run 27, with a copy of ``flow/place.tcl`` without its line for the spares.
``make equiv-lane`` and ``make equiv-top`` ran on the layouts with spares, and so did the sign-off checks named below on the lane.

Runs
----

.. list-table::
   :header-rows: 1

   * - figure
     - lane without
     - lane with
     - top without
     - top, new lane, without
     - top with
   * - standard cells, final, by the flow's reports (the lane's count takes tie cells, the top's does not)
     - 17,568
     - 17,905
     - 18,946
     - 19,195
     - 18,818
   * - spare cells and ties
     -
     - 270 and 27
     -
     -
     - 340 and 34
   * - standard-cell area, final (um2)
     - 3,108.5
     - 3,149.3
     - 2,664.2
     - 2,693.6
     - 2,656.3
   * - utilization after placement (legalizer, core with banks or lanes)
     - 56.3%
     - 56.8%
     - 71.1%
     - 71.3%
     - 71.4%
   * - design area, final
     - 4,078 um2, 59%
     - 4,119 um2, 60%
     - 31,055 um2, 72%
     - 31,084 um2, 72%
     - 31,048 um2, 72%
   * - setup WNS after placement (ps)
     - +127.0
     - +125.6
     - +88.5
     - +95.6
     - +95.6
   * - setup WNS, final (ps)
     - +73.0
     - +90.7
     - +60.4, +56.9
     - +52.8, +41.7
     - +50.0, +39.7
   * - hold WNS, final (ps)
     - +13.1
     - +13.0
     - +9.4, +9.4
     - +7.1, +7.1
     - +3.9, +9.8
   * - hold buffers, final
     - 4.1% of area
     - 4.3%
     - 4.7%
     - 6.6%
     - 4.0%
   * - router violations, final
     - 0
     - 0
     - 0
     - 0
     - 0

Slack is the flow's, at SS and FF together on extracted wires (``finish.log`` of the lane, ``final.log`` of the top, where the two figures are the two port references that the stage reports, in its order).
The lane's synthesis and floorplan are the same with and without spares, so its columns differ by the spares and by what they move in placement and repair.
The top's synthesis read the new lane views, which changed its netlist (11,688 to 11,718 cells), so its own effect of the spares is the difference between the last two columns: 2.0 to 2.8 ps of setup, and hold at the first reference from +7.1 to +3.9 ps.

Spares and what stayed as it was
--------------------------------

``spares:`` lines of the place logs:

.. code-block:: text

   spares: area 14.418 0.540 57.456 121.500 um, 3 x 9 tiles of 14.35 x 13.44 um
   spares: 27 sets, 270 spare cells and 27 ties
   spares: area 0.540 0.540 156.546 16.200 um, 8 x 1 tiles of 19.50 x 15.66 um
   spares: area 59.616 16.200 97.470 278.100 um, 2 x 13 tiles of 18.93 x 20.15 um
   spares: 34 sets, 340 spare cells and 34 ties

``make check-spares`` on the final layouts:

.. code-block:: text

   spares PASS vrf_lane: 27 sets of 10 and a tie, 270 spare cells, 1.51% of 17878 standard cells; sets within 0.81 um of the plan (limit 3.38); farthest cell input90 14.5 um from a set (limit 18.0); inputs tied, outputs open, none on a clock or scan_en net or in a chain
   spares PASS dittany_vrf: 34 sets of 10 and a tie, 340 spare cells, 1.81% of 18819 standard cells; sets within 0.81 um of the plan (limit 5.40); farthest cell load_slew7736 20.0 um from a set (limit 20.5); inputs tied, outputs open, none on a clock or scan_en net or in a chain

``make check-spares-test`` refused both layouts with their spares stripped (``spares FAIL vrf_lane: no spare cells``, the same for ``dittany_vrf``), and the lane of ``tests/cases/spares_broken.awk``:

.. code-block:: text

   spares FAIL vrf_lane: 6 problems; 27 sets of 10 and a tie, 269 spare cells, 1.50% of 17877 standard cells; sets within 19.31 um of the plan (limit 3.38); farthest cell _16249_ 19.6 um from a set (limit 18.0)
     spare_0_0 has no flop
     spare_0_0_low also reaches spare_0_0_flop
     spare_1_0_inv_a/Y is on the scan_en net scan_en
     spare_1_0_inv_a/Y drives scan_en
     spare_2_0 lies 19.31 um from its planned centre, more than 3.38 um
     _16249_ is 19.6 um from the nearest set, more than 18.0 um

Scan and the trees are as they were at both levels.
The chains hold the same flops (lane 851, 851, 851, 851 and 852, top 780, 780, 780, 781 and 227), the ``scan_en`` tree reports are the same (lane 3 levels to 4,845 sinks through 256 BUFx4, 16 BUFx8 and the BUFx12f, top 3 levels to 3,438 sinks and the four lane pins), and the tree builder saw the same sinks (4,256 on the lane's ``clk``, and the same counts on every net of the top).
The lane's placement check and the floorplan checks of both levels pass, and ``check_placement`` is clean after every stage.
``make equiv-lane`` and ``make equiv-top`` end EQUIVALENT (exit 0).

Density
-------

``scripts/spare_density.py`` gives the density of standard cells (fill and decap left out) in a window of one pitch around each planned set, and in full-height strips: in the lane the hold room (x 11.178 to 14.418 um) and the 7.2 um east of it, at the top the spine's column (x 59.616 to 97.47 um).

.. list-table::
   :header-rows: 1

   * - layout
     - densest set window
     - mean of set windows
     - strip
   * - lane without, after placement
     - 71.0%
     - 56.1%
     - hold room 0.0%, beside it 60.8%
   * - lane with, after placement
     - 71.7%
     - 56.7%
     - hold room 0.0%, beside it 61.5%
   * - lane without, final
     - 73.9%
     - 60.1%
     - hold room 0.0%, beside it 62.6%
   * - lane with, final
     - 75.0%
     - 60.9%
     - hold room 0.0%, beside it 63.6%
   * - top, new lane, without, after placement
     - 54.2%
     - 21.2%
     - spine 21.9%
   * - top with, after placement
     - 54.5%
     - 21.5%
     - spine 22.2%
   * - top, new lane, without, final
     - 61.5%
     - 23.0%
     - spine 23.8%
   * - top with, final
     - 58.0%
     - 22.7%
     - spine 23.4%

After placement the mean of the lane's set windows (56.7%) and the strip beside the banks (61.5%) stay under the lane's placement density of 62%, and every window of the top stays under its 55%.
The densest lane window was over 62% without spares too (71.0%), and the spares add 0.7 points to it.

Sign-off
--------

``signoff run signoff/vrf_lane.toml --only placement,structure,equiv,routing`` (there is no check named netlist, and structure is the one that judges the netlist's form) and ``--only constrained,clocks,electrical`` on the lane with spares, each with its own ``--out`` under the build folder:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 10 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 31 s
   PASS  routing      6 of 6 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 59 s
   PASS  constrained  19 of 19 items passed, 160 s
   PASS  clocks       10 of 10 items passed, 160 s

Sign-off names no spare in any item.
Its equivalence proves 4,257 registers' next states and 4,256 registers' clocks, the counts of the lane without spares, so the spare flops, which no output observes, are not among the registers it compares.
Structure finds no unlisted constant output or unread input, and constrained finds no register without a clock.

Left open
---------

- The lane's hold room holds no cell, not even fill, with or without spares: no cell was placed in the half-density blockage, and the fill step left its rows empty.
  Sign-off's placement check passes it. Why the placer leaves it empty was not looked into. The spares' area starts at its east edge.
- At the top the farthest cell lies 20.0 um from a set against the limit of 20.5 um, so a run whose legalizer moves a set by more than 0.5 um more can fail the check.
- The top's hold at the first port reference fell from +7.1 to +3.9 ps with the spares (+9.4 ps on the lane without spares). It is positive, but less than the flow's hold margin of 10 ps.
- No whole sign-off run of either level, no sign-off of the top, and none of the other own checks (flat timing, scan shift, idle power and the rest) ran on the layouts with spares.
- No change was made with the spares, so it is not shown that a metal-only change can use them. The reach is measured between cell centres in a straight Manhattan line, not along a route.
