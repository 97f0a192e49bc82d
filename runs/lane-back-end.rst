Lane back end, placement to sign-off
====================================

The lane of commit 5b69919 was taken from its placed database through scan stitching, clock tree, routing, fill and GDS by ``make final-lane`` (about 90 s on four cores), and then through a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area
   * - placement, ideal clocks
     - +51.9
     - 0
     - not timed
     -
     -
     - 4,397 um2, 56%
   * - clock tree
     - +78.0
     - 0
     - +10.1
     -
     -
     - 4,497 um2, 58%
   * - global route, before repair
     - +54.0
     - 0
     - +7.9
     - 0
     -
     -
   * - detailed route, extracted
     - +77.6
     - 0
     - +11.4
     -
     - 0
     - 4,525 um2, 58%
   * - sign-off
     - +90.7
     - 0
     - +11.2 (FF), +40.8 (SS)
     - 0
     - 0
     - 3,549 um2 of standard cells

Slack at the flow's stages is the router's own timer; setup is at SS and hold at FF.
Global routing began with 14,272 tracks of overflow on 3,104 gcell edges, which its extra rounds cleared to none.
Detailed routing went from 3,555 violations to none in six rounds.

The tree builder reported a latency of 235.7 to 237.8 ps and a skew of 2.2 ps over 180 buffers in six levels under the lane gate.
At sign-off the mean register arrival was 221.6 ps at SS, clock skew 7.7 ps and clock slew 25.7 ps at TT, and the latest sink a bank clock pin at 278.7 ps, under the plan's 330 ps.

The banks' clock pins are taken off before the tree is built.
Hung on the nearest leaf net, bank 3 was 19.6 um from its driver, because few registers sit beside the top of the bank column.
Each bank now gets its own copy of the nearest leaf buffer:

.. list-table::
   :header-rows: 1

   * - bank clocking at the clock tree stage
     - bank 3 latency at SS
     - hold buffers
   * - on the nearest leaf net
     - 307.7 ps
     - 909 (80.7 um2)
   * - own copy of the nearest leaf buffer
     - 285.0 ps
     - 628 (57.3 um2)

The first finish stage reported setup +157.3 ps and hold -17.2 ps with the warning that its wires had no parasitics, because extraction without ``-for_timing`` does not hand its result to the timer.
With it, the same layout reads +77.2 and +11.4 ps, in line with sign-off.

Hold buffers took 78.5 um2, 2.2% of the standard-cell area, and SLVT 46 of 24,262 cells.
The five scan chains have 851 or 852 flops.

Sign-off
--------

Of the whole run's checks, 21 passed (among them slack in both modes at every corner, clocks, electrical, routing, drc, lvs, equiv, rtl, structure and crossings).
Bench, gatesim, coverage, power and ir failed, all stopped by the spine assertion ``strip_from_read`` on the RTL of that time, which the spine RTL of commit 674c378 no longer trips.
Record failed because runs/signoff.csv had no lane row.
Mutants, in a second run on the same layout, caught 29 of 30 and 18 of 20 control mutants; the survivors are an accumulator bit stuck at 1 and the product valid flag stuck at 1 in ``vrf_mac``.
The drc check ran on 36 of 91 windows, and ``rtl`` rests on 20,000 random cycles for 192 of 13,473 compare points, the multiplier products.
