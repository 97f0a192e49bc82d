Layout of release 1.7
=====================

Release 1.7 changes the spine alone (the handshake outputs take the sampled resets, and the counters and ``STATUS.ERROR`` take the shown completion), so the lanes' layouts and views are those of release 1.6, rebuilt from the same inputs, and only the two tops were laid out again.
Each top takes about two minutes from synthesis to GDS at 8 threads.
The figures below are the flow's own timing at 1.0 GHz on extracted wires (``final.log``, the second pair, which follows sign-off) and the sign-off command's ``--only slack,clocks,electrical`` runs of the 1.0 GHz configurations, each on the layout of the commit named.

The store port's clock gate
---------------------------

``lsu_st_ready`` arrives 590 ps into the 1.0 GHz cycle and reaches the enable of the store port register's clock gate through the move of the beat buffer.
The gate is clocked from the root of the spine's tree, about 130 ps ahead of the port reference, and its enable has a setup time of 65 ps, so about 110 ps are left for the logic.
On the first 1.7 layout the path had one more gate than in release 1.6, the gate's enable had -8.0 ps, and the store control registers behind the move -3.1 ps::

   lsu_st_ready (in)  input287 BUFx3 18.2  _12890_ INVx2 6.1  _12891_ AND2x4 17.5  _12893_ OA33x2 44.1
   _12894_ INVx2 13.3  _12895_ AND2x2 17.6  u_port_gate.u_icg/ENA   arrival 1209.0, required 1201.0, slack -8.0

Writing the move and the enable with ready at their last gate (``drain_idle || (drain_ready && lsu_st_ready)``) gave +15.3 ps at the top, but the next RTL change of the completion port moved it back to +4.3 ps: synthesis shared the enable with the move again, and repair put a hold buffer on the ready net ahead of both.
The enable's last gate is now a kit AO21 cell instantiated in the RTL, with ready on its own input.
Synthesis keeps it, repair remapped it to an OA211 with the unit enable folded in, and the enable has +48.4 ps.

Scan enable of the derivative's top
-----------------------------------

The derivative's top on the layout of commit cf66d1e failed sign-off's slew items in both modes::

   fail slew/func/SS: 2 pins over; worst scan_enable_3_8_buffer/A 0.3672 ns (at most 0.32), scan_enable_3_7_buffer/A 0.3363 ns (at most 0.32)

The port buffer at the south edge drove the last level of branch buffers across the 333 um tall die.
The tree script takes a fanout for the port buffer (``scan_enable_trunk_fanout``), and the derivative sets it to 1, so the port buffer drives one buffer among the branches, which drives the rest.
The tree has five levels in place of four, and the electrical check passes.

Runs
----

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - 32-register top, flow / sign-off setup, hold at 1.0 GHz (ps)
     - derivative's top, flow / sign-off setup, hold at 1.0 GHz (ps)
   * - d3e85fb
     - outputs closed at edge A
     - -8.0 / not run
     - +18.1 / +13.9, +11.0, electrical passes
   * - 29dcbc9
     - ready at the last gate of the move and the enable
     - +15.3 / +16.9, +11.3
     - not laid out
   * - 94323f0
     - ``cmpl_error`` and ``cmpl_tag`` follow the shown completion
     - +4.3 / not run
     - +17.7 / not run
   * - cf66d1e
     - the enable's last gate a kit AO21
     - +19.3 / +17.4, +12.6, electrical passes
     - +18.3 / +20.1, +9.7, electrical fails (scan_en slew)
   * - 70df1fd
     - derivative's scan_en port buffer drives one buffer
     - unchanged
     - +23.5 / +14.4, +11.3, electrical passes

Release 1.6 had +3.1 ps (32 registers) and +19.3 ps (derivative) at sign-off at 1.0 GHz.
The flow's figure and sign-off's differ by up to 9 ps in either direction here, and two layouts whose RTL differed only in the completion port's data differed by 11 ps at the top, so a few ps between runs carry no meaning.
