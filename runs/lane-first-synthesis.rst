First lane synthesis and placement
==================================

The lane RTL of commit 1143115 was synthesized at SS with RVT cells, the banks as black boxes, and placed by ``make place-lane``.
This run sets the lane's outline and confirms ``COLUMNS`` at its planned value of 4.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesized and placed
   * - cells
     - about 21,000
     - 21,324 at synthesis
   * - flops
     - about 5,000
     - 4,256
   * - standard-cell area at synthesis
     - 3,080 um2
     - 2,965 um2 (3,882 um2 with 917 um2 of banks)
   * - lane core at 54%
     - 64 x 116 um
     - 64.476 x 120.960 um, die 65.556 x 122.040 um
   * - utilization
     - 54% at the start
     - 54.5% after the scan flop swap, 58.8% after placement and repair

The count is within 2% of the estimate, so the array keeps four columns and an instruction takes 64 cycles.
The core height is four bank pitches of 30.24 um, one per bank, and its width follows from the area at 54%.

Placed at SS with ideal clocks, the worst slack is +76.2 ps with no failing endpoint.
The worst paths end at the product registers of the multipliers::

    u_array.g_row[2].g_column[2].u_mac.product[15]   +76.2
    u_array.g_row[2].g_column[2].u_mac.product[14]   +78.6
    u_array.g_row[1].g_column[2].u_mac.product[14]   +89.5

Placement used 111 LVT and 4 SLVT cells, with global placement overflow 0.099.
Every flop was swapped to its scan twin with its scan input tied, since chains are stitched after the first placement.
Hold was not timed, because the clock tree is not built yet.
The placed netlist was proved equivalent to the RTL, and the early sign-off checks passed.
