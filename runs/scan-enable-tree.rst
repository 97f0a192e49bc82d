Planned scan_en tree
====================

On the layouts of 89aab45, ``scan_en`` reached its sinks through whatever buffers timing-driven placement and electrical repair had put in: 7 levels of buffers and inverter pairs in a lane and 15 at the top, where the lane pins sat 10 to 12 levels below the port.

Fix
---

After global placement and scan stitching, ``flow/scan_enable.tcl`` takes out the buffers that placement put on the net (229 in a lane, 329 at the top), checking that no sink takes ``scan_en`` inverted, and builds the tree again from the port buffer.
The sinks are halved by position across their longer side until no group holds more than 24, and each group gets a BUFx4 at its centre.
Those buffers are grouped the same way, at most 16 to a BUFx8 in a lane and 20 at the top, until the port buffer, sized to BUFx12f, can drive the rest.
Each lane pin gets a BUFx4 beside it, which the top groups like a leaf buffer.
The tree's nets are kept out of repair, which may still size its buffers, and the final stage of each level reports the depth to every sink (``scan_enable_tree.rpt``).

.. list-table::
   :header-rows: 1

   * - level
     - sinks
     - buffers before
     - levels before
     - buffers of the tree
     - levels after
   * - ``vrf_lane``
     - 4,257
     - 229
     - 1 to 7
     - 256 leaves and 16 branches, sized down by repair to 245 BUFx2 and 27 BUFx3, port BUFx12f
     - 3 to every sink
   * - ``dittany_vrf``
     - 3,434 cells and 4 lane pins
     - 329
     - 1 to 15 (lane pins at 10 to 12)
     - 260 BUFx4, 16 BUFx8, port BUFx12f
     - 3 to every sink and lane pin

A lane's scan flop is now 6 buffers below the port.
Sign-off holds ``scan_en`` constant in both modes, so its own paths are timed in the flat check's shift sessions: setup +7045.2 ps and hold +76.8 ps at SS, hold +32.4 ps at FF, over 20,462 enable pins (runs/flat-hold.rst).
The scan shift check passes on all 25 chains.
