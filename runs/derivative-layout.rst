Layout of the 64-register derivative
====================================

The derivative's lane and top were built with the flow of release 1.4 and the settings of section The 64-register derivative of the plan, at 1.0 GHz, on 8 threads.
Synthesis gave the lane 15,510 cells and 4,471 registers (3,773.1 um2 with the banks, against 15,464, 4,463 and 3,584.6 um2 for the 32-register lane), so the banks take the whole growth of the area but 5 um2.
Placed at SS with ideal clocks, the lane had +94.2 ps (the 32-register lane +81.1 ps) and the top +68.0 ps (+64.6 ps).
Two trial layouts of the lane and two of the top each failed one item, and each change below was made for the failure that its row gives.

Bank pins of the lane
---------------------

The first lane routed with 8 M4 faults beside the banks' pins at x = 8.80 to 8.87 um, all reported by the router as "pins or wires hemmed in by obstructions or supply wires".
The 128 x 64 bank's M4 supply pins run every 0.384 um across its whole width and end 24 nm short of its signal pins' column, where the 64 x 64 bank's end 96 nm short, one every 1.536 um.
An M5 strap at the 32-register lane's offset stood at 8.64 um, 0.26 um from the banks' pin edge, so the strap offset was moved to 1.08 um, 1.9 um from that edge.
The second lane then had 14 such faults at other pins: wherever the router reached a bank pin by a via from M5, the via's M4 came within the supply pin's spacing.
M5 is now kept 0.3 um off the banks' pin edge, so that every bank pin is reached along M4, and the third lane routed with no fault.

.. list-table::
   :header-rows: 1

   * - lane
     - router faults
     - setup at finish, SS
     - hold at finish
     - hold buffers
   * - straps at 2.7 um
     - 8 (M4)
     - +76.7 ps
     - +12.6 ps
     - 4.4%
   * - straps at 1.08 um
     - 14 (M4)
     - +85.9 ps
     - +12.3 ps
     - 4.0%
   * - and M5 kept off the pin edge
     - 0
     - +81.9 ps
     - +13.3 ps
     - 4.4%

The lane's sign-off run on the third layout (``vrf_lane_r64_1ghz``, before the bench was built for 64 registers) passed routing, drc, lvs, slack, electrical and every timing check, with setup +83.8 ps and hold +12.5 ps, and failed only the checks that run the bench.

scan_en tree of the top
-----------------------

The first top routed with no fault and passed slack at 1.0 GHz in a partial sign-off run, but failed electrical: 8 pins over the slew limit of 0.32 ns, the worst ``scan_enable_2_16_buffer/A`` at 0.423 ns at SS.
The port buffer's net carried the 16 branch buffers and the four lane buffers over the 332.6 um high die, where the 32-register top's carries the same over 278.6 um.
With branches of 8, as in the lane, the tree has a third level, and the port buffer drives 8 branch buffers and the four lane buffers.

.. list-table::
   :header-rows: 1

   * - top
     - scan_en buffers by level
     - worst slew at a tree buffer
     - setup at final, flow's view
     - hold at final, flow's view
   * - branches of 20
     - 256, 16
     - 0.423 ns (fails 0.32 ns)
     - +13.3 ps
     - +11.2 ps
   * - branches of 8
     - 256, 36, 8
     - see the sign-off runs
     - +22.0 ps
     - +1.6 ps
