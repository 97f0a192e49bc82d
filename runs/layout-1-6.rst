Layout of release 1.6
=====================

The 1.6 layouts were built from the 1.5 flow with four changes, each judged on the routed top with the hold-buffer table (``make hold-buffer-classes``) and with the flow's own view of slack on the extracted wires, and the promising ones with ``signoff run --only slack,clocks`` at 1.0 GHz.
All runs used 8 threads.

Changes that stayed
-------------------

Chains by clock-gate unit.
The lane alone, with the 1.5 settings otherwise, went from 1,085 to 118 hold buffers on scan inputs and from 4.25% to 2.30% of its cells; the top's scan-input class went from 559 buffers to 68.

Delay cells for hold.
With HB1xp67 to HB4xp67 free for hold repair the lane went to 1.13% (492 buffers, 37.0 um2), its hold at FF in the flow's view from +11.8 to +12.7 ps.
The lane's margin then went from 10 to 13 ps, for 1.16%.

The load engine ahead of the mean.
The load and store engines were given a gate each, and the top's tree stage moves the load gate up its branch, with delay cells after it where the net above is too early.

.. list-table:: Top, 32 registers, 1.0 GHz
   :header-rows: 1

   * - load gate's lead asked, as built
     - ``beat_q`` D hold buffers
     - top hold buffers
     - sign-off at SS, setup; FF, hold
     - port skew at SS (limit 50 ps)
   * - none, 1.5 layout
     - 631
     - 6.83%
     - +17.4 ps; +11.0 ps
     - 13.4 ps
   * - 40, as built 27 ps
     - 223
     - 4.74%
     - +19.4 ps; +4.1 ps (``beat_q``)
     - not run
   * - 55, as built 59 ps
     - 68
     - 3.03%
     - +36.5 ps; +10.7 ps
     - 61.3 ps, fails
   * - 35, as built 31 ps
     - not counted
     - 3.22%
     - +12.2 ps; +11.3 ps
     - 33.2 ps

``lsu_ld_data`` is then repaired to the general margin against the flat reference (``input_hold_port_margins``), which left flat hold at ``beat_q`` +0.5 ps without it.

Hold margin at the top.
The routed 32-register top lost 3 to 4 ps of hold from the repair on global routes to the extracted wires.
Its margin went from 10 to 13 ps, with the ``clk`` ports' raise from 10 to 13 ps, so that their repair stays that of 1.5: hold +6.3 to +8.9 ps in the flow's view, setup +13.1 to +17.8 ps, hold buffers 3.22% to 3.83%.
The derivative lost setup with 13 ps (+22.7 to +15.4 ps in the flow's view) and keeps 10.

Changes that were dropped
-------------------------

Each of these was aimed at the setup paths behind ``lsu_st_ready`` at 1.0 GHz, and none gave the 30 ps that the release aims at.

.. list-table:: 32-register top, flow's view on extracted wires, own reference
   :header-rows: 1

   * - change
     - setup at SS
     - result
   * - ``lsu_st_ready`` as the last select of each store control register (RTL)
     - +19.4 ps in sign-off (first layout), +12.2 ps (fourth)
     - synthesis folded the select back into five levels of logic, and the fan-out to every control register drew the input's hold delay onto the shared net
   * - store engine's gate set for 30 ps ahead, as built 40 ps
     - +13.5 ps
     - 754 hold buffers on the store port register's data pins, 4.74% in all
   * - store port's gate 20 ps behind the mean by delay cells, as built 45 ps
     - +20.7 ps
     - 698 hold buffers on the same pins, 4.95%
   * - gates hung on the nearest tree net within 40 um
     - +6.5 ps
     - no net within reach was nearer the target than the gates' own
   * - ``clk`` ports' raise of 7 ps with a margin of 12 ps
     - -13.5 ps
     - more input hold delay on ``lsu_st_ready``
   * - hold repair keeping 40 ps of setup
     - +6.5 ps
     - no change on the worst path, hold +9.3 ps
   * - a gate for each quarter of the store port register (RTL)
     - -3.5 ps
     - the store gate's enable rose to +9.8 ps in the derivative, and the worst path moved to the completion unit (``finished_q``) and ``reserved_q``

Run-to-run scatter on these paths is about 10 ps between layouts that differ only in hold margins, which is as large as most of the changes.
The thinnest path of each layout runs from ``lsu_st_ready`` either to the store port's gate, which sits about 190 ps ahead of the mean with 67 ps of enable setup, or to the completion unit's inferred gates behind the store's finish, or to the store control registers, whose input hold delay the same net carries.

Not run: a whole sign-off of the dropped layouts, and the derivative for most of them.
