Top back end, placement to sign-off
===================================

The top of commit 8f415a6 was taken from placement through the H-tree, the matched spine and ``axi_clk`` trees, routing and both GDS files, and through two whole sign-off runs on the RTL of that time.
The flow from synthesis to GDS takes about two minutes on four threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - note
   * - placement, ideal clocks
     - +64.9
     - 0
     - not timed
     - chains stitched
   * - H-tree, placement estimate
     -
     -
     -
     - taps 192.2 to 192.3 ps
   * - clock tree, repaired
     - +76.3
     - 0
     - +10.0
     - 336 hold buffers
   * - global route
     - +81.4
     - 0
     - +10.3
     - no overflow; 509 more hold buffers, 2,208 repair buffers on nets over the lanes
   * - detailed route
     -
     -
     -
     - no router marker
   * - final, extracted
     - +81.2
     - 0
     - +11.9
     -
   * - sign-off, second run
     - +92.4 (SS)
     - 0
     - +4.8 (FF), +20.3 (SS)
     -

H-tree
------

The first H drove the four tap buffers from the root on one net, which the global router laid as an unbalanced Steiner tree: the taps spread by 33.2 ps (223.1, 255.5, 255.7 and 222.5 ps).
A branch buffer now stands on the centreline level with each lane pair, so every net of the H joins mirrored points on one straight line, root to branches on M7 and branches to taps on M6.
The spread fell to 0.4 ps at global route and 2.2 ps with extracted wires.

M6 and M7 accept widths of 0.032, 0.16 and 0.288 um only, and the router wrote a wider-rule H at the least width as a taper (356 um of eight nets).
The rule therefore doubles the spacing alone, and the H is not of double width.

.. list-table:: Clock at SS, extracted, late
   :header-rows: 1

   * - item
     - measured
     - budget or limit
   * - port to root
     - 60.2 ps
     - 80 ps
   * - root
     - 50.8 ps
     - 40 ps
   * - H-tree
     - 69.1 ps
     - 70 ps
   * - tap arrivals
     - 179.0 to 181.1 ps
     - 190 ps
   * - tap spread
     - 2.2 ps
     - 20 ps
   * - lane tree, from the lane's SS view
     - 251.3 ps
     - 330 ps
   * - ``clk`` insertion with the lanes
     - 405.8 to 432.4 ps
     - 595 ps
   * - ``clk`` skew with the lanes
     - 26.6 ps
     - 100 ps
   * - ``axi_clk`` insertion, skew
     - 433.7 to 443.7 ps, 10.0 ps
     -

The root stage is 10.8 ps over its share, and the sum to the taps stays within the 190 ps of the first three rows.
The spine's tree takes two delay cells behind its tap and the ``axi_clk`` tree eleven behind its port, to match the lane registers' latency.

Power grid
----------

The first via stacks from the lanes' M5 pins to the M8 straps gave every cut its own M6 and M7 pad, and detailed routing ended with 186,248 markers on the supply nets; a single via array per stack left none.
Sign-off run 1 then found 167 markers of M6.W.2 (M6 wider than 0.64 um), from the M6 pad of 0.202 x 1.536 um under each M8 strap; seven cut rows at most made the pad 0.202 x 0.522 um, and run 2 had no M6.W.2 marker.
The grid is fed from 15 VDD and 24 VSS bumps of 16 um on a 50 um array, as the sign-off configuration lists them.

Other fixes between the runs
----------------------------

The first merged stream placed the mirrored lanes 65.556 um off, because the stream writer looked for the lane LEF beside the DEF and made an empty stand-in; the lane LEF is now given by its full path.
A slew repair had put a buffer into the hand-built trunk, so the tree's nets and cells are now kept as built.
The structure and crossings checks needed the constant AXI responses, the ignored instruction and write-data bits, and the relation of the two clocks, which the sign-off configuration now lists with the interface's sections.

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup WNS, every mode and corner
     - +101.8 ps
     - +92.4 ps
   * - hold WNS
     - +4.2 ps
     - +4.8 ps
   * - drc rules beyond stock
     - 2 (207 markers)
     - 1 (40 markers, inside lane 0)
   * - power at TT
     - 5.08 mW
     - 5.09 mW
   * - IR drop VDD and VSS
     - 0.66%
     - 0.69% and 0.59%
   * - cycles per tile
     - not run
     - 64

Run 2 still failed drc on rule M4.W.3 inside lane 0, which the lane's grid caused (runs/lane-bank-vias.rst), gatesim and mutants on faults of the RTL of that time, levels because the lane's own run had failed, and record.
Its power and IR figures count only what the lane view gives for the lanes, so they are estimates, and the DRC deck ran on 101 of 504 windows.
