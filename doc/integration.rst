Dittany-VRF integration
=======================

Dittany-VRF is a hard block of 157.086 x 278.640 um in ASAP7, clocked at 850 MHz or, in the faster grade, at 1.0 GHz, that holds the 32 vector registers of one core and executes its tile instructions.
It is built from four instances of one lane partition (``vrf_lane``) and a top level (``dittany_vrf``) whose own logic is the spine.
Port behaviour is specified in the Dittany-VRF interface, and the inside in the Dittany-VRF plan.

Figures are quoted with the run that gave them.
Unless stated otherwise they come from the release run of commit 446979c (release 1.4), which holds the whole sign-off runs of both levels at both grades and the own checks on the layouts of that commit (run record Release runs of release 1.4).
Where a figure differs between the grades, both are given, 850 MHz first.
Figures marked "hand-off" come from ``make handoff`` on the same layouts and are written in the reports under ``build/handoff/``.

Grades
------

From release 1.4 one layout of the block serves two grades, signed off against the specification's limits at 850 MHz and against the faster grade's limits at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - item
     - 850 MHz
     - 1.0 GHz
   * - ``clk``, ``axi_clk``
     - 1176 ps, 2352 ps
     - 1000 ps, 2000 ps
   * - the core's port delays
     - as in Port budgets
     - the same, in picoseconds
   * - ``rst_n`` and ``clk`` scan ports, ``axi_rst_n`` and ``axi_clk`` scan ports
     - 588 ps, 1176 ps
     - 500 ps, 1000 ps
   * - constraints in the hand-off
     - ``dittany_vrf.func.sdc``, ``vrf_lane.func.sdc``
     - ``dittany_vrf.func_1ghz.sdc``, ``vrf_lane.func_1ghz.sdc``
   * - lane port budgets (lane side, spine side, skew, uncertainty)
     - 571, 470, 100, 35 ps
     - 395, 470, 100, 35 ps; ``clk_en`` 495, 370, 100, 35 ps
   * - bank power counted in the static drop
     - 1.2 mW
     - 1.412 mW
   * - power goal on the workload at TT, lane and block
     - 16.0 and 70.0 mW
     - 18.8 and 82.3 mW

The outline, the pins and their order, the lane abstract's pins, the clock contract, the bump phase, the shift mode and the register map, ``ID`` included, are the same at both grades.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner.
Every signal pin lies on the south edge, between x = 39.372 and 117.708 um, inside the middle half of the edge (39.27 to 117.81 um).
The pins lie on M3 and M5.

.. list-table:: Pin groups along the south edge, west to east (release 1.2, and the same in releases 1.3 and 1.4)
   :header-rows: 1

   * - ports
     - pins
     - x (um)
     - layer
   * - ``s_axi_wstrb``
     - 4
     - 39.372 to 117.513, spread along the edge
     - M3, M5
   * - ``rst_n``
     - 1
     - 48.033
     - M3
   * - ``s_axi_*`` apart from ``s_axi_wstrb``, and ``axi_rst_n``
     - 103
     - 48.825 to 60.492
     - M3, M5
   * - ``scan_in``, ``scan_out``
     - 25 each
     - 54.441 to 117.708, spread along the edge
     - M3, M5
   * - ``disp_instr``
     - 64
     - 60.588 to 66.636
     - M5
   * - ``disp_valid``, ``disp_ready``
     - 2
     - 63.945, 64.305
     - M3
   * - ``cmpl_error``, ``cmpl_valid``, ``cmpl_tag``
     - 10
     - 65.097 to 67.545
     - M3, M5
   * - ``lsu_st_ready``, ``lsu_st_valid``, ``lsu_ld_valid``, ``lsu_ld_ready``
     - 4
     - 68.049 to 70.353
     - M3
   * - ``scan_en``, ``clk``, ``axi_clk``
     - 3
     - 74.457, 78.540, 80.556
     - M3, M5, M5
   * - ``lsu_ld_data``
     - 256
     - 75.897 to 94.257
     - M3
   * - ``lsu_st_data``
     - 256
     - 80.652 to 105.132
     - M5

The hand-off carries no abstract or timing view of the whole block, so the exact pin shapes are those of the top's DEF (``build/dittany_vrf/final.def``).
The supply pins ``VDD`` and ``VSS`` are the block's M9 straps (see Power).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - insertion, port to registers, SS
     - skew, SS
   * - ``clk``
     - 850 MHz, 1176 ps, or 1.0 GHz, 1000 ps
     - 100 MHz
     - 433.9 to 529.5 ps over 20,991 registers, the 16 banks first (release 1.7)
     - 95.5 ps (limit 100 ps); 92.3 ps in 1.6
   * - ``axi_clk``
     - 425 MHz, 2352 ps, or 500 MHz, 2000 ps
     - 100 MHz
     - 508.3 to 517.2 ps over 229 registers
     - 8.8 ps

``axi_clk`` is divided from ``clk`` by the core, and every rising edge of ``axi_clk`` must fall on a rising edge of ``clk``.
The block times the two as one synchronous system with the uncertainty of its constraints, 35 ps for setup and 8 ps for hold.
The core must therefore deliver both clocks to the block's ports in phase, with an error that fits inside that uncertainty.
The ``axi_clk`` tree is lengthened with delay cells to the latency of ``clk``, so both clocks take about 430 to 550 ps from port to register at SS in either block, and the core's clock tree must count that insertion in its balancing.
Since release 1.6 the load engine's registers are clocked about 30 ps ahead of the spine's mean, inside the spread above, and port delays still count from the mean arrival at the block's registers (section Port budgets).

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers.
The hand-off constraints name the register pin nearest that mean (``-reference_pin``), so they need no helper script.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.
Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``disp_valid``, ``disp_instr``
     - ``clk``
     - 530
     -
   * - ``disp_ready``, ``cmpl_*``
     - ``clk``
     -
     - 470
   * - ``lsu_*``
     - ``clk``
     - 590
     - 590
   * - ``s_axi_*``
     - ``axi_clk``
     - 940
     - 940
   * - ``rst_n``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - ``clk``
     - 588, or 500 at 1.0 GHz
     - 588, or 500 at 1.0 GHz
   * - ``axi_rst_n``, ``scan_in[24]``, ``scan_out[24]``
     - ``axi_clk``
     - 1176, or 1000 at 1.0 GHz
     - 1176, or 1000 at 1.0 GHz
   * - every port in the shift mode
     - its clock at 10 ns
     - 2000
     - 2000

The functional ports are registered inside the block.
The resets and scan ports have no budget in the requirements, so the block assumes that the core drives them from a register within half a period of their clock, at each grade.
The scan ports carry no data while ``scan_en`` is low (Dittany-VRF interface, section Scan), so the functional modes time only their hold, and their setup is timed in the shift mode.
The lanes' chains run from the block's scan ports to the lanes' scan pins through buffers alone, with no spine register between (``build/handoff/budgets.rpt``, hand-off).

Hold is met at these minimum delays of 0 with either of two means of the clock arrival, and it does not depend on the grade.
Flat timing of both levels takes the mean over the registers of both levels and passes hold with +36.9 ps at SS and +11.0 ps at FF.
The top's own sign-off run takes the mean over the top's registers with the lanes as views and passes with +38.5 ps at SS and +11.0 ps at FF.
The hand-off constraints take their reference pins from that second mean, which lies after the flat mean at both corners, so the flat launch is the earlier one for hold.
Setup at the ports held at both grades in release 1.4, timed flat: the worst port path at 1.0 GHz ran from ``lsu_st_ready`` to the store port register's gate, +27.4 ps, and at 850 MHz +203.4 ps on the same class (``make timing-classes``, run record Release runs of release 1.4).
Release 1.8 removes that gate, and ``lsu_st_ready`` reaches register data pins alone (Dittany-VRF plan, section The store port of release 1.8).

Resets
------

Both resets are synchronous and active low, and each acts on its own domain alone.
The register file contents are never reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ready again
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``disp_ready`` rises by edge Z + 6, Z being the first edge that samples it high, so the first instruction is taken at Z + 7
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - ``s_axi_arready`` is high from Z + 1, so the first read is taken at Z + 2, and a write whose valids are high in the cycle after Z is taken at Z + 2

The 8 cycles of ``rst_n`` cover the port register, the two distribution registers to each lane, the lane's own reset register, the lane clock gate's latch and the three-stage multiply-accumulate pipeline.

What each reset does at the ports is given in the Dittany-VRF interface, section Resets, among it the last transfer before the reset, the instructions and AXI4-Lite transfers that it discards, and the load and store beats that the load-store unit must drop.

Scan
----

Scan is full, with synchronous resets only, and every chain stays inside one clock domain and one partition.
``scan_en`` selects the scan path of every flop and is also the test enable of every clock gate.
It must be low in the functional mode.
It reaches its sinks through a planned buffer tree at each level, 3 buffers deep from the block's port to every spine flop and lane pin, and 4 more from a lane pin to every lane flop, so a lane flop is 7 buffers below the port.
The chains shift at 100 MHz on ``clk`` and ``axi_clk``.

Sign-off holds ``scan_en`` constant in both modes.
The flat check times the paths from it in the shift mode, as an input of ``clk`` with the mode's port budget (2000 ps, minimum 0), into 23,799 scan enable and test enable pins of flops and clock gates, the bank port gates included.

.. list-table:: ``scan_en`` in the shift mode, flat, extracted wires
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +6885.1 ps
     - +73.4 ps
   * - FF
     -
     - +26.2 ps

A change of ``scan_en`` is therefore timed at the shift frequency only, and the tester must switch it while both clocks run at 100 MHz or are stopped.

.. list-table:: Scan chains (floorplan check of the release 1.7 layouts; 64-register derivative in brackets)
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - chain
     - clock
     - flops
   * - 5L to 5L + 4, L = 0 to 3
     - chains 0 to 4 of lane L
     - ``clk``
     - 891, 895, 895, 892, 890 (895, 886, 904, 895, 891)
   * - 20 to 23
     - spine
     - ``clk``
     - 776, 781, 784, 782 (797, 794, 804, 799)
   * - 24
     - spine, the ``axi_clk`` registers
     - ``axi_clk``
     - 229 (229)

Since release 1.6 a chain takes its flops in units that share a clock gate, so its length follows the units and differs from its neighbours' by up to 18 flops.

The order of the flops and those that hold their value inverted are listed in ``build/vrf_lane/scan_chains.tsv`` and ``build/dittany_vrf/scan_chains.tsv``, which the scan stage of the flow writes.
The own check ``scan_shift`` shifts a pattern through all 25 chains of the final netlists and finds each back after exactly its length.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V (TT).
Its supply pins are M9 straps of 1.6 um, one of each rail every 5.4 um over the whole block, above M8 straps of the same width and pitch.
The core's bump array feeds them directly: a 16 um bump of each rail every 50 um in each direction, ``VSS`` half a step from ``VDD`` in both directions.
The block must be placed on that array with a ``VDD`` bump centred at x = 13.0 um and y = 23.5 um from the block's origin (a ``VSS`` bump at 38.0, 48.5 um), so that every lane's centre lies within 20.3 um of a bump of each rail (19 um before the lanes widened in release 1.4).
Over the core of the block that gives 15 ``VDD`` and 15 ``VSS`` bumps.
The static drop is checked with the feed points under those bumps, listed in signoff/dittany_vrf.bumps.toml, which ``flow/dittany_vrf/bumps.tcl`` writes.
If the core's bumps land elsewhere, the drop figures below no longer hold: with the array centred on the block the drop on ``VSS`` was 2.07%, over the top's 2% share (run record Gates behind the lane gate and the smaller outlines (release 1.1)).

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3% static drop
     - static drop, TT
     - power, TT, workload
   * - ``vrf_lane``
     - 1%
     - 0.17%, 0.20% at 1.0 GHz, worse rail
     - 10.99 mW each, 12.84 mW at 1.0 GHz
   * - ``dittany_vrf``, the lanes counted at their own power
     - 2%
     - 0.86%, 1.00% at 1.0 GHz, worse rail
     - 48.65 mW, 56.85 mW at 1.0 GHz
   * - idle, standard cells of both levels, banks left out
     -
     -
     - 0.961 mW, 2.6% of the full load of 36.789 mW; 1.122 mW, 2.6% of 43.258 mW at 1.0 GHz (limit 15%)

The lane's Liberty views carry timing only, with no internal or leakage power.
The top's sign-off counts each lane at the power of the lane's own run of the same grade on the workload at TT, which rests on the workload's bank access rates because each bank port is clocked only when it is enabled, and a power analysis of the block from the hand-off views must add that figure for each lane in the same way.

Each lane's own grid is M1 and M2 rails under M5 straps of 0.312 um, a ``VDD`` and a ``VSS`` strap in every 5.4 um, which are the lane's supply pins.
The top joins its M8 straps to them by via stacks down to M5.
``build/handoff/idle_power.rpt`` states the activity behind the idle and full-load figures at 850 MHz, and why the full-load figure differs from the 48.65 mW of sign-off.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - layers
     - inside a lane
     - over a lane, at the top
     - rest of the top
   * - M1
     - the cells' pins and rails, no signal wires
     - blocked by the lane abstract
     - the cells' pins and rails, no signal wires
   * - M2 to M5
     - the lane's signals and clock, the M2 rails and the M5 supply straps
     - blocked by the lane abstract
     - the top's signals, the M2 rails and the M5 supply straps
   * - M6, M7
     - free
     - the top's signals
     - the top's signals and clock trees
   * - M8, M9
     - free
     - the top's power straps
     - the top's power straps

Both levels route signals from M2, and the router reaches the cells' M1 pins through V1, because a routed M1 wire that meets a pin beside the cell's V0 cut breaks rule V0.M1.AUX.3.
The lanes route on M2 to M5 and keep M6 and up free, so that the top can cross them.
The block as a whole uses every routing layer up to M9, with signals on M2 to M7 and the supply mesh on M8 and M9, so the core cannot route across it.

Lane abstract
-------------

The lane's abstract (``vrf_lane.lef``) is 61.236 x 122.040 um and blocks M1 to M5 over the whole lane apart from its pins.
Release 1.4 made it 3.24 um wider than the 57.996 um of release 1.3, and its pins keep their layer, their height and their place on the east edge.
Its 351 signal pins lie on M4 along the edge that faces the spine, the east edge as drawn, between y = 23.3 and 98.7 um, with ``clk`` at y = 61.02 um.
Its supply pins are the M5 straps.

The same abstract and the same timing views serve all four placements.
Lanes 0 and 1 stand on the west side as drawn (N), lanes 2 and 3 on the east side mirrored about the vertical axis (FN), so that every lane's pins face the spine.
The hand-off abstract states ``SYMMETRY Y``, which allows the mirrored orientation.
The abstract written by the flow leaves symmetry out, and a placer that follows the LEF's symmetry rules may then refuse FN.

.. list-table:: Lane placements in the top (release 1.4)
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``u_lane0``
     - 0.540, 21.600
     - N
   * - ``u_lane1``
     - 0.540, 153.360
     - N
   * - ``u_lane2``
     - 95.310, 21.600
     - FN
   * - ``u_lane3``
     - 95.310, 153.360
     - FN

Every lane input comes from a spine register and every lane output goes to one, a cycle each way, apart from ``clk``, the scan ports and ``scan_en``.
The lane's budgets are those of its functional constraints, ``vrf_lane.func.sdc``, which is the one set for all four placements: 570 ps of input delay on every ``ctl_*``, ``dn_data``, ``clk_en``, ``rst_n`` and ``scan_in`` pin, and 570 ps of output delay on ``up_data`` and ``scan_out``, all from the mean clock arrival at the lane's registers, with ``BUFx2_ASAP7_75t_R`` drivers and 4 fF loads.
That leaves the lane 1176 - 35 - 570 = 571 ps for each registered port path.
The spine side is given 470 ps of the cycle and 100 ps for the difference between spine and lane clock arrival.
At 1.0 GHz the lane's constraints, ``vrf_lane.func_1ghz.sdc``, keep those delays, which leaves the lane 395 ps, apart from ``clk_en``, whose input delay of 470 ps leaves it 495 ps, because the lane's clock gate takes it at the pin, about 245 ps ahead of the lane's registers.
The scan pins come from the block's scan ports through buffers and not from spine registers, and they have budgets of their own.

.. list-table:: Budgets of the lane's scan pins (ps, from the mean clock arrival at the lane's registers)
   :header-rows: 1

   * - mode
     - ``scan_in`` input delay, max / min
     - ``scan_out`` output delay, max / min
     - checked
   * - functional, 850 MHz and 1.0 GHz
     - 570 / 0
     - 570 / 0
     - hold only; the maximum delays are kept for the shift mode's views and time nothing here
   * - shift, 100 MHz at both grades
     - 2000 / 0
     - 2000 / 0
     - setup and hold

In the top the lane scan pins meet these budgets with room in every placement.

.. list-table:: Worst slack at the lane scan pins in the top, extracted wires (ps; layouts of commit 364a72b, hand-off budget reports)
   :header-rows: 1

   * - mode
     - 32 registers: setup at SS
     - hold at FF
     - 64 registers: setup at SS
     - hold at FF
   * - functional, both grades
     - untimed
     - +52.9
     - untimed
     - +68.3
   * - shift
     - +7269.5
     - +52.9
     - +7206.0
     - +68.3

The lane views at the top bear this out in every placement.
At SS the worst setup slack into a lane's ``ctl_*`` and ``dn_data`` pins is +642.7 ps (+466.7 ps at 1.0 GHz), into ``clk_en`` and ``rst_n`` +367.0 ps (+191.0 ps), and out of ``up_data`` +467.3 ps (+291.3 ps).
At FF the worst hold slack on any timed lane pin is +45.5 ps (``build/handoff/budgets.rpt`` and ``budgets_1ghz.rpt``, hand-off).
Hold between spine and lane registers is otherwise left to flat timing, which passes at FF with +48.6 ps from lane to spine registers and +46.4 ps from spine to lane registers.

H-tree
------

The clock enters at ``clk`` and runs up the spine on M7 to one root at the centre of the four lane clock pins.
A branch buffer on the centreline level with each lane pair drives two tap buffers on M6, one beside each lane's clock pin, at mirrored positions.
``flow/dittany_vrf/htree.tcl`` builds it, and the hand-off carries a copy.

.. list-table:: Arrival at the lane clock pins, read at the lane clock gate, flat, extracted wires
   :header-rows: 1

   * - corner
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - spread (limit 20 ps)
     - from
   * - SS
     - 205.7 ps
     - 206.7 ps
     - 205.7 ps
     - 206.3 ps
     - 1.0 ps
     - run record Release runs of release 1.4
   * - SS
     - 189.9 ps
     - 190.2 ps
     - 189.9 ps
     - 189.8 ps
     - 0.3 ps
     - hand-off, ``tap_arrival_SS.rpt``
   * - FF
     - 110.6 ps
     - 110.8 ps
     - 110.6 ps
     - 110.6 ps
     - 0.2 ps
     - hand-off, ``tap_arrival_FF.rpt``

The two SS rows differ by their parasitics.
The own check reads those of the sign-off runs, and the hand-off rows read the hand-off's own extraction (see Hand-off files).

Spare cells
-----------

Both levels hold spare cells for a later change in metal alone: 36 sets in each lane and 34 in the spine and its south band, each set a TIELOx1 and ten cells (two INVx1, BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1, XOR2x2 and a DFFHQNx1) named ``spare_R_C_KIND``.
Free spares have their inputs tied low and their outputs open, and they are in no scan chain and on no clock net.
They are under dont_touch with their tie nets, which a change must clear before it rewires them.
Such a change starts from the released layouts, whose content digests the Dittany-VRF release notes gives.

No spare is taken in release 1.4, since its function is that of release 1.3 built from the RTL.

Release 1.4 against 1.3
-----------------------

Release 1.4 is built again from its RTL, so every layer of both levels differs from release 1.3, and the integrator must take every hand-off file anew.
The outline, the pins with their layers, shapes and order, the bump phase, the clock contract and the register map, ``ID`` included, are those of release 1.3.
The lane is 3.24 um wider, with its pins in the same places along its east edge, and the spine between the lanes is 33.534 um wide in place of 40 um.
The four registers that release 1.3 added are scan flops in the chains, so scan patterns reach them and their logic.
The load port register loads at every edge at which ``lsu_ld_ready`` is high, the store port register has a clock gate of its own, and the multiplier keeps its product in carry-save form, none of which the ports show.

The 64-register derivative
--------------------------

``dittany_vrf_r64`` is the block for cores with 64 vector registers.
It has the ports, clocks, modes, port budgets, resets and scan chains of ``dittany_vrf``, runs the same instructions at the same rate, and is signed off at both grades from the same commit.
The Dittany-VRF interface gives its instruction word, whose register fields take bits 27, 28 and 29 as their high bits (section Instruction word), and its register ``VREG_COUNT``, by which software tells the two blocks apart (section Control registers).
Code for 32 registers runs unchanged on the derivative only if it keeps bits 29 to 27 of every instruction at zero, which the 32-register block ignores.

.. list-table:: What the integrator must take anew for the derivative
   :header-rows: 1

   * - item
     - ``dittany_vrf``
     - ``dittany_vrf_r64``
   * - outline
     - 157.086 x 278.640 um
     - 140.778 x 332.640 um
   * - signal pins on the south edge
     - 753, x = 39.372 to 117.708 um
     - 753, x = 35.289 to 105.516 um, inside the middle half (35.195 to 105.584 um)
   * - ``clk``, ``axi_clk``, ``scan_en``
     - 78.540, 80.556, 74.457 um
     - 70.380, 72.204, 66.717 um
   * - a ``VDD`` bump centred at, from the block's origin
     - 13.0, 23.5 um
     - 20.5, 18.5 um, every lane centre within 21.9 um of a bump of each rail, 21 ``VDD`` and 12 ``VSS`` bumps over the core
   * - lane abstract
     - ``vrf_lane``, 61.236 x 122.040 um, 351 pins
     - ``vrf_lane_r64``, 53.082 x 147.960 um, 359 pins
   * - lane address pins
     - ``ctl_rd_addr``, ``ctl_wr_addr`` 24 bits each
     - 28 bits each, 7 for each bank
   * - hand-off folder
     - ``build/handoff/``
     - ``build/handoff_r64/``, the same files with the derivative's names

The pins keep the order, layers and groups of ``dittany_vrf`` along the edge (section Outline and pins), packed into the narrower middle half, and the exact shapes are those of the derivative's top DEF.
The lane places are 0.540 and 87.156 um in x, and 23.760 and 181.440 um in y, with lanes 2 and 3 mirrored (FN), as in the 32-register block.
The derivative's lane clock pin is at y = 73.98 um, the middle of its east edge, and its pins lie between y = 28.236 and 119.724 um.
The supply pins are the M9 straps, and the static drop holds for the block placed on the core's bump array at the derivative's own phase.

The derivative's clock contract is that of the 32-register block with its own insertion: from port to register at SS, ``clk`` takes 463.8 to 549.0 ps over 21,094 registers with 85.2 ps of skew, and ``axi_clk`` 500.8 to 522.8 ps over 229 registers with 22.0 ps (``make check-clock_skew`` with ``VARIANT=r64``, run record Sign-off runs of release 1.7).
The core's clock tree must count about 460 to 535 ps of insertion for the derivative, where the 32-register block takes about 440 to 535 ps, and must still deliver both clocks in phase.
Its static drop, 1.54% at 850 MHz and 1.80% at 1.0 GHz at the top and 0.12% and 0.14% in the lane, holds only at its own bump phase.

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff/`` from the final databases of both levels, reads each back with the tool that will use it, and prints a manifest (``manifest.txt``).
A file that is missing or fails to read fails the target.
``make handoff-test`` shows the abstract check, the stream read, the flat link and the manifest each refusing a bad input.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corners
     - read back by
   * - ``vrf_lane.lef``
     - lane abstract, with ``SYMMETRY Y``
     -
     - the top's timing session, against the lane's Liberty pins
   * - ``vrf_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - lane timing views
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
     - the top's timing session, with the top netlist
   * - ``vrf_lane.func.sdc``, ``vrf_lane.func_1ghz.sdc``
     - lane functional constraints at 850 MHz and at 1.0 GHz, which are its port budgets
     -
     - the lane's timing session
   * - ``vrf_lane.shift.sdc``, ``dittany_vrf.func.sdc``, ``dittany_vrf.func_1ghz.sdc``, ``dittany_vrf.shift.sdc``
     - constraints of each mode of each level, the functional mode at both grades
     -
     - the timing session of that level and mode
   * - ``vrf_lane.v``, ``dittany_vrf.v``
     - netlist of each level, without fill, decap and tap cells
     -
     - the timing session of that level
   * - ``dittany_vrf_flat.v``
     - both modules in one file, which links as one design
     -
     - ``link_design dittany_vrf`` on the cell libraries
   * - ``vrf_lane_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - lane parasitics
     - SS, TT, FF
     - the lane's timing session
   * - ``dittany_vrf_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - top parasitics, lanes as abstracts
     - SS, TT, FF
     - the top's timing session
   * - ``vrf_lane.gds``
     - lane stream, banks left empty
     -
     - KLayout
   * - ``dittany_vrf.gds``
     - top stream, lanes as references to the lane's cell
     -
     - KLayout
   * - ``dittany_vrf_flat.gds``
     - stream of both levels, banks left empty
     -
     - KLayout
   * - ``htree.tcl``
     - the H-tree script
     -
     - its hash, against the one the H-tree stage recorded
   * - ``tap_arrival_SS.rpt``, ``tap_arrival_FF.rpt``
     - arrival at the four lane clock pins and their spread
     - SS, FF
     -
   * - ``budgets.rpt``, ``budgets_1ghz.rpt``
     - each lane pin group, what drives it, and its worst slack in each placement, at each grade
     - SS, FF
     -
   * - ``idle_power.rpt``
     - idle and full-load power, their activity and the comparison with sign-off
     - TT
     -

The banks (``fakeregfile_64x64``) have no layout in the kit, so their cells are empty in every stream, and the integrator must merge the memory's own layout.
The parasitics come from the layout tool's extraction with the kit's rules, which hold a single RC model, so the three SPEF files of a level are the same extraction under the names of the corners they pair with.
They time slightly slower than the sign-off runs' own parasitics, so the lane's setup slack at SS at 850 MHz is +180.9 ps with them (hand-off) against +182.9 ps in its sign-off run.
The hand-off constraints are written by the timing tool from the project's constraints, with every port delay tied to a register pin, and carry ``set_propagated_clock``.

Estimates
---------

The banks have a typical timing and power view only.
The figures below rest on it and are therefore estimates until a characterised memory replaces the view.

.. list-table::
   :header-rows: 1

   * - figure
     - how it uses the bank view
   * - power of the lane (10.99 and 12.84 mW) and of the top (48.65 and 56.85 mW)
     - the banks' power comes from their typical view and the 1.2 or 1.412 mW each that the limits give
   * - static drop of both levels
     - the drop is computed at that power
   * - setup and hold slack inside the lane, at SS and FF
     - bank arcs are the typical ones derated by 10% each way

The lane's timing views do not rest on it, because their port arcs start and end at registers at the lane edge and pass through no bank.
The idle ratio of 2.6% leaves the banks out of both of its figures and does not rest on the bank view.

Limitations
-----------

Both levels pass sign-off at both grades (SIGNOFF PASS), and no item is left open.
The figures and views above have these limits:

- The banks have a typical view only, so the figures listed under Estimates are estimates.
- The sign-off deck runs on a sample of windows, 36 of the lane's 91 and 90 of the top's 448, and the rest of the layout was not checked. Markers of the rules that the kit's stock blocks also break are not judged (31,571 markers of 10 rules in the lane, 80,531 of 14 rules at the top).
- The kit has no LVS deck and no antenna rules. The streams' metal and vias were traced to the cells' pins, with no device extracted, and no antenna check was run.
- The kit's extraction rules hold a single RC model. The three SPEF files of each level in the hand-off are one extraction, and the slow and fast corners of sign-off share it too, so the corners differ in their cells alone.
- The hand-off has no abstract or timing view of the whole block (see Outline and pins).
- The hand-off's lane abstract is the flow's own with ``SYMMETRY Y`` added by ``make handoff`` (see Lane abstract).
- The top's gate-level runs simulate each lane as its routed netlist without fill and tap cells, the same netlist as the hand-off's ``vrf_lane.v``. That netlist has no assertions, so nothing inside a lane is judged in those runs, while the lane's own gate-level runs still judge it.
- Power comes from simulation without cell delays, so glitch power is left out.
