Bank clock gates and spare cells (release 1.2)
==============================================

In release 1.1 both clock pins of every bank run in each cycle of a running lane, whether the bank is read or written or not.
Release 1.2 clocks each bank port through a gate of its own, enabled by that port's enable register, and adds spare cells to both levels so that a later release can be a change in metal alone.

Power before the change
-----------------------

The figures come from the lane sign-off of release 1.1 (the release run of commit e485b42): its power/instances.tsv, its workload activity and the register file's Liberty view as the sign-off read it, by ``scripts/bank_power.py``.
Each clock pin of the register file takes 1.345 pJ a rising and a falling edge, so a pin toggled at the workload's bank clock rate (1,279 transitions per us, the lane clock gate being open in 75.2% of the cycles) draws 1.720 mW.
The other pins draw about 2 uW a bank, because the view gives their edges 0.013 pJ or nothing.

.. list-table:: One bank on the workload at TT, release 1.1 (the four banks agree to 0.1 uW)
   :header-rows: 1

   * - pin class
     - transitions per us
     - high
     - power
   * - ``rclk``
     - 1,279.0
     -
     - 1.720 mW
   * - ``wclk``
     - 1,279.0
     -
     - 1.720 mW
   * - ``ren_in``
     - 95.4
     - 11.08% of the time
     - 1.2 uW
   * - ``wen_in``
     - 66.4 to 71.3
     - 8.43% of the time
     - 0.9 uW
   * - address, data and mask pins
     - up to 4,227 for the 64 write data pins
     -
     - 0.0 uW
   * - leakage by the view
     -
     -
     - 0.129 mW
   * - the specification's own figure
     -
     -
     - 1.2 mW

A bank thus draws 4.79 mW, 3.44 of it on its clock pins, and the four banks 19.11 of the lane's 22.91 mW.
Each enable is a register output that holds for whole cycles, so the time it is high is the share of cycles in which its port works: 11.08% reads and 8.43% writes, against the schedule's bound of 8 reads and 2 writes in 16 cycles.
A gated port is clocked only in those cycles, so ``rclk`` would draw 0.254 mW and ``wclk`` 0.193 mW, and the eight ports 11.98 mW less.
The expected lane power is then 10.93 mW, against the goal of 16.0, before the gates' own power (a gate's clock pin toggles at the lane's clock rate, about 0.4 uW for each ICGx1 behind the lane gate in 1.1).
The top drew 96.45 mW, of which 91.63 were the lanes' and 4.83 the spine's, so the expected top power is 4 x 10.93 + 4.83 = 48.5 mW, against the goal of 70.0.

Runs
----

Every run below is on 8 threads from the committed scripts.
Runs 28 to 30 are on the bank gates alone, runs 31 and 32 on the design state of commit 6d43251 (bank gates and spare cells), whose whole sign-off runs wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - 28, lane
     - the RTL gates both ports of every bank, the tree stage hangs each gate (the wrapper's ICGx2) on the parent of the nearest leaf
     - an ICGx2 drives the 25 fF pin with 204 ps of slew at SS; bank 3's ports clocked at 364 ps, 130 ps after the earliest flops
   * - 29, lane
     - gates sized to ICGx5 at the tree, hung by arrival, 30 ps ahead of the flops' mean; whole sign-off
     - SIGNOFF PASS but for the record, 10.82 mW; 27 hold buffers on bank inputs and 19 before their inverters (1.1: 8 and 7), because at FF a port was clocked 16 ps after its address registers
   * - 30, lane
     - 45 ps ahead with RVT gates
     - the tree stage stopped: bank 3's ports land 21 ps off the target at the nearest tree level, outside the 15 ps window
   * - 31, lane
     - SLVT ICGx5, 55 ps ahead, spare cells merged; whole sign-off with ``--record``
     - SIGNOFF PASS, 10.81 mW, setup +145.1 ps, hold +9.8 ps at FF; bank inputs down to 3 and 1 hold buffers (10 and 5 on the same settings before the spare cells)
   * - 32, top
     - lane views of run 31, spare cells in the spine; whole sign-off with ``--record``
     - SIGNOFF PASS, 48.14 mW, setup +67.2 ps, hold +11.4 ps at FF

The ports of run 31 are clocked at 242.5 to 255.2 ps by the flow's timer at SS, against a flop mean of 310.9 ps and a target of 255.9 ps, all eight on the parent nets of the leaves:

::

   cts: g_bank\[0\].u_bank.u_read_gate.u_icg on clknet_3_3__f__04513_, port clocked at 244.5 ps for a target of 255.9 (flops 310.9)
   cts: g_bank\[1\].u_bank.u_read_gate.u_icg on clknet_3_2__f__04513_, port clocked at 242.5 ps for a target of 255.9 (flops 310.9)
   cts: g_bank\[3\].u_bank.u_write_gate.u_icg on clknet_3_4__f__04513_, port clocked at 255.2 ps for a target of 255.9 (flops 310.9)

Power after the change
----------------------

The lane draws 10.81 mW on the workload at TT, 0.11 mW under the 10.93 mW expected, of which 7.13 mW are the four banks (4.80 of them the specification's 1.2 mW a bank) and 3.68 mW the standard cells.
The top draws 48.14 mW, the four lanes at 10.81 mW each and the spine 4.89 mW.

Hold buffers by endpoint class
------------------------------

``make hold-buffer-classes`` follows each hold buffer to the endpoints that it serves (excerpts/hold-classes-1_0.txt, -1_1.txt and -1_2.txt for the lane, and hold-classes-top-1_1.txt and -top-1_2.txt for the top).

.. list-table:: Lane hold buffers, final layouts
   :header-rows: 1

   * - class
     - 1.0
     - 1.1
     - 1.2
   * - bank inputs, and the inverters before them
     - 90 and 78
     - 8 and 7
     - 3 and 1
   * - flop data inputs (``down_link`` of them)
     - 421 (255)
     - 605 (395)
     - 581 (369)
   * - flop scan inputs
     - 101
     - 942
     - 761
   * - all, and share of cell area
     - 690, 1.8%
     - 1,562, 4.1%
     - 1,346, 3.5%

The rise of 1.1 came from the scan links, not the banks.
The chains are stitched by location while the gates group flops by enable, so 2,872 of the 4,251 links join flops under different gates; their common clock path ends near the root and their hold needs one buffer each.
The ``down_link`` port registers take the rest, since a port path gets no reconvergence credit and the deeper tree widens the early-to-late spread that it is charged.
The bank gates changed only the bank class, which run 29 made worse and run 31 brought back below 1.1's by clocking the ports ahead of the flops at FF too.
The other classes move from run to run with the tree (the ``down_link`` class was 386 and 461 on two lane runs with the same bank settings).

At the top the hold buffers rose from 1,394 (4.7%) to 2,234 (7.1%), most of them on the spine registers that capture the lanes' outputs (``u_spine.u_crossbar.spine_in``, 181 to 491).
The spine's tree is built to the lane view's latest register (``max_clock_tree_path``), which rose from 144.9 to 155.8 ps at FF while the earliest stayed near 110 ps, so the spine captures later against lane registers that launch no later than before.
The share stays under the 10% limit, and building the spine to the lane's mean arrival was not tried.

Clock skew
----------

The flat ``clk`` skew rose from 57.9 to 80.3 ps.
The 32 bank ports are the earliest sinks (422.4 to 433.4 ps at SS), about 50 ps ahead of the earliest flop (472.7 ps) by the lead that their input hold asks for, and the latest is a spine register at 502.7 ps, so the flops alone lie within 30.0 ps.
The lane's own skew is 21.5 ps (19.4 in 1.1) and its mean arrival 277.1 ps (260.1); the top's tap spread is 1.1 ps.

Release 1.1 against release 1.2
-------------------------------

Figures of the lane and the top come from the whole sign-off runs 31 and 32 (commit 6d43251), standard cells and gates being counted on the final DEF without taps and fill.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vrf_lane`` 1.1
     - ``vrf_lane`` 1.2
     - ``dittany_vrf`` 1.1
     - ``dittany_vrf`` 1.2
   * - standard cells, spares included
     - 17,568
     - 17,539
     - 18,947
     - 19,819
   * - flops (spare flops)
     - 4,256
     - 4,256 (27)
     - 3,348
     - 3,348 (34)
   * - clock gates
     - 589
     - 597
     - 86
     - 86
   * - spare cells (and their ties)
     - 0
     - 270 (27)
     - 0
     - 340 (34)
   * - standard-cell area
     - 3,108.5 um2
     - 3,115.5 um2
     - 2,664.2 um2
     - 2,739.7 um2
   * - die area
     - 7,077.8 um2
     - 7,077.8 um2
     - 43,770.4 um2
     - 43,770.4 um2
   * - power on the workload at TT (goal)
     - 22.91 mW (23.0)
     - 10.81 mW (16.0)
     - 96.45 mW (97.0)
     - 48.14 mW (70.0)
   * - banks or lanes, and standard cells
     - 19.11 and 3.80 mW
     - 7.13 and 3.68 mW
     - 91.63 and 4.83 mW
     - 43.26 and 4.89 mW
   * - idle and full-load standard-cell power (idle-power check)
     -
     -
     - 0.891 and 36.242 mW, 2.5%
     - 0.994 and 35.644 mW, 2.8%
   * - mean clock arrival and skew at SS (sign-off)
     - 260.1 ps, 19.4 ps
     - 277.1 ps, 21.5 ps
     - 441.1 ps, 25.4 ps
     - 458.9 ps, 28.1 ps
   * - flat ``clk`` insertion and skew at SS
     -
     -
     - 429.0 to 486.8 ps, 57.9 ps
     - 422.4 to 502.7 ps, 80.3 ps
   * - hold buffers, share of cell area
     - 1,562, 4.1%
     - 1,346, 3.5%
     - 1,394, 4.7%
     - 2,234, 7.1%
   * - setup slack at SS
     - +85.7 ps
     - +145.1 ps
     - +58.0 ps, flat +58.1 ps
     - +67.2 ps, flat +71.8 ps
   * - hold slack at FF
     - +12.5 ps
     - +9.8 ps
     - +8.4 ps, flat +8.5 ps
     - +11.4 ps, flat +10.0 ps

Not done, or left open
----------------------

- The spine's tree is still built to the lane view's latest register, which costs the top about 840 hold buffers more than in 1.1.
- The scan links between flops under different gates keep most of the lane's hold buffers; stitching by gate group was not tried.
- The bank ports lead the flops by design, so the flat skew (80.3 ps) is 22 ps above 1.1's, within the 100 ps limit.
- The proof of the gated bank has no delays, and the swap of the wrapper's ICGx2 for the SLVT ICGx5 is not in it; the equivalence check of the sign-off proves the routed lane against the RTL.
- Bank contents are not kept across a scan load, as in 1.1.
