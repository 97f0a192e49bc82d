Release 1.3 change in metal
===========================

``STATUS.ERROR`` and the revision in ``ID`` were made from 27 spare cells in four sets of the spine's south band, on the rebuilt 1.2 top (doc/plan.rst, Release 1.3 change in metal).
Every run below read the same base, rebuilt on this machine from commit 38f0067's sources, whose four content digests equal those of release 1.2.
The stage ran on 8 threads, and its timing figures come from one session with both corners loaded, so they differ slightly from the sign-off's.

Runs of the stage
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - patch list
     - routing
     - hold at the port register of ``s_axi_wdata[1]``, FF
     - worst hold
   * - A
     - three delay cells of set 0_2 on ``s_axi_wdata[1]``, the constant high from set 0_3
     - clean after the third call
     - -41.0 ps
     - -41.0 ps
   * - B
     - six delay cells by way of set 0_1
     - 5 violations left after six calls, shorts on M2 along the row of set 0_3
     - not timed
     - not timed
   * - C
     - as B, the nets named by the violations routed again from the third call on
     - 3 violations left after eight calls, on the same five nets
     - not timed
     - not timed
   * - D (the release's)
     - five delay cells by way of set 0_1, one of them the exclusive-or with its other input on the tie, the constant high from set 0_2
     - clean after the fourth call
     - +28.6 ps
     - +12.4 ps

Run A showed the cause of the one timing miss.
Each other port register of the AXI4-Lite interface has an input buffer and five hold buffers on its data input, because the port's hold at FF is taken against the port register's clock latency.
Three spare cells next to the register gave about a third of that, so the path from ``s_axi_wdata[1]`` was sent out to set 0_1, 20 um west, and back through three more cells.

Runs B and C failed on the route, not on timing.
The violations sat on M2 in the row of set 0_3 (y = 8.4 um), where the new branch of the read-take clock (``clknet_0__03944_``) and the constant-high net ran east and west over 11 um between the read data registers and the set.
The constant-high net served one pin of the read mux at x = 52 um, next to set 0_2, so run D took the inverter of set 0_2 instead, and the corridor cleared.
Routing the named nets again from the third call on stays in the stage, since it cleared 21 violations in run D.

The route of run D (the stage's log) went from 41 violations to 21, 26 and 0 over four calls, routing 17 more nets, none of them a clock, beyond the 54 whose pins the patch list changes. Those 54 include the four clock nets that gained a new register, which were routed again whole.
``make metal-change-report`` measures the 71 nets that the stage routed: 269.6 um of wire and 781 vias in the 1.2 layout, for the 44 that exist there, and 932.1 um and 941 vias in the 1.3 layout.
The detailed router also moved the wires of neighbouring nets in its search windows, so 866 of the top's 20,465 nets are wired differently from 1.2 (the sign-off's frozen check counts 862 rerouted): 5,800.7 um and 9,527 vias before, 6,828.6 um and 9,764 vias after.
The router offers no way to hold the other nets' wires, but it rerouted about 4% of the nets, not all of them, and every cell stayed fixed.

Sign-off of the changed top
---------------------------

A sign-off run without the bench (``--only`` every layout, timing and proof check) gave every check passing on the first layout of run D: setup +67.1 ps, hold +11.1 ps, 48.153 mW, frozen 5 of 5, equiv and rtl against the 1.3 RTL.
The same proofs on the unchanged 1.2 layout fail, as they must:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 52 s
           fail registers: 3 of 3348 registers' next states differ from the synthesised netlist: u_spine.u_axi_regs.s_axi_rdata[8], u_spine.u_axi_regs.s_axi_rdata[9], u_spine.u_axi_regs.s_axi_rdata[1]
           note: 4 registers of the synthesised netlist have no partner: u_spine.u_axi_regs.error_seen_q, u_spine.u_axi_regs.write_clear_q, u_spine.u_counters.error_clear_seen, u_spine.u_counters.error_flag

The flat hold at FF fell from +10.0 to +6.8 ps, on the new path from ``write_addr_q[4]`` through the clear decode to ``error_clear_seen`` (own check ``flat_timing``).
It is positive, so no spare was spent on it.
The whole sign-off runs of both levels and every own check are in runs/signoff-release-1-3.rst.
