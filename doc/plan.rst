Dittany-VRF plan
================

Dittany-VRF is the tile-storage vector register file and outer-product unit of one core of a 96-core server processor.
It holds 32 vector registers of 2,048 bits and executes the matrix extension's tile instructions, which multiply two 16 x 16 INT8 tiles and accumulate into a 16 x 16 INT32 tile.
It is built in ASAP7 from four hardened lane partitions (``vrf_lane``) and a top level (``dittany_vrf``) whose own logic is the spine (``vrf_spine``), at 850 MHz and, from release 1.4, for a 1.0 GHz grade on the same layout (section The 1.0 GHz grade).
What is seen at the ports and registers is specified in the Dittany-VRF interface.
This document is the specification of the inside: data layout, schedule, units, clocking, floorplan and budgets.

Organisation
------------

Each lane holds a 512-bit slice of every register in four 1R1W 64 x 64 banks (``fakeregfile_64x64``) and a 4 x 4 array of INT8 multiply-accumulate cells.
The spine connects the lanes, orders the instructions and talks to the core.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``vrf_bank``
     - lane
     - wrapper of one ``fakeregfile_64x64``, with the project's own simulation model
   * - ``vrf_lane``
     - lane
     - bank ports, read and write routing, A, strip, initial-value and write-back registers, links, control registers
   * - ``vrf_mac_array``, ``vrf_mac``
     - lane
     - 4 x ``COLUMNS`` cells, each an 8 x 8 signed multiplier, a product register and a 32-bit accumulate
   * - ``vrf_prefix_adder``
     - lane
     - 32-bit parallel-prefix adder of the accumulate
   * - ``vrf_spine``
     - top
     - dispatch queue, scoreboard, sequencer, crossbar and gather, load-store path, completion queue, counters
   * - ``vrf_axi_regs``
     - top
     - AXI4-Lite slave and ``CTRL`` in the ``axi_clk`` domain
   * - ``vrf_clock_gate``
     - both
     - wrapper of the integrated clock gate cell
   * - ``dittany_vrf``
     - top
     - the spine and the four lanes

``COLUMNS`` is 4, the planned value; the first synthesis record in runs/ gives the count that kept it.
The bank map and the gather hold for 2 and 4, and 2 misses the sustained rate. Values 3, 5 and 6 would need another map.

Register slices and bank map
----------------------------

Lane L holds register bytes ``64L`` to ``64L + 63``, which are tile rows ``4L`` to ``4L + 3``.
In an accumulator group, lane L holds rows ``4L`` to ``4L + 3`` of C, row ``4L + i`` in register ``vd + i``.
Each lane therefore holds exactly the rows of A and C that its own array computes.

A lane's slice of register r is eight 64-bit words, word w being slice bytes ``8w`` to ``8w + 7``.
Word w is stored in bank ``(w div 2 + r) mod 4`` at address ``2r + (w mod 2)``.
Slot m of a read or write names bank ``(m + rot) mod 4``, so that with ``rot = r mod 4`` slot m holds words 2m and 2m + 1 of register r.

.. list-table:: Accesses of one lane in one cycle
   :header-rows: 1

   * - access
     - rot
     - address of slot m
     - data of slot m
   * - A half h of ``va``
     - ``va mod 4``
     - ``2 va + h``
     - row m, bytes 8h to 8h + 7
   * - strip word of ``vb``, row half e
     - ``vb mod 4``
     - ``2 vb + e``
     - row m, bytes 8e to 8e + 7
   * - initial value or write-back, group g, half h
     - ``g``
     - ``2 (vd + m) + h``
     - accumulators C(m, 4g + 2h) and C(m, 4g + 2h + 1)
   * - load or store transfer t of beat b
     - ``vr mod 4``
     - ``2 vr + t``
     - slots ``2 (b mod 2)`` and ``2 (b mod 2) + 1``: words ``4 (b mod 2) + t`` and ``4 (b mod 2) + 2 + t``

Every access touches at most one word of each bank.

Tile instruction schedule
-------------------------

With ``COLUMNS`` = 4 an instruction runs 64 cycles, t = 16g + k, with column group g from 0 to 3 and k from 0 to 15.
In cycle t cell (i, c) of lane L computes C(4L + i, 4g + c) += A(4L + i, k) x B(k, 4g + c).
The array is output-stationary: each cell keeps one 32-bit accumulator for a group.

B reaches the lanes as strips.
Strip g holds rows 0 to 15 and columns 4g to 4g + 3 of B, as four 128-bit beats; beat q holds rows 4q to 4q + 3, byte ``4i + c`` being B(4q + i, 4g + c).
Untransposed, beat q comes from lane q, which reads the 4-byte chunk ``g mod 2`` of the strip words with ``e = g div 2``.
Transposed, all four beats come from lane g, which reads chunk ``q mod 2`` with ``e = q div 2``, and the spine turns the beat's 4 x 4 bytes (the strided element gather).
Every beat is read in its own cycle, so that the four beats pass the links one after another with the same depth, and every lane receives every beat.

Operand path
^^^^^^^^^^^^

The operand path has a fixed depth and no arbitration.
Edges are counted from the bank read, the edge at which a bank samples its read address.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - bank output
     - lane, outer edge
   * - 1
     - up-link register
     - lane, spine-facing edge
   * - 2
     - spine input register
     - spine, next to the source lane
   * - 3
     - spine output register, after crossbar and gather
     - spine, next to the destination lane
   * - 4
     - down-link register
     - lane, spine-facing edge
   * - 5
     - strip register
     - lane, next to the array

The limit is 7, so two cycles remain as margin.
An assertion in the lane holds every strip beat to 5 edges from its bank read.

Command timing
^^^^^^^^^^^^^^

The spine drives every lane with one command word a cycle from its lane control registers (``ctl_*``) and one down-link word (``dn_data``).
A command is named by the spine edge S at which it enters those registers.
The lane registers it at S + 1 and acts on it as follows.

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - bank read
     - bank read at S + 2; destination register (A, initial value or up-link) written at S + 3
   * - bank write
     - bank written at S + 2 with the write-back register or with ``dn_data`` of the same S
   * - strip write
     - strip register beat written at S + 2 with ``dn_data`` of the same S
   * - multiply-accumulate step k
     - operand registers at S + 2, product registers at S + 3, accumulators at S + 4; a last step also loads the write-back register at S + 4

A strip beat read at S reaches the spine input register at S + 4 and the spine output register at S + 5.

Per-instruction schedule
^^^^^^^^^^^^^^^^^^^^^^^^

An instruction's schedule is fixed at its start T0, the spine edge of its first multiply-accumulate step.
All offsets are from T0, and each line applies to every lane unless a lane is named.

.. list-table::
   :header-rows: 1

   * - offset
     - command
   * - -12, -11
     - A read, half h = 0, 1, into A buffer ``abuf``
   * - 16g - 10 + q
     - strip read of beat q of group g: lane q untransposed, lane g transposed
   * - 16g - 5 + q
     - strip write of beat q into strip buffer ``g mod 2``
   * - 16g - 4 + h
     - initial-value read of group g, half h
   * - 16g + k
     - multiply-accumulate step k of group g, from A buffer ``abuf`` and strip buffer ``g mod 2``
   * - 16g + 18 + h
     - write-back of group g, half h
   * - 69
     - the last word is written: the instruction finishes

A ``TMMA`` starts at its issue when no other ``TMMA`` is executing.
Otherwise its context waits and starts when the one executing reaches offset 52, or at its issue if that is later, so a stream starts one every 64 cycles.
The next instruction's A reads (offsets 52, 53 of the current one) and first strip (54 to 57) fall where the current one has no read, and its steps follow the current one's last.
The initial-value register is consumed by the accumulate of step 0 (offset 16g + 4), and refilled for the next group at 16g + 15; the write-back register is loaded at 16g + 19 and emptied by 16g + 21.
A ``TMMA`` of the same group behind another reads group g's initial value at least 40 cycles after the older one wrote it back.

Per 16-cycle group each lane's banks see at most 8 read cycles (4 strip, 2 initial value, 2 A) and 2 write cycles.
Relative to the start of a group, strip beats occupy the down-links at offsets 11 to 14, and write-backs the bank write ports at 2 and 3.

Load and store transfers
^^^^^^^^^^^^^^^^^^^^^^^^

A load beat moves to its lane as two down-link transfers, each writing two banks.
It is sent in a cycle in which that lane's down-link and write command are free of the ``TMMA`` schedule.
A store beat is read from its lane as two transfers, each reading two banks, in cycles in which that lane's read command is free.
Store words pass the up-link and the spine input register into the store beat buffer, which absorbs back-pressure from the store port; the store engine reads only when the buffer has room.
So an operand never waits, and two loads fit in each 64-cycle instruction.

Lane interface
--------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``clk``
     - 1
     - in
     - lane clock from its H-tree tap
   * - ``clk_en``
     - 1
     - in
     - enable of the lane clock gate
   * - ``rst_n``
     - 1
     - in
     - distributed reset, synchronous, active low
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 5 each
     - in, out
     - scan chains
   * - ``ctl_rd_en``
     - 4
     - in
     - read enable of each bank
   * - ``ctl_rd_addr``
     - 24
     - in
     - read address of bank b at bits ``6b + 5`` to ``6b``
   * - ``ctl_rd_rot``
     - 2
     - in
     - rot of the read
   * - ``ctl_rd_dest``
     - 2
     - in
     - 0 none, 1 A register, 2 initial-value register, 3 up-link
   * - ``ctl_rd_half``
     - 1
     - in
     - A or initial-value half h
   * - ``ctl_rd_buf``
     - 1
     - in
     - A buffer
   * - ``ctl_rd_store``
     - 1
     - in
     - up-link of a store transfer; else of a strip beat
   * - ``ctl_rd_sel``
     - 1
     - in
     - strip: chunk of each slot's word; store: slot pair
   * - ``ctl_wr_en``
     - 4
     - in
     - write enable of each bank
   * - ``ctl_wr_addr``
     - 24
     - in
     - write address of bank b at bits ``6b + 5`` to ``6b``
   * - ``ctl_wr_rot``
     - 2
     - in
     - rot of the write
   * - ``ctl_wr_load``
     - 1
     - in
     - data from ``dn_data``; else from the write-back register
   * - ``ctl_wr_sel``
     - 1
     - in
     - load: slot pair; write-back: half h
   * - ``ctl_strip_we``
     - 1
     - in
     - write ``dn_data`` as a strip beat
   * - ``ctl_strip_beat``
     - 2
     - in
     - beat q
   * - ``ctl_strip_buf``
     - 1
     - in
     - strip buffer
   * - ``ctl_mac_en``
     - 1
     - in
     - a multiply-accumulate step
   * - ``ctl_mac_k``
     - 4
     - in
     - step k: A column and strip row
   * - ``ctl_mac_first``
     - 1
     - in
     - step 0: accumulate onto the initial value
   * - ``ctl_mac_last``
     - 1
     - in
     - step 15: load the write-back register
   * - ``ctl_mac_abuf``
     - 1
     - in
     - A buffer
   * - ``ctl_mac_sbuf``
     - 1
     - in
     - strip buffer
   * - ``dn_data``
     - 128
     - in
     - down-link word
   * - ``up_data``
     - 128
     - out
     - up-link word

Every ``ctl_*`` and ``dn_data`` input is registered at the lane edge, and ``up_data`` comes straight from the up-link register.
The write-back register holds rows 0 to 3 of the group, row m half h being C(m, 4g + 2h) in bits 31:0 and C(m, 4g + 2h + 1) in bits 63:32.
A write-back writes bank b with row ``(b - rot) mod 4``, half ``ctl_wr_sel``.
A load transfer writes slot ``2p`` with ``dn_data[63:0]`` and slot ``2p + 1`` with ``dn_data[127:64]``, p being ``ctl_wr_sel``.
A store read sends slot ``2p`` on ``up_data[63:0]`` and slot ``2p + 1`` on ``up_data[127:64]``, p being ``ctl_rd_sel``.
A strip read sends chunk ``ctl_rd_sel`` (bits 31:0 or 63:32) of slot m's word on ``up_data[32m + 31:32m]``.
A strip write puts ``dn_data`` byte ``4i + c`` into strip row ``4q + i``, column c.

The lane decodes nothing else: every address, rotation and destination comes from the spine, which knows the schedule.

Sequencer
---------

Dispatch queue
^^^^^^^^^^^^^^

Four entries, in order, written from the dispatch port register.
The head is decoded, checked for errors and offered to the scoreboard.

Scoreboard
^^^^^^^^^^

There are four execution slots: two ``TMMA`` contexts, one load and one store.
Each slot keeps a read mask and a write mask of the 32 registers, and a ``TMMA`` context keeps its A read mask and B read mask apart, so that ``va`` equal to ``vb`` stays held until the last strip read.
A new instruction is compared with the OR of the masks of all slots in flight, all of which are older, by the rules of the Dittany-VRF interface.
A ``TMMA`` issues into a free context as soon as it has no conflict, and its masks are set at its issue, so they hold younger instructions while the context waits for its start.
The same-group exception compares the group alone: a ``TMMA`` may issue behind a ``TMMA`` context whose write mask equals its own, when the older context's read masks do not meet the new group and the new one's reads do not meet any write mask.
Masks clear as follows.

.. list-table::
   :header-rows: 1

   * - mask
     - clears at
   * - ``TMMA`` A read
     - the bank read of A half 1 (offset -9)
   * - ``TMMA`` B read
     - the bank read of the last strip beat (offset 43)
   * - ``TMMA`` write
     - the last write-back (offset 69)
   * - ``LOAD`` write
     - the last word written
   * - ``STORE`` read
     - the bank read of the last transfer

A newer instruction acts on a cleared register only several cycles after the clearing edge, because its own first access is at least two edges after its issue.

Completion queue
^^^^^^^^^^^^^^^^

Five entries, one for each instruction that can be in flight (two ``TMMA``, a ``LOAD``, a ``STORE`` and a refused one).
Finishes are entered at the edge after they occur, in the fixed order ``TMMA`` contexts, ``LOAD``, ``STORE``, refused, and one entry leaves a cycle into the completion port register.
A refused instruction issues by the rule of the interface (Dittany-VRF interface, Dispatch), so the queue always has room for every finish.
With at most five entries the largest lag from finish to report is 6 cycles.

Crossbar and gather
^^^^^^^^^^^^^^^^^^^

The spine input register of each lane takes its ``up_data`` every cycle in which a read of that lane's up-link is due.
A strip beat passes the gather, which for ``TMMA.T`` sets output byte ``4i + c`` to input byte ``4c + i``, and is broadcast to every lane's spine output register together with the strip write command.
A load transfer is placed in its lane's spine output register together with its bank write command.
The two never meet, because the load engine only sends in a cycle that the strip beats leave free.

Load-store path
^^^^^^^^^^^^^^^

The load port register holds one beat, which leaves as two transfers, so the port takes at most one beat every two cycles.
The store beat buffer holds two beats, filled from the spine input registers, and drives the store port register.
The load port register loads at every edge at which ``lsu_ld_ready`` is high, whether a beat comes or not, so that its enable comes from the ready register and not from the port (section The 1.0 GHz grade).

Control registers and counters
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The AXI4-Lite slave and ``CTRL`` are in the ``axi_clk`` domain.
The counters are in the ``clk`` domain and count events only.
The slave reads a counter as one word at an ``axi_clk`` edge, a synchronous crossing that is timed, and ``COUNT_EN`` crosses the other way as a level.

Status error flag
"""""""""""""""""

Release 1.3 added ``STATUS.ERROR`` and moved the revision in ``ID`` from 0x01 to 0x02 (Dittany-VRF interface, Control registers).
It was made in the metal layers alone on the 1.2 layouts, from spare cells, by a stage that lives on at commit d6c5343.
From release 1.4 the logic is part of the RTL, and its four registers are scan flops in the chains like every other functional flop.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - holds
   * - ``u_axi_regs.write_clear_q``
     - ``axi_clk``
     - ``s_axi_wdata[1]`` of the offered write
   * - ``u_counters.error_clear_seen``
     - ``clk``
     - the clear request one ``clk`` cycle late
   * - ``u_counters.error_flag``
     - ``clk``
     - ``STATUS.ERROR``
   * - ``u_axi_regs.error_seen_q``
     - ``axi_clk``
     - ``ERROR`` as sampled at the edge that takes a read

``ERROR`` is set when the completion port reports a refused instruction, whatever ``COUNT_EN`` holds, and ``rst_n`` clears it.
The clear request is the write take, a decode of ``write_addr_q`` to 0x008 and ``write_clear_q``, all registers of the ``axi_clk`` domain.
It is high for the whole ``axi_clk`` cycle that ends with the edge that takes the write, so the ``clk`` side sees it at two edges: the one in the middle of that cycle and the one that takes the write.
``error_clear_seen`` is low at the first of them, because a take is never followed by another in the next cycle, and high at the second.
The flag is cleared only where both are high, so the clear acts exactly at the edge that takes the write, and a set at that edge wins.
This crossing is a pulse one ``axi_clk`` cycle long, where the plan's other crossings are levels or toggles.
Release 1.4 keeps it, because the status run of the bench covers it at both edges and a toggle would add three flops for no change at the ports.
The assertion ``clear_request_length`` in ``vrf_counters`` holds the request to two ``clk`` edges.
The read path samples ``ERROR`` into ``error_seen_q`` at the edge that takes the read, as ``busy_seen_q`` samples ``BUSY``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 850 MHz, 1176 ps, or 1.0 GHz, 1000 ps
     - 100 MHz
   * - ``axi_clk``
     - ``axi_clk``
     - 425 MHz, 2352 ps, or 500 MHz, 2000 ps
     - 100 MHz

Setup uncertainty is 35 ps, hold uncertainty 8 ps, and on-chip variation 5% early and late.
Paths between the two clocks are timed as synchronous.

Port budgets
^^^^^^^^^^^^

Port delays count from the mean clock arrival at the port registers.
Drivers are BUFx2_ASAP7_75t_R and loads 4 fF.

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
   * - ``rst_n``, scan ports of ``clk`` chains
     - ``clk``
     - 588, or 500 at 1.0 GHz
     - 588, or 500 at 1.0 GHz
   * - ``axi_rst_n``, scan ports of the ``axi_clk`` chain
     - ``axi_clk``
     - 1176, or 1000 at 1.0 GHz
     - 1176, or 1000 at 1.0 GHz
   * - every port in ``shift`` mode
     - its clock at 10 ns
     - 2000
     - 2000

The resets and scan ports have no budget in the requirements, so the core is assumed to drive them from a register within half a period of its clock.
Minimum delays are 0.
Since release 1.8 the functional modes time only the hold of the scan ports (section Scan ports in the functional mode).

Sign-off refers the top's ports to the mean over the spine's registers, and flat timing to the mean over both levels' registers, most of them in the lanes.
The top's repair takes the second, with each lane's registers at its tap plus the tree latency of its view.
At FF that mean lies about 11 ps ahead of the top's own, so hold at the ports is repaired against the earlier launch, with no further margin on the minimum input delays.
Release 1.3 lowered them by 10 ps more, which left the load and store port paths of the first 1.0 GHz top with about 50 ps of hold at FF and 5 to 16 ps short of setup at SS.

Every lane input comes from a spine register and every lane output goes to one, a cycle each way through the channel.
The spine side (clock to output, its logic and the channel wire) is given 40% of the cycle, 470 ps, and a further 100 ps, the skew limit of the ``clk`` domain, covers the difference between spine and lane clock arrival.
So every lane input has an input delay of 570 ps and every lane output an output delay of 570 ps, which leaves the lane 1176 - 35 - 570 = 571 ps for each registered port path.
The same set holds in all four placements, because the lane's ports all face the spine and the right pair is a mirror of the left.
Hold between spine and lane is left to flat timing.

Reset distribution
^^^^^^^^^^^^^^^^^^

``rst_n`` is registered once at the port; that register resets all of the spine, so the reset acts on the spine and its port registers at the same edge, A + 1.
The four handshake output registers (``disp_ready``, ``lsu_ld_ready``, ``lsu_st_valid`` and ``cmpl_valid``) also take the port's ``rst_n`` itself into their synchronous reset, so they are low in the cycle after edge A and no transfer is taken at A + 1.
``lsu_ld_ready`` and ``lsu_st_valid`` sit behind the load and store engines' clock gates, whose load-store enable is therefore on while the port's ``rst_n`` is low, as well as during reset and while a ``LOAD`` or ``STORE`` is in flight or at the queue head, so the gates pass edge A from any state.
Each take inside the spine is decoded from those registers, which are the port values, and the completion that the queue releases at edge A is not shown, so the event counters and ``STATUS.ERROR`` count and flag the completion that ``cmpl_valid`` shows (``report_shown``) and not the queue's release.
``rst_n`` arrives half a period into the cycle, which leaves it 465 ps at 1.0 GHz (553 ps at 850 MHz) after the clock uncertainty, less the lead of the capturing register's clock on the port reference (the counters are clocked about 75 ps ahead of it).
It now reaches 134 registers in place of one, and its path into the 32-bit counters' enables is the longest of them (about 15 ps of slack at 1.0 GHz in the layout's own timing).
The outputs stay registered, with only the inverter behind the scan flop's QN and buffers after the register, so their budgets and the port skew are measured as before.
Two further registers carry it to each lane's ``rst_n``, and the lane registers it once more, so the lane's control flops are reset from edge A + 4 on.
Let Z be the first edge at which ``rst_n`` is sampled high again; the lane reset registers release at Z + 3.
The lane clock enables are forced on from A + 1 to edge Z + 6, so that the lanes see both the reset and its release, and ``disp_ready`` rises at Z + 6, so no command reaches a lane still in reset.
The minimum length of 8 cycles covers the port register, the two distribution registers, the lane register, the clock gate's latch and the three-stage multiply-accumulate pipeline behind it.

``axi_rst_n`` is registered once at its port and resets the slave and ``CTRL`` from edge A + 1 on; 4 cycles of ``axi_clk`` cover it.
The slave's ready and response valid registers take the port's ``axi_rst_n`` into their synchronous reset as well, so they are low after edge A.
A write is taken at the edge after its ready register rises, so a ready held low at edge A takes no write, and neither ``CTRL`` nor the clear request to ``STATUS.ERROR`` can change at A + 1.

Clock gating
^^^^^^^^^^^^

Each lane has one integrated clock gate at its clock pin, enabled by the spine's lane enable.
The enable is on while any instruction is in flight, during reset and its settling cycles, and off otherwise.
While idle only the dispatch port register, the reset registers and the ``axi_clk`` slave run.

Behind that gate, synthesis turns the enables of the lane's registers into ICGx1 gates, 618 of them for 4,240 of the 4,463 lane flops in release 1.4 (588 for 4,032 of 4,256 before the multiplier's change).
The other 223 flops load every cycle (link, address and enable registers) and sit on the lane gate's own tree with the banks.
In the spine synthesis adds gates only outside its two RTL gates, 82 for 518 bits.
Gates behind those two as well (391 for 2,602 bits) took about 0.6 mW off the spine, but the spine's tree then spread its registers' arrivals by about 60 ps more, and the flat ``clk`` skew rose to 88 ps, with hold buffers at 11.7% of the top's cells, so they were left out (run record Gates behind the lane gate and the smaller outlines (release 1.1)).
Every gate's test enable is ``scan_en``, so the shift mode clocks every flop.

Each bank port has a gate of its own in the bank wrapper, enabled by that port's enable register (``read_enable`` or ``write_enable`` of the bank), so a port is clocked only in the cycles that read or write it.
The wrapper's ICGx2 is swapped for an SLVT ICGx5 when the tree is built, because a port's clock pin loads 25 fF, on which the ICGx2 gave 204 ps of slew at SS, and an RVT ICGx5 clocked the port 16 ps after its address registers at FF.
The register file keeps its enable pins, so the gates change its power and not its function.
The enable registers are free flops on the lane gate's tree, loaded in every cycle, so they never wait on the port gate that they open.
An enable launched at one edge is latched by the gate while the clock is low, and the gate passes the next edge exactly when the register file would have sampled the enable high at it.

A clock pin of the register file takes 1.345 pJ on each edge by its Liberty view.
On the workload the lane gate is open in 75.2% of the cycles, so a port clocked in each of them draws 1.720 mW, and the eight ports drew 13.76 mW of the lane's 22.91 mW in release 1.1.
Each bank reads in 11.1% and writes in 8.4% of all the workload's cycles (14.7% and 11.2% of the cycles in which the lane runs).
Gated, the ports were expected to draw 1.78 mW in all and the lane 10.93 mW (run record Bank clock gates and spare cells (release 1.2)).
The schedule's bound is 8 reads and 2 writes in 16 cycles, since a tile instruction writes 8 accumulator words to each bank of a lane in 64 cycles, so at full rate a bank draws 1.43 mW on its clock pins.

The smallest gated group is 4 bits.
A gate replaces the hold multiplexer of each bit behind it, 0.087 to 0.131 um2 a bit by the library's multiplexer cells.
The gate costs 0.26 um2 and the tree builder puts a leaf buffer of about 0.22 um2 behind it, so the area breaks even between 3.7 and 5.7 bits.
The bound hardly binds, because the lane's enables all cover more than 4 bits (synthesis leaves none ungated) and the spine leaves 30 bits in small sets.
Over the whole lane the gated netlist is 3,385.5 um2 with the banks against 3,881.8 um2 with multiplexers.
In power a gate and its buffer cost about one flop's clock pin in each cycle the gate is open, while each bit behind it saves its clock pin in each cycle the enable is off.
A small group whose enable is on in most cycles can therefore cost power, so the workload decides.
On the workload at TT the lane draws 22.91 mW with the gates against 25.57 mW without them, 0.98 mW of it sequential against 3.36 mW.

A gated flop's clock passes the lane gate, the tree to the gate, the gate and its leaf buffer.
At SS the gate and its buffer take about 60 ps of the lane tree's 330 ps share of the insertion budget, the gates' clock pins being reached at 174 ps on average and the gated flops at 234 ps by the flow's timer.
The tree builder balances the gated branches against the free ones, and in release 1.1 the 4,032 gated flops (220 to 246 ps) and the 224 free flops (215 to 241 ps) arrived together.
The bank ports are clocked ahead of the flops, which helps their 50 ps hold at the inputs, by 56 to 68 ps against the flops' mean in the final lane by the tree stage's timer (section Clock tree).
Sign-off gives the lane a mean arrival of 277 ps at SS (260 ps in release 1.1, 220 ps in release 1.0) and a skew of 21.5 ps, and the top balances to the lane's view latency.
In flat timing the bank ports are the earliest sinks of ``clk``, about 50 ps ahead of the earliest flop, so they set the flat skew (80.3 ps, the flops alone within 30.0 ps).

Each gate is placed by global placement among its registers, since it drives them and no other cell: in the final lane a gate lies 0.9 um from the centre of its registers at the median and 28.3 um at the most.
A gate's enable must settle before the rising edge at its clock pin, like a flop's data input, and is timed so in both modes.
In the shift mode ``scan_en`` holds every gate open, the bank port gates included, so the banks are clocked at every shift edge as in release 1.1 and read and write as the shifted enable registers say.
Their contents are therefore not kept across a scan load, and test patterns treat the bank outputs as unknown.

Scan
^^^^

Scan is full, with synchronous resets only, because no ASAP7 scan flop has an asynchronous reset.
Chains stay within one clock domain and one partition, at most about 1,200 flops each.
Each lane has five chains, on ``scan_in[4:0]`` and ``scan_out[4:0]``.
At the top, ``scan_in[5L + n]`` and ``scan_out[5L + n]`` are chain n of lane L, bits 20 to 23 are the spine's ``clk`` chains and bit 24 the ``axi_clk`` chain.
Every clock gate's test enable is ``scan_en``.

``scan_en`` reaches its sinks through a planned buffer tree at each level, built after global placement.
The sinks are halved by position across their longer side until no group holds more than 24, and each group gets a BUFx4 at its centre.
Those buffers are grouped the same way, at most 8 to a BUFx8 (20 at the top until release 1.6), until the port buffer, a BUFx12f, drives the rest.
The lane took 16 to a branch until release 1.4, whose wider lane left the port buffer's net to the branches 0.396 ns of slew at SS, against a limit of 0.32 ns.
Each lane's ``scan_en`` pin has a BUFx4 of its own beside it, which joins the top's grouping like a leaf buffer.
A lane's tree is then 4 buffers deep and the top's 3 deep to every sink and lane pin, so a lane flop sits 7 buffers below the port.
The tree's nets are kept out of timing repair, which may still size its buffers (the lane's end as BUFx2 and BUFx3), and the final stage of each level reports the depth to every sink.

Floorplan
---------

The outline is a rectangle with the spine on its vertical centerline.
Two lanes are stacked on each side with a plain channel between them, and the right pair is the left pair mirrored about the vertical axis.
Lanes 0 and 1 are on the left, lane 0 at the bottom; lanes 2 and 3 on the right, lane 2 at the bottom.
Each lane's four banks form one column on its outer edge, turned so that their pins face inward, and its link pins lie on its spine-facing edge.
The spine's load-store path and port registers sit at the south end, the crossbar at the height of the lane links.

The lanes route signals on M2 to M5 and the top on M2 to M7, and M8 and M9 carry power.
M1 is left to the cells' pins, which the router reaches through V1, because a routed M1 wire that meets a pin beside the cell's V0 cut breaks rule V0.M1.AUX.3.
A scripted stage after detailed routing finds any signal wire left below M2 and routes its net again.

.. list-table:: Sizes of release 1.4, from the synthesis for 1.0 GHz
   :header-rows: 1

   * - item
     - size
   * - lane netlist
     - 15,464 cells, 4,463 flops, 618 ICGx1, 8 bank port gates and the pin gate, 3,584.6 um2 with the banks
   * - lane die
     - 61.236 x 122.040 um (core 60.156 x 120.960 um, four bank pitches of 30.24 um)
   * - lane utilization
     - 54.0% at the start, cells as scan twins and banks over the core (54.4% with the taps)
   * - spine
     - 33.534 um wide, the full height
   * - south band under the lanes
     - 19.44 um, for the load-store path and the port registers
   * - channel between stacked lanes
     - 9.72 um
   * - top die
     - 157.086 x 278.640 um

The lane core is four bank pitches high, and its width follows from the synthesized area (flops counted as their scan twins) at 54%.
The first synthesis, without gates behind the lane gate, gave 21,324 cells and a core 64.476 um wide.
The gates replace most of the hold multiplexers, so the lane is 7.5 um narrower on the same function and the same rate (``COLUMNS`` stays 4).
Release 1.3's lane was 57.996 um wide, and synthesis for 1.0 GHz with the carry-save multiplier makes it 61.236 um.
The top die keeps the width of release 1.3, 157.086 um, which was two lanes and a 40 um spine, so the spine now takes what the wider lanes leave, 33.534 um.
The top die is two lanes, a channel and the south band high.
Its height is 2 x 0.54 + 19.44 + 2 x 122.04 + 10.8 + 2.16 = 277.56 um, rounded up to the 2.16 um step of rows and M4 tracks, 278.64 um.
The upper lanes' origin is rounded down to the same step, so the channel is 9.72 um and the north margin 3.24 um.
A lane's clock pin is on M4 in the middle of its east edge, 61.02 um above its origin, so the taps of each pair are level and mirrored.
Each lane has 351 pins on its east edge (M4, 122 um), the same count and edge length as before, and the top's 753 ports share the middle half of its south edge, 78.5 um on M3 and M5.

Power grid
^^^^^^^^^^

A lane's grid is M1 and M2 rails under M5 straps of 0.312 um, a VDD and a VSS strap in every 5.4 um, which are its supply pins.
The straps cross the banks' M4 supply pins with vias whose M4 stays inside the pin, because a shape of the pin's full 0.096 um height breaks rule M4.W.3.
The top adds M8 and M9 straps of 1.6 um, one of each rail every 5.4 um on both layers, joined to the lanes' M5 pins by one via array per stack of at most seven cut rows, so that no M6 pad exceeds the rule's 0.64 um.
The mesh was sized for the 102 mW that the lanes drew in release 1.0 against the top's share of 2% of static drop (run record Static drop at the top).
Since the bank ports are gated (release 1.2) a lane draws about 11 mW on the workload at 850 MHz and about 13 mW at 1.0 GHz, so the mesh carries about half the current that it was sized for at either grade.
The drop counts each bank at the figure of the grade's limits, 1.2 mW at 850 MHz and 1.412 mW at 1.0 GHz, on top of what its view states.
The top is fed from the core's bump array, a 16 um bump of each rail every 50 um in each direction.

Clock tree
^^^^^^^^^^

The clock enters at the middle of the south edge and runs up the spine on M7 to one root at the centre of the four lane clock pins.
From the root an M7 wire runs up and down the centreline to a branch buffer level with each lane pair, and an M6 wire runs from each branch buffer to two tap buffers, each beside one lane's clock pin, at mirrored positions.
Every net of the H therefore joins mirrored points on one straight line, which keeps the router from laying its halves apart (see the lecture notes on adders, parallel prefix and H-tree layout, section 2.4, for the recursive H layout).
The script finds the lanes and their pins by query and stops if the lanes are not level or not mirrored.
The H's nets are routed at double spacing and default width, because the M6 and M7 width table holds no width between 0.032 and 0.16 um and the router lays a wider rule at the least width.

Inside a lane the tree is built under the lane's clock gate and through the gates behind it.
The bank port gates are taken off the tree first, and each is then hung on the clock net, on the branch of the leaf buffer nearest its port's clock pin that drives free flops or gates, from which its port is clocked nearest 55 ps ahead of the flops' mean arrival by the flow's timer at SS, and placed 1.5 um from that pin.
The tree stage stops if a port lands more than 15 ps from that target.
The tree's levels lie about 60 ps apart and every port lands on the same level, the parent net of the leaves, 56 to 69 ps ahead of the flops' mean, which balances the eight ports against each other and keeps them ahead of the flops at FF as well, for their 50 ps input hold.
A leaf behind a gate never serves, since it would clock the bank by another register's enable.
The spine's own tree grows from a tap at the root, and both it and the ``axi_clk`` tree are lengthened by delay cells to the latency of the taps plus a lane's tree.

Spare cells
^^^^^^^^^^^

Both levels carry sets of spare cells, so that a later functional change can be made in the metal layers alone.
A set holds the ten cells below and a TIELOx1, whose output holds every input of the set low, the flop's clock included.
The outputs are left open.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - use in a change
   * - ``inv_a``, ``inv_b``
     - INVx1
     - polarity, and the select of the multiplexer built from ``ao22``
   * - ``buf``
     - BUFx2
     - drive or delay on a changed net
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - gating and simple terms
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - inverting and-or and or-and terms of four inputs
   * - ``ao22``
     - AO22x1
     - a 2:1 multiplexer with ``inv_a`` on the select, since the library has no multiplexer cell
   * - ``xor2``
     - XOR2x2
     - compare and parity bits; the x2 is narrower than the x1 in this library (0.594 against 0.648 um)
   * - ``flop``
     - DFFHQNx1
     - a new state bit; it is the plain flop, so the scan swap never takes it

Every cell is of a size that the flow may use, since the xp sizes are barred from it.
A set is 4.644 um of row, 1.254 um2 with its tie.

The sets are added after global placement, once the chains are stitched and the ``scan_en`` tree is built.
The free rows, outside blockages and macros, are joined into rectangular areas, and each area is divided into equal tiles no larger than the level's pitch, with one set at the centre of each tile.
The cells of a set are put side by side in the row under the centre, and detailed placement legalizes them with the rest.
A set is named ``spare_R_C`` by the row R and column C of its centre among all set centres of the level, counted from the south-west, and its cells ``spare_R_C_KIND`` (``spare_R_C_tie`` for the tie, which drives net ``spare_R_C_low``).
Every spare cell and tie net is under dont_touch, so that repair neither removes, resizes nor splits them.
The flop's clock pin is on the tie net, so the tree builder never reaches it, and no spare is on ``scan_en`` or in a chain.
A change that takes a spare must first clear dont_touch on the spare and on its tie net, because the database refuses to rewire either while it is set.

The spare cells are 1 to 2% of the level's other standard cells, both counted on the same final layout (ties, fill and taps left out), as the own check ``spares`` counts them.
The lane has one area, east of the bank column and of the 3.24 um strip beside it that the floorplan keeps at half density for the hold buffers of the bank inputs (the hold room).
The top has two, the south band and the spine above it.

.. list-table:: Sizes from runs 25 and 27 (record Spare cells in both levels), cell counts from the release 1.2 layouts
   :header-rows: 1

   * - item
     - lane
     - top (spine and south band)
   * - other standard cells of the final layout (release 1.2)
     - 17,242
     - 19,445
   * - pitch (x by y)
     - 14.4 by 13.5 um
     - 21.6 by 21.6 um
   * - areas
     - 43.04 x 120.96 um
     - band 156.01 x 15.66 um, spine 37.85 x 261.90 um
   * - tiles
     - 3 x 9 of 14.35 x 13.44 um
     - band 8 x 1 of 19.50 x 15.66 um, spine 2 x 13 of 18.93 x 20.15 um
   * - sets
     - 27
     - 34
   * - spare cells (with ties)
     - 270 (297)
     - 340 (374)
   * - share of the other standard cells
     - 1.57%
     - 1.75%
   * - farthest placed cell from a set's centre, limit
     - 18.0 um
     - 20.5 um

A cell inside a tile lies at most half a tile from its centre in each direction, 7.17 + 6.72 = 13.9 um in the lane, 9.47 + 10.07 = 19.5 um in the spine and 9.75 + 7.83 = 17.6 um in the band (Manhattan).
The hold room lies outside every area, so a cell there can lie 13.9 + 3.24 = 17.1 um from a set.
About 1 um more covers the legalizer's move of a set, which gives the limits in the table (``spare_reach`` in each level's configuration).
The own check ``spares`` holds these limits on the final layouts, and holds every set's centre within a quarter of the level's smaller pitch (3.38 um in the lane, 5.40 um at the top) of its planned centre.

The 1.0 GHz grade
-----------------

The processor's faster bin runs its cores at 1.0 GHz and needs this block at that clock, in the same outline and with the same pins.
From release 1.4 both levels are built for the grade, and the one layout of each level is signed off twice, against the specification's 850 MHz limits and against the grade's.

.. list-table::
   :header-rows: 1

   * - limit
     - 850 MHz
     - 1.0 GHz
   * - ``clk`` period
     - 1176 ps
     - 1000 ps
   * - ``axi_clk`` period
     - 2352 ps
     - 2000 ps
   * - ``shift`` mode, both clocks
     - 10 ns
     - 10 ns
   * - uncertainty, setup and hold
     - 35 and 8 ps
     - 35 and 8 ps
   * - input delay of ``disp_valid``, ``disp_instr``
     - 530 ps
     - 530 ps
   * - output delay of ``disp_ready``, ``cmpl_*``
     - 470 ps
     - 470 ps
   * - input and output delay of ``lsu_*``
     - 590 ps
     - 590 ps
   * - input and output delay of ``s_axi_*``
     - 940 ps
     - 940 ps
   * - ``rst_n`` and the ``clk`` scan ports, half the period
     - 588 ps
     - 500 ps
   * - ``axi_rst_n`` and the ``axi_clk`` scan ports, half the period
     - 1176 ps
     - 1000 ps
   * - bank power on the drop
     - 1.2 mW
     - 1.412 mW
   * - power on the workload at TT, lane and top
     - 16.0 and 70.0 mW
     - 18.8 and 82.3 mW

Every other limit is the same at both grades.
The port delays of the specification stay in picoseconds, because the core's paths are no shorter at the same corner, so the block's share of a ``clk`` port path shrinks by the whole 176 ps and that of an ``axi_clk`` port path by 352 ps.
The resets and scan ports have no budget in the specification, and the core is assumed to drive them from a register within half a period of its clock at either grade (section Port budgets), which the integration notes give as part of the clock contract.

.. list-table:: Time left to the block on a port path, after the external delay and 35 ps of uncertainty
   :header-rows: 1

   * - ports
     - 850 MHz
     - 1.0 GHz
   * - ``disp_valid``, ``disp_instr``
     - 611 ps
     - 435 ps
   * - ``disp_ready``, ``cmpl_*``
     - 671 ps
     - 495 ps
   * - ``lsu_*``
     - 551 ps
     - 375 ps
   * - ``s_axi_*``
     - 1377 ps
     - 1025 ps
   * - ``rst_n``, scan ports of ``clk`` chains
     - 553 ps
     - 465 ps
   * - ``axi_rst_n``, scan ports of the ``axi_clk`` chain
     - 1141 ps
     - 965 ps

Lane budgets
^^^^^^^^^^^^

At 1.0 GHz the set is 395 ps for the lane side, 470 ps for the spine side, 100 ps of skew and 35 ps of uncertainty, which sum to the period.
The spine side and the skew are those of 850 MHz, so the lane's input and output delays stay 570 ps.
``clk_en`` is the one exception, with 495 ps for the lane side and 370 ps for the spine side, an input delay of 470 ps.

The split comes from the links of the 1.3 layouts (run record Setup shortfall of the 1.3 layouts at 1.0 GHz).
The largest lane part of a registered link path is 231 ps (``up_data``), and the largest spine part is 423 ps (``up_data``, with the channel wire counted to the spine).
The lane's clock gate takes ``clk_en`` at the tap, about 245 ps ahead of the lane registers, so counted against those registers its lane part is about 340 ps.
395 ps leaves 164 ps over the largest register path, and 470 ps leaves the spine 47 ps over its largest part.
``clk_en`` took 324 ps on the spine side, so 370 ps leaves it 46 ps, and its 495 ps on the lane side leave about 155 ps over its 340 ps.
The first 1.0 GHz lane, with 395 ps for ``clk_en`` too, missed at the gate's enable by 11.4 ps after routing, while every other port path had 125 ps or more.
The same set holds in all four placements, for the reason given in section Port budgets.

Shortfall by class
^^^^^^^^^^^^^^^^^^

The routed 1.3 layouts, timed flat with the 1.0 GHz constraints before any change, miss setup at SS in three classes (run record Setup shortfall of the 1.3 layouts at 1.0 GHz).

.. list-table::
   :header-rows: 1

   * - class
     - worst setup
     - failing endpoints
     - where the time goes
   * - load and store inputs
     - -107.3 ps
     - 528
     - ``lsu_ld_valid`` fans out to the enables of the 256-bit load port register (176 ps), and ``lsu_st_ready`` to those of the store port register
   * - spine, register to register
     - -105.0 ps
     - 160
     - the 32-bit event counters, whose increment synthesis for 850 MHz made a ripple of 19 gates, and the scoreboard's hazard compare into the dispatch queue's write enable (-91.3 ps)
   * - lane, register to register
     - -40.8 ps
     - 228
     - the multiplier: 138 ps of operand fan-out to the four cells of a row or column, partial products, a carry-save tree and the carry chain
   * - lane links, both directions
     - +248.9 ps
     - 0
     - channel wires and the link registers
   * - every other class
     - +7.8 ps or more
     - 0
     -

Changes for the grade
^^^^^^^^^^^^^^^^^^^^^

The fixed latencies stay: an operand read reaches a multiplier in any lane within 7 cycles of its bank read, the INT32 accumulate closes in one cycle, ``COLUMNS`` stays 4 and a tile takes 64 cycles.
Nothing changes at the ports, cycle by cycle.

.. list-table::
   :header-rows: 1

   * - class
     - change
     - kept by
   * - load port
     - the load port register loads at every edge at which ``lsu_ld_ready`` is high, so its enable comes from a register, and ``lsu_ld_valid`` reaches only the beat count and the beat's valid flag
     - assertion ``beat_register_free``: at every edge with ``lsu_ld_ready`` high the beat register is empty or sends its last transfer
   * - store port
     - the store port register is clocked through a gate of its own on the free spine clock, enabled by the buffer's move term and the unit's enable, so ``lsu_st_ready`` reaches one enable pin in place of 256 multiplexer selects
     - the equivalence check of the top against its RTL, and the bench
   * - multiplier
     - a radix-4 Booth multiplier whose product register holds the product in carry-save form, a sum and a carry vector, and whose accumulate adds the two and the addend by a row of full adders ahead of the prefix adder
     - the equivalence check of the lane against its RTL, and the bench
   * - first-step select
     - each cell keeps two copies of the first-step flag, one for each half of its addend, loaded with the product registers
     - the bench

The store port register stays a register, because every port is registered (Dittany-VRF interface, Ports), and takes its clock through a gate of its own (``u_store.u_port_gate``) whose enable is the buffer's move term.
``lsu_st_ready`` then reaches one enable pin and a few control registers, where it reached the selects of 256 multiplexers, whose path came out between -2.2 and +30.3 ps from one layout to the next.
The gate stands beside the load-store unit's gate on the free spine clock and ands the unit's enable into its own, so the register loads at exactly the edges at which it loaded behind the unit's gate.
Behind that gate, the tree builder hung it on a leaf and clocked its 256 flops 36 ps after the spine's mean at SS, which took the flat skew to 94.7 ps.

The product register's two vectors add up to the product plus 32768, 16,512 to 49,152, which is never negative, so that every sign extension becomes a constant.
The order of the reduction leaves bit 15 of both vectors and bits 2 to 0 of the carry vector constant at zero, so the register keeps bits 14 to 0 of the sum and 14 to 3 of the carry.
The accumulate adds the two vectors as unsigned numbers and takes the 32768 back off with constant ones from bit 15 up.
The operand, product and accumulator registers still load two, three and four edges after the step command, so the operand latency, the one-cycle accumulate and the write-back's edge are unchanged.
Each cell's product register grows from 16 to 27 bits and gains the two flag bits, and the lane's shared first-step register goes, so a lane gains 207 flops.

Synthesis and layout read the 1.0 GHz constraints, and the 850 MHz constraints serve sign-off alone.
At the 1.0 GHz target synthesis maps the counters' increment and the hazard compare for speed, so neither needs a change of the RTL.
Timed flat on the release 1.4 layouts at 1.0 GHz, every class has room: 94.0 ps inside the lanes, 51.8 ps in the spine, 27.4 ps from the load and store ports and 193.3 ps on the links into the lanes, with hold unchanged from 850 MHz (``make timing-classes``, run record Release runs of release 1.4).

The top keeps the outline and the pins of release 1.3.
The lanes still start at 54% utilization, so their width follows their cells, and the spine takes what the four lanes leave of the top's width (section Floorplan).

The 64-register derivative
--------------------------

The core of the processor's next product has 64 vector registers.
Release 1.5 adds a derivative of the block for it, built from the same sources with other banks and another outline: four lanes ``vrf_lane_r64`` and a top ``dittany_vrf_r64``.
It runs the same instructions at the same rate, and one layout of each level is signed off at 850 MHz and at 1.0 GHz, as for the 32-register block, which stays the released product.

What differs
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - ``dittany_vrf``
     - ``dittany_vrf_r64``
   * - registers, accumulator groups
     - 32, 8
     - 64, 16
   * - register fields of the instruction word
     - bits 16:12, 21:17, 26:22
     - with bits 27, 28 and 29 on top
   * - ``VREG_COUNT`` at 0x00C
     - unlisted, reads zero
     - reads 64
   * - bank
     - ``fakeregfile_64x64``, 8.36 x 28.0 um
     - ``fakeregfile_128x64``, 8.36 x 33.6 um
   * - bank address
     - 6 bits, 0 to 63
     - 7 bits, 0 to 127
   * - scoreboard mask
     - 32 bits a slot
     - 64 bits a slot
   * - lane address pins ``ctl_rd_addr``, ``ctl_wr_addr``
     - 24 bits each, bank b at bits 6b + 5 to 6b
     - 28 bits each, bank b at bits 7b + 6 to 7b
   * - lane die
     - 61.236 x 122.040 um
     - 53.082 x 147.960 um
   * - top die
     - 157.086 x 278.640 um
     - 140.778 x 332.640 um
   * - bump phase
     - 13.0, 23.5 um
     - 20.5, 18.5 um

Everything else stays: the schedule and slot table, ``COLUMNS`` = 4, 64 cycles a tile, the 7-cycle operand latency and the one-cycle accumulate, the bank map, every port, clock and budget, the resets, the scan chains and the shift mode.
``ID`` reads 0x44560204 on both blocks, since each of its fields already has a meaning, and software reads the register count from ``VREG_COUNT``.
The register count is the parameter ``REGISTERS`` of the spine's units, the lane and the bank wrapper, which derive every width from it.
The derivative's lane is a wrapper of its own name around ``vrf_lane`` with 64 registers, so that each hardened lane has its own abstract, and its top repeats the 32-register top's wiring with that lane and the same instance names.
The bank wrapper chooses the bank in a generate block named ``g_regfile`` in both blocks, which renamed the 32-register lane's four bank instances from release 1.4 (``u_bank.u_regfile`` to ``u_bank.g_regfile.u_regfile``) and changed nothing else of its netlist.

The bank map is unchanged: word w of register r lies in bank (w div 2 + r) mod 4 at address 2r + (w mod 2), now up to 127.
The 128 x 64 bank has the timing and energy per access of the 64 x 64 bank in the kit's view, which therefore cannot tell its power.
Every part of a bank's power grows at most in proportion to its rows, so the drop and the power goals count it at twice the specification's figure, 2.4 mW at 850 MHz and 2.824 mW at 1.0 GHz.

Floorplan of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lane keeps its single bank column on its outer edge, pins facing the spine.
A 128 x 64 bank is 33.6 um high, so the bank pitch grows from 30.24 to 36.72 um, which keeps a gap of about 3 um for the rows between banks and stays on the 2.16 um step of the bank origins.
The core is four pitches high, 146.88 um, and 52.002 um wide at 54% for the synthesized 2,998.3 um2 of cells as scan twins and 1,123.6 um2 of banks.
The standard cells grow by about 5 um2 over the 32-register lane, so the lane is 8.2 um narrower and 25.9 um taller.

The 128 x 64 bank's M4 supply pins run every 0.384 um across its whole width, to within 24 nm of its signal pins.
Two changes of the lane's grid and floorplan keep the router off them: the M5 straps start 1.08 um into the core, 1.9 um from the banks' pin edge, where an offset of 2.7 um put a strap 0.26 um from it, and M5 is kept 0.3 um off that edge, so that every bank pin is reached along M4.
Routed the first way, the lane had 8 and then 14 M4 spacing faults at the banks' pins.

The top stands the two lanes of a side over the south band, with the 32-register top's spine of 33.534 um, so it is 2 x 53.082 + 33.534 + 2 x 0.54 = 140.778 um wide.
Its height is 2 x 0.54 + 21.6 + 2 x 147.96 + 10.8 + 2.16 = 331.56 um, rounded up to the 2.16 um step, 332.64 um, which leaves the channel between stacked lanes at 9.72 um.
The south band holds the port registers and the load-store path, whose cells do not change with the register count.
On the narrower die it is 21.6 um high, so that its area, 3,041 um2, stays within 0.4% of the 32-register top's 3,054 um2 (19.44 x 157.086 um).

Both levels take pin tables of their own, drawn from the 32-register tables in the same order by ``scripts/derive_pins.py`` (``make derive-pins``).
The lane's 359 pins (351 and a seventh address bit for each bank on each of the two address buses) spread over its taller east edge in proportion, the clock pin staying at its middle, 73.98 um above the origin, and each bank's seventh address bit follows its sixth.
No two pins of a layer stand closer than the closest pair of the 32-register table, 0.048 um on M4.
The top's 753 ports fill the middle half of its south edge, 35.195 to 105.584 um, on M3 and M5 at least 0.072 and 0.096 um apart, as in the 32-register table, with ``clk`` under the spine's middle.

The H-tree keeps its shape, and the script finds the lanes and pins by query.
Its root moves up with the taller lanes from 148.50 to 176.58 um, the taps stand at 97.74 and 255.42 um where they stood at 82.62 and 214.38 um, so the trunk is 28 um longer and each vertical arm 13 um longer, while the arms to the lanes keep their 16.8 um.
Counted from the port, the insertion grows by the trunk's and arms' wire, 54 um more of M7 and M6 behind the same buffers, about 15 ps at SS, and by the lane's tree over a 26 um taller core, about 25 ps, so about 40 ps over release 1.4's 518.5 ps at most, 558.5 ps against the limit of 595 ps.

The bump array's phase is chosen again for the new outline by the search of release 1.2, which brings every lane centre within 21.9 um of a bump of each rail at 20.5, 18.5 um; at the 32-register block's phase one lane centre lies 31.2 um from one.
The clock contract is given again for the derivative in the integration notes, from its own sign-off runs.

Risks of the derivative
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - risk
     - answer
   * - the scoreboard's 64-bit masks lengthen the issue path (synthesis put it 60 ps slower at 1.0 GHz)
     - judged at placement and after routing at both levels; a retimed compare taken only at 64 registers is the fallback, which leaves the 32-register netlist as it is
   * - the taller die and lanes move the clock arrivals at the registers
     - flat skew and insertion measured by the own checks at both grades, against 100 and 595 ps
   * - the bank's power is not in its view
     - counted at the bound of twice the specification's figure in power and drop
   * - the bank's supply pins crowd its signal pins
     - strap offset and M5 keep-out at the pin edge, checked by the router's check in sign-off
   * - the taller outline lengthens the H-tree
     - insertion and tap spread measured flat by the own checks at both grades
   * - pins, abstract, bump phase and clock contract of release 1.4 do not hold in the new outline
     - the derivative's own pin tables, floorplan check, drop at its bump phase and clock contract

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - plan
   * - clock insertion, ``clk`` port to any register
     - 595 ps at SS
     - 80 port to root, 40 root, 70 H-tree, 330 lane tree
   * - skew in the ``clk`` domain
     - 100 ps
     - spine tree built to the lane latency
   * - arrival spread across the four taps
     - 20 ps at SS
     - mirrored H-tree
   * - hold buffers
     - under 10% of cell area
     - links and bank inputs need most
   * - SLVT
     - at most 35% of cells
     - RVT first, LVT and SLVT by slack
   * - idle power
     - 15% of full load at TT
     - lane gates at the taps
   * - IR drop
     - 3%
     - 1% in a lane, 2% at the top

RTL freeze
----------

The RTL is frozen at commit 6721cd3, the RTL of the first whole sign-off runs of both levels.
A later change of the RTL needs a reason from a sign-off or check report, a review finding or a failing test, named in its commit.
Coverage (90% of lines and branches) and the mutant bars run in CI from then on.
Since the freeze the lane assertion ``strip_landing`` has changed, for the counters run that failed it in the simulator (run record Counters run: strip_landing fails in the four-state simulator), with the same netlist.
For release 1.2 the bank wrapper clocks each port through a gate of its own, because the 1.1 sign-off's power report put 13.76 of the lane's 22.91 mW on the banks' clock pins (run record Bank clock gates and spare cells (release 1.2)).
Release 1.3 left the frozen RTL as it was, so that it rebuilt the 1.2 layouts, and kept its change of the control registers as a patch, requested as a change of the interface.
Release 1.4 folds that patch into the RTL and retimes it for the 1.0 GHz grade, for the shortfall of the 1.3 layouts at that clock (section The 1.0 GHz grade): the load port register's enable, the store port register's clock gate and the carry-save multiplier.

Hold-buffer recovery
--------------------

Release 1.6 recovers the hold buffers of both blocks at their causes and keeps the function, the outlines, the pin tables and every limit of release 1.5.
In the 1.5 layouts hold buffers take 6.8% of the 32-register top's standard-cell area and 4.3% of its lane's (6.2% and 4.4% in the derivative), and the thinnest setup path at 1.0 GHz runs from ``lsu_st_ready`` to the store port's clock gate.
The classes and their causes are those of the run record Hold buffers by class, release 1.5, which gives the worst path of each large class at FF with the clock arrivals at both ends.

.. list-table::
   :header-rows: 1

   * - class, 32-register block
     - share
     - cause
     - change
   * - lane, SI of ``strip``, ``a_buffer``, accumulators, write-back
     - 2.6% of the lane
     - chains stitched by location cross clock-gate groups at most links, and neighbours under different gates share only the clock path near the root
     - chains ordered by gate group
   * - top, ``u_store.lsu_st_data`` SI
     - 1.1% of the top
     - as above
     - as above
   * - top, ``u_load.beat_q`` D
     - 2.1% of the top
     - ``lsu_ld_data`` at a minimum input delay of zero, counted from the mean arrival, into registers clocked at or after it, with the early and late derates of both clock paths in full
     - the load engine's registers clocked ahead of the mean
   * - top, ``u_crossbar.spine_in`` D
     - 1.3% of the top
     - the 5% derates on the H-tree's arms between the root and two taps
     - delay cells in place of buffers
   * - lane, ``down_link`` D
     - 1.1% of the lane
     - as above, in the lane's input delays
     - delay cells in place of buffers

Scan chains
^^^^^^^^^^^

A chain now takes its flops in units that share a clock gate, at most 16 flops a unit, and a gate's larger group is cut into units along a snake through its own flops.
The units are sorted by height and cut into bands of equal flop count, one a chain, and each band is run west through its lower half and east through its upper half, as before, so that both ends of a chain stay near its pins.
Neighbours in a unit share a gated branch of the tree, whose skew is a few picoseconds, so their link needs no hold delay.
A chain crosses a gate group only between units, about 620 times in a lane of 4,463 flops against 2,872 times in release 1.5, and most of those links join gates on one leaf buffer.
Chain lengths stay within a unit of each other.
The shift mode times the same links with every gate open through its test enable, so it sees the same clock paths as the functional mode, and the repair of both modes (``scan_en`` is left free in the flow) closes its hold with the remaining delay cells.

Delay cells
^^^^^^^^^^^

The cell list bars every cell named ``*xp*``, which takes the kit's hold buffers HB1xp67 to HB4xp67 with it.
Hold repair alone may now use them, because they give several times the delay of a BUFx2 for 80 to 140% of its area, and setup repair and synthesis still may not.
This is what the links between lanes and spine get: the H-tree keeps its four taps, as the requirements ask, and their derate is paid with the cheapest delay.
An HB4xp67 has about 105 ps of delay at SS, so a delay cell at a register's data pin costs that path's setup more than a buffer did, and hold repair is left to put them where setup allows.

The south band in the clock schedule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Port budgets count from the mean clock arrival at the registers, taken over the top's own registers in the top's sign-off and over both levels in flat timing, and the registers on port paths must lie within 5% of the period (50 ps at 1.0 GHz) of the mean, as row G2 of the design review keeps them.
Inside that window, an input register clocked early needs less hold delay and an output register clocked late needs less, while the budgets, 590 ps of 1000 at the load and store ports, leave both setup to spare.
The load and store engines therefore get a clock gate each on the load-store enable, where release 1.5 had one, and the top's clock tree stage hangs the load engine's gate on the net of the spine's tree from which its 268 registers come nearest 35 ps ahead of the spine registers' mean at SS, with delay cells in front of its clock pin where that net is too early.
The load registers then land about 33 ps ahead of the port registers' mean at SS, inside the 50 ps window, and ``lsu_ld_data`` is repaired to the general hold margin against the flat reference.
The store engine stays at the mean, because its buffer feeds the store port register, which is clocked from the free clock through a gate of its own: with the store engine's gate set for 30 ps ahead of the mean, which landed 40 ps ahead, that register's data pins took 754 hold buffers.
The band as a whole could move early only as far as the window allows, and its output registers (the store port, ``lsu_st_valid``, ``lsu_ld_ready``, the completion port) would then need the hold delay that its inputs save, so only the load engine moves.

The clock contract of the integration notes keeps its form: insertion and skew in the ``clk`` domain at SS, with the load port's registers inside the spread that it states, and the figures of the 1.6 layouts at both grades.

The store port's control
^^^^^^^^^^^^^^^^^^^^^^^^

``lsu_st_ready`` arrives 590 ps into the 1000 ps cycle and reaches the store port's clock gate, the completion unit's gates behind the store's finish, and the store control registers.
The store port's gate sits high in the spine's tree, about 190 ps ahead of the mean at SS, because 256 registers hang below it, and its enable check takes about 67 ps, so the path has about 120 ps of logic to spare.
The registers behind ``lsu_st_ready`` are clocked at the mean, so its minimum delay of zero asks for hold delay on the same nets.
Three changes were tried on the 1.0 GHz layouts: ``lsu_st_ready`` as the last select of each control register, which synthesis folded back into the logic and which fanned it out to every control register; the store engine's gate set for 30 ps ahead of the mean (40 ps as built), which cost the store port register 754 hold buffers; and a gate for each quarter of the store port register, which moved the thinnest path to the completion unit.
None gave the 30 ps that release 1.6 aims at, so the store engine's RTL is that of release 1.5 and what the interface specifies at the store port is unchanged.
A fix at the cause would take ``lsu_st_ready`` off the clock gates' enables, which changes when the completion unit sees a store finish and so the function, and is left to a release that may change the bench.

The store port of release 1.8
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.8 takes ``lsu_st_ready`` off every clock gate.
The beat buffer has three entries of 256 bits, taken in turn, and the store port shows the entry that holds the beat moved last, so a beat is never copied into a port register.
A move only turns a one-hot pointer to the next entry.
The pointer is kept in 16 copies, one for each slice of 16 data bits, and each bit of ``lsu_st_data`` is its three entry bits through one AND-OR gate (AO222) selected by its slice's copy.
Each entry loads only from the spine input registers, under an enable that the read pipeline's registers decide.
The reservation of the read slots is that of release 1.7: a beat is reserved at its first read only while fewer than two beats wait in the buffer, so the beat in an entry is at most two behind the one arriving and an arriving beat never lands in the entry shown.
Assertions ``shown_entry_kept`` and ``shown_copies_equal`` check both in every run of the bench.

Synthesis or the layout's repair could merge two copies or move a select to another slice, which no simulation would show.
The own check ``store_pointer`` therefore reads the final top netlist as the layout writes it and as sign-off reads it, and finds the 48 registers of ``shown_q`` by name, 16 copies of 3 bits.
Through any buffers and inverters, each register may drive only three kinds of load:

- the selects of its own slice's 16 port bits, that is gates whose outputs reach those ``lsu_st_data`` bits and nothing else;
- its own copy's next-state logic, that is cells whose outputs reach its own copy's D pins and nothing else;
- a scan input (a register's SI pin, a lane's ``scan_in`` or a ``scan_out`` port).

Any other load fails, and so does a slice whose 16 bits are not all selected by its own copy.
On the final netlists of both tops signed off at 46f3894, every copy drives 48 selects and 3 scan inputs, and 6 next-state inputs, or 7 in the derivative's copies 0 and 4.
In the derivative, the single AND-OR gate above does not hold for some bits, which synthesis and the layout's repair built from two gates or more: the check counts them, design review row P6 gives their count, and sign-off times them with the rest.

In the 32-register top, ``lsu_st_data`` then leaves the block from registers through one gate, which the interface allows (Dittany-VRF interface, Ports).
Its budget at 1.0 GHz is 1000 - 590 - 35 = 375 ps for clock to output, the AO222, the port buffer and the wire, less the port skew.

.. list-table:: Registers that ``lsu_st_ready`` reaches, worst setup slack at 1.0 GHz (ps); placement with ideal clocks, final with the built tree and extracted wires, both from the top's port reference, layouts of commit 364a72b (run record Store port of release 1.8)
   :header-rows: 1

   * - registers
     - count
     - placed, 32 / 64 registers
     - final, 32 / 64 registers
   * - pointer copies ``shown_q``
     - 48
     - 93.3 / 119.3
     - 61.2 / 38.9
   * - ``filled_q``
     - 6
     - 151.2 / 104.8
     - 50.5 / 57.7
   * - ``moved_q``
     - 3
     - 120.5 / 82.4
     - 70.3 / 54.8
   * - ``drain_entry_q``, ``reserved_q``
     - 4
     - 139.7 / 130.0
     - 65.3 / 62.9
   * - ``lsu_st_valid``
     - 1
     - 236.2 / 242.6
     - 114.9 / 93.6
   * - ``store_busy`` (scoreboard), ``finished_q[3]`` (completion)
     - 2
     - 98.3 / 100.0
     - 77.0 / 77.0

These are D pins alone.
The store's finish (``finish = port_take && moved_q == 0``, since the move count wraps to zero at a store's eighth beat) sets ``store_busy`` free and enters the completion queue at the edge of the last take, as before.
The completion's store tag register loads ``store_tag`` at every edge, because that register of the scoreboard is fixed while the store is busy, so the finish enables nothing there and synthesis can put no gate behind it.

Each of those registers takes one of two next states, computed from registered state for a stalled and for a ready port, and the ready selects between them.
Synthesis takes ``lsu_st_ready`` 260 ps, ``lsu_ld_valid`` 230 ps and ``rst_n`` 200 ps later than their budgets, from constraints that it alone reads, so that it keeps them near the registers: the registers behind them are clocked ahead of the port reference at SS, and their hold delay costs as much again, which synthesis cannot see.
The registers that the ready reaches have a clock gate of their own (``u_store_control_gate``) on the store engine's enable, hung ahead of the spine's mean like the load engine's (section The south band in the clock schedule), with a lead of 35 ps in the 32-register top (its 62 registers at 454.7 ps against the spine's 489.4 ps at SS). The derivative asks for 20 ps, but the delay cell that the tree stage adds in front of the gate overshoots and leaves its registers at the spine's mean (508.5 against 507.9 ps).

Hold at FF against the flat reference sets the floor of each path and setup at SS against the top's reference its ceiling, and the two references lie about 30 ps apart at SS and 10 ps at FF.
Each picosecond of hold delay at FF costs two to three at SS, so the delay goes where it is needed and no further:

- hold repair leaves alone the nets of the fan-out of ``lsu_st_ready``, ``lsu_ld_valid`` and ``rst_n`` that lead to more than one register, so that the delay goes on each register's own branch;
- the flat reference gives each port its own repair margin, and a line of the constraints whose ports take different margins is split (``lsu_st_ready`` is repaired to 13 ps of flat hold in both tops, ``lsu_ld_valid`` to 10 ps in the 32-register top and 12 ps in the derivative, and the load data bits to 22 and 18 ps, section Hold at the load port);
- the eco stage takes out each hold cell on the paths of those ports whose worst hold slack through it, in the functional mode and in the shift mode, both against the flat reference at each corner, stays above the hold margin by the cell's own delay and 3 ps, one cell for each register in a round, and routes the nets that it joined again.

Three forms were laid out for the 1.0 GHz grade.

.. list-table:: Store port forms at 1.0 GHz, the top's sign-off setup slack at SS
   :header-rows: 1

   * - form
     - 32-register top
     - what limited it
   * - gate clones at the leaves: 16 gates of 16 flops, enable written as logic (on the 1.7 lanes and constraints)
     - -6.3 ps, 14 endpoints short
     - each clone's clock pin hangs on a leaf of the spine's tree, still about 110 ps ahead of the reference, and its enable check takes 67 ps
   * - three entries and the pointer copies, first build (commit fad8ef6)
     - +4.8 ps (derivative +8.4 ps)
     - ``lsu_st_ready`` six gates deep into the store's control registers, with 85 ps of hold cells on its trunk
   * - three entries with the changes above
     - see the Dittany-VRF release notes, section Release 1.8
     -

Scan ports in the functional mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``scan_in`` and ``scan_out`` carry no data while ``scan_en`` is low (Dittany-VRF interface, Scan).
The functional constraints of both levels therefore keep only the hold checks of the scan ports and pins, with a false path for setup from every ``scan_in`` and to every ``scan_out``.
Their setup is timed in the shift mode at 100 MHz, as before.
The exception is true because every scan multiplexer selects its functional input while ``scan_en`` is held low by case analysis, which the equivalence check of each scan-inserted netlist against the RTL with ``scan_en`` at 0 proves, and because the outside captures ``scan_out`` only in the shift mode.
The lane's timing views are written from view constraints of their own (``constraints/vrf_lane.views.sdc``, and ``constraints/vrf_lane_r64.views.sdc`` for the derivative), which hold the functional constraints of the 1.0 GHz grade without those two lines and without the port drivers, so that the top's shift mode still finds the setup arcs of the lane's scan pins.
The own check ``lane_views`` holds every other command of the view constraints equal to the functional file, in order, and finds setup and hold arcs against ``clk`` on every ``scan_in`` pin of each view at SS, TT and FF.
The hand-off reads the same arcs back from its copies of the views.

Hold at the load port
^^^^^^^^^^^^^^^^^^^^^

Each ``lsu_ld_data`` bit reaches only the D pin of its beat register, which loads under the registered ``lsu_ld_ready``.
In release 1.8 the 32-register top repaired those bits to 10 ps against the flow's flat reference and signed off with +0.3 ps at FF.
On the 1.8 layouts the bits lost up to 3.7 ps (one bit in twenty) from global routes to extracted wires, and up to 8.7 ps more in the 32-register top (1.2 ps in the derivative) from the flow's flat reference to sign-off's flat mean, whose launch lies 10.0 ps (4.9 ps) earlier at FF (run record Load port hold and the trim's shift mode in release 1.9).
The data bits therefore take a repair target of their own, 22 ps in the 32-register top and 18 ps in the derivative, so that sign-off's flat check keeps at least 10 ps.
``lsu_ld_valid`` keeps 10 and 12 ps, with its hold delay on its own branches, since it reaches the load count and the take logic.

The bits' setup at 1.0 GHz is not free: it was +76.6 and +81.1 ps flat in release 1.8, and the hold delay costs about 2.2 ps of setup for each picosecond of hold, as on the other port paths.
In the 32-register top the data bits are now the worst 1.0 GHz path at the top.

The eco stage's trim reads the shift constraints through the same flat reference procedure as the functional ones, with no port margin, so that each corner's slack counts from the flat reference at that corner.
The top's own reference lies up to 30 ps later than the flat mean at SS and 11 ps at FF, so a single guard over the worst of both corners could not cover the shift mode.
