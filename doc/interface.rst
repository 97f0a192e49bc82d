Dittany-VRF interface
=====================

Dittany-VRF holds the 32 vector registers of 2,048 bits of one core and executes the matrix extension's tile instructions on them.
A derivative, ``dittany_vrf_r64``, holds 64 such registers for cores that have them, with the same ports, clocks, timing and instructions.
This document gives everything that is seen at the ports and control registers of both, and states where the derivative differs.
The internal organisation is in the plan (the Dittany-VRF plan).

Ports
-----

Every port is registered inside the block, apart from the clocks and ``scan_en``.
An output is the output of a register, or of registers through at most one gate, not counting the inverter and buffers that drive a register's own output: ``lsu_st_data`` shows one of the store engine's three beat registers through one AND-OR gate per bit.
The derivative's netlist selects some bits of ``lsu_st_data`` through two gates or more, and sign-off times every bit within the same output budget (design review, row P6).
All ports lie in the middle half of the south edge.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 850 MHz or 1.0 GHz
   * - ``axi_clk``
     - 1
     - in
     -
     - control clock, half the rate of ``clk``, divided from it by the core
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - synchronous reset of the ``clk`` domain, active low
   * - ``axi_rst_n``
     - 1
     - in
     - ``axi_clk``
     - synchronous reset of the ``axi_clk`` domain, active low
   * - ``disp_valid``
     - 1
     - in
     - ``clk``
     - an instruction is offered
   * - ``disp_instr``
     - 64
     - in
     - ``clk``
     - decoded instruction word
   * - ``disp_ready``
     - 1
     - out
     - ``clk``
     - the block takes the instruction
   * - ``cmpl_valid``
     - 1
     - out
     - ``clk``
     - one instruction is reported complete
   * - ``cmpl_tag``
     - 8
     - out
     - ``clk``
     - tag of the completed instruction
   * - ``cmpl_error``
     - 1
     - out
     - ``clk``
     - the instruction was refused and changed no register
   * - ``lsu_ld_valid``
     - 1
     - in
     - ``clk``
     - a load beat is offered
   * - ``lsu_ld_data``
     - 256
     - in
     - ``clk``
     - load beat
   * - ``lsu_ld_ready``
     - 1
     - out
     - ``clk``
     - the block takes the load beat
   * - ``lsu_st_valid``
     - 1
     - out
     - ``clk``
     - a store beat is offered
   * - ``lsu_st_data``
     - 256
     - out
     - ``clk``
     - store beat
   * - ``lsu_st_ready``
     - 1
     - in
     - ``clk``
     - the load-store unit takes the store beat
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     -
     - in, out, in
     - ``axi_clk``
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     -
     - in, out, in, in
     - ``axi_clk``
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     -
     - out, in, out
     - ``axi_clk``
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     -
     - in, out, in
     - ``axi_clk``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     -
     - out, in, out, out
     - ``axi_clk``
     - AXI4-Lite read data
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - 25 each
     - in, out
     - ``clk``, ``axi_clk``
     - scan chains, see the plan

The AXI4-Lite port has no ``awprot`` or ``arprot``, because the block grants every access alike.

A transfer on a valid/ready pair takes place at a rising clock edge at which both signals are high.
A ready output may be high while its valid input is low, and a valid output never waits for its ready input.
An offered transfer must stay valid, with unchanged data, until it is taken, except across a reset (see Resets).

Clocks
------

``clk`` runs at 850 MHz (1176 ps), or at 1.0 GHz (1000 ps) in the faster grade.
``axi_clk`` runs at half that rate, and each of its rising edges coincides with a rising edge of ``clk``.
The two are timed as one synchronous system.
In scan shift mode both run at 100 MHz.
A scan load leaves every register of the block in an arbitrary state, so ``rst_n`` and ``axi_rst_n`` must both be applied, as section Resets gives, before the block is used again.

Scan
----

The 25 scan chains shift while ``scan_en`` is high, at 100 MHz, chains 0 to 23 on ``clk`` and chain 24 on ``axi_clk``.
While ``scan_en`` is low the scan ports carry no data: every scan flop takes its functional input, so no register takes ``scan_in``, and ``scan_out`` must not be captured outside.
Their setup is therefore timed in the shift mode alone, and their hold in both modes.

Instruction word
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``tag``
     - returned on ``cmpl_tag``
   * - 11:8
     - ``opcode``
     - 0 ``LOAD``, 1 ``STORE``, 2 ``TMMA``, 3 ``TMMA.T``, others unknown
   * - 16:12
     - ``vr``
     - ``vd`` of ``LOAD`` and ``TMMA``, ``vs`` of ``STORE``
   * - 21:17
     - ``va``
     - register holding A (``TMMA``, ``TMMA.T``)
   * - 26:22
     - ``vb``
     - register holding B, or B transposed (``TMMA.T``)
   * - 27
     - ``vr_high``
     - bit 5 of ``vr`` on the derivative, ignored by ``dittany_vrf``
   * - 28
     - ``va_high``
     - bit 5 of ``va`` on the derivative, ignored by ``dittany_vrf``
   * - 29
     - ``vb_high``
     - bit 5 of ``vb`` on the derivative, ignored by ``dittany_vrf``
   * - 63:30
     -
     - ignored

Fields that an instruction does not use are ignored.
On ``dittany_vrf`` a register number is the 5-bit field alone, from 0 to 31.
On the derivative it is the field with its high bit on top, from 0 to 63, so ``vr`` is bits 27 and 16:12.
Code written for 32 registers must keep bits 29 to 27 at zero: ``dittany_vrf`` ignores them, but the derivative reads them, so that a ``LOAD`` of v5 with bit 27 set writes v37 there.
Such code then runs unchanged on both blocks.

.. list-table::
   :header-rows: 1

   * - instruction
     - effect
   * - ``LOAD vd``
     - eight 256-bit beats from the load port are written to register ``vd``
   * - ``STORE vs``
     - register ``vs`` is sent as eight 256-bit beats on the store port
   * - ``TMMA vd, va, vb``
     - C += A x B, with A in ``va``, B in ``vb`` and C in the group ``vd`` to ``vd + 3``
   * - ``TMMA.T vd, va, vb``
     - as ``TMMA``, with ``vb`` holding B transposed

An instruction is refused, completes with ``cmpl_error`` set and changes no register when:

- its opcode is unknown;
- it is a ``TMMA`` or ``TMMA.T`` whose ``vd`` is not a multiple of 4;
- it is a ``TMMA`` or ``TMMA.T`` whose ``va`` or ``vb`` lies in ``vd`` to ``vd + 3``.

These cases are judged on the register numbers of the block that runs the instruction, so on the derivative over 0 to 63 with the high bits included.
``TMMA vd=4, va=5`` with bit 28 set is refused by ``dittany_vrf`` and runs on the derivative, which reads A from v37.

``va`` may equal ``vb``.

Register layout
---------------

A register holds 256 bytes, byte ``n`` being bits ``8n + 7`` to ``8n``.
An INT8 tile is stored row by row, so byte ``16i + j`` holds element (i, j).
Elements are signed (two's complement).

An INT32 accumulator tile C occupies the aligned group ``vd`` to ``vd + 3``, one of 8 groups on ``dittany_vrf`` and of 16 on the derivative.
Element C(i, j) lies in register ``vd + (i mod 4)``, at bytes ``64 (i div 4) + 4j`` to ``64 (i div 4) + 4j + 3``, least significant byte first.
Register ``vd + m`` therefore holds rows m, 4 + m, 8 + m and 12 + m of C, each as 64 contiguous bytes, in that order.
A core moves a row-major C tile with four strided accesses of 64-byte rows.

Tile multiply
-------------

``TMMA vd, va, vb`` computes, for every i and j from 0 to 15,

    C(i, j) = C(i, j) + sum over k of A(i, k) x B(k, j)

where A(i, k) is byte ``16i + k`` of ``va`` and B(k, j) is byte ``16k + j`` of ``vb``.
``TMMA.T`` takes B(k, j) from byte ``16j + k`` of ``vb``.
Products are 16-bit signed, and every sum is taken modulo 2^32, so C wraps without saturation.
The group registers are read and written as a whole once the instruction completes: no partial result is visible to a ``STORE``, because the scoreboard holds it back.

Load and store beats
--------------------

A ``LOAD`` takes exactly eight beats from the load port, beats 0 to 7 in that order.
Beat b carries register bytes ``32b`` to ``32b + 31``: byte ``32b + n`` of the register is bits ``8n + 7`` to ``8n`` of ``lsu_ld_data``.
A ``STORE`` sends exactly eight beats in the same order and layout on ``lsu_st_data``.

Loads take beats in the order of their dispatch, one ``LOAD`` at a time.
``lsu_ld_ready`` is low while no ``LOAD`` is taking beats, so a beat offered early waits.
``lsu_ld_ready`` may also be low between the beats of one ``LOAD``, because a beat is moved only in a cycle in which the register file has a free write slot.
At most one beat is taken every two cycles.

Stores send their beats in the order of their dispatch.
``lsu_st_valid`` may be low between the beats of one ``STORE``.
A store beat that is not taken is held, unchanged, until it is.

Dispatch
--------

An instruction is taken at an edge at which ``disp_valid`` and ``disp_ready`` are high.
``disp_ready`` is high in every cycle in which the four-entry dispatch queue has a free entry, counting the instructions that have been taken and have not issued, apart from the reset and its settling cycles.
Instructions leave the queue in order.
The head of the queue issues when the scoreboard finds no conflict with older instructions in flight, and when an execution slot of its kind is free: two for ``TMMA`` and ``TMMA.T``, one for ``LOAD``, one for ``STORE``.
A ``TMMA`` or ``TMMA.T`` that issues while another one executes waits in its slot for its start (section Issue timing).
It is in flight from its issue, so its reads and the writes of its group hold younger instructions from then on, and a ``LOAD`` or ``STORE`` behind it with no conflict issues without waiting for that start.
A third ``TMMA`` or ``TMMA.T`` waits at the head of the queue until the first one's slot is free.
A refused instruction at the head of the queue issues, and completes at once, at an edge that ends a cycle in which at most four instructions are outstanding.
An instruction is outstanding from the edge at which it issues to the edge at which its ``cmpl_valid`` rises, so a finished instruction that waits in the completion queue counts as well as one in an execution slot.
With two ``TMMA``, a ``LOAD`` and a ``STORE`` in flight and one finished instruction not yet reported, a refused instruction therefore waits although the completion queue has free entries.

Ordering between instructions
-----------------------------

The result of every instruction sequence is that of executing the instructions one by one in dispatch order.
The block keeps this by stalling the head of the dispatch queue while it conflicts with an older instruction in flight:

.. list-table::
   :header-rows: 1

   * - new instruction
     - stalls while an older instruction in flight
   * - reads a register (``STORE vs``, ``va``, ``vb``, and the group of a ``TMMA``)
     - will still write it
   * - writes a register (``LOAD vd``, the group of a ``TMMA``)
     - will still read or write it

One exception is made: a ``TMMA`` or ``TMMA.T`` does not stall on an older ``TMMA`` or ``TMMA.T`` in flight with the same ``vd`` whose ``va`` and ``vb`` it does not write, provided that it has no other conflict.
The newer one then accumulates onto the older one's result.

An older instruction's reads of a register end when its last read of that register from the register file has taken place.
For a ``TMMA``, the reads of ``va`` end after the A slice is fetched and the reads of ``vb`` after the last strip is fetched. When ``va`` equals ``vb`` the register stays held until the later of the two.
Its writes of the group end with its last write-back.

A ``LOAD`` and a ``STORE`` of different registers, and ``TMMA`` instructions on unrelated registers, run at the same time, and their completions may come in any order.

Completion
----------

Every instruction that is taken is reported exactly once on the completion port: ``cmpl_valid`` is high for one cycle with its ``cmpl_tag``, and ``cmpl_error`` set if it was refused.
At most one completion is reported in a cycle, and the port has no ready.

An instruction finishes:

.. list-table::
   :header-rows: 1

   * - instruction
     - finishes at the edge
   * - ``LOAD``
     - at which the last of its words is written to the register file, within 10 cycles of the edge that takes its last beat
   * - ``STORE``
     - at which its last beat is taken by the load-store unit
   * - ``TMMA``, ``TMMA.T``
     - at which the last word of its group is written back
   * - refused
     - at which it issues

Finished instructions wait in a completion queue of five entries and are reported oldest first.
Instructions that finish at the same edge are reported in an order that is free.
A completion is reported at most 8 cycles after its instruction finishes.

Issue timing
------------

A bound of N cycles from edge E is met at edge E + N at the latest, and an output raised within N cycles is high in the cycle that ends at E + N, so a transfer can be taken there.

With an empty dispatch queue and nothing in flight, an instruction taken at edge D issues by edge D + 3.
A ``TMMA`` or ``TMMA.T`` that issues while no other one executes starts at its issue.
It ends its reads of ``va`` within 8 cycles of its start, its reads of ``vb`` within 60 cycles and the writes of its group within 86 cycles.
A ``LOAD`` that issues raises ``lsu_ld_ready`` within 4 cycles, and a ``STORE`` raises ``lsu_st_valid`` within 12 cycles.
These bounds hold whatever the data, so a ``LOAD`` of ``va`` right behind such a ``TMMA`` takes its first beat within 15 cycles of the edge at which the ``TMMA`` was taken.

A second ``TMMA`` or ``TMMA.T`` that issues while one executes starts 64 cycles after the older one started, or at its own issue if that is later, and the bounds on its reads and writes above count from its start.
One that issues within 64 cycles of the older one's start therefore ends its reads of ``va`` within 69 cycles of that start.

Sustained rate
--------------

A stream of ``TMMA`` instructions with no conflicts between them starts one every 64 cycles, and their completions come 64 cycles apart in the steady state.
Two ``LOAD`` instructions, or a ``LOAD`` and a ``STORE``, fit beside each ``TMMA`` without slowing it, given a load-store unit that offers and takes beats at once.

Control registers
-----------------

The AXI4-Lite slave has 12-bit byte addresses.
Every access is a whole 32-bit word, ``wstrb`` is ignored, and both responses are always OKAY (0).
Addresses not listed, among them every address whose bits 1:0 are not zero, read as zero and ignore writes.
Bits not listed read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - read
     - 0x44560204
     - block identity; bits 15:8 are the revision (0x02), bits 7:0 the number of array columns per lane
   * - 0x004
     - ``CTRL``
     - read, write
     - 0x00000001
     - bit 0 ``COUNT_EN``: the event counters count while set
   * - 0x008
     - ``STATUS``
     - read, write one to clear
     - 0x00000000
     - bit 0 ``BUSY``: an instruction has been taken and not yet reported, read only; bit 1 ``ERROR``: a completion with ``cmpl_error`` has been reported since the bit was last cleared
   * - 0x00C
     - ``VREG_COUNT``
     - read
     - 64 on the derivative
     - number of vector registers, on the derivative alone; on ``dittany_vrf`` the address is unlisted and reads zero
   * - 0x010
     - ``TMMA_COUNT``
     - read
     - 0
     - completions of ``TMMA`` and ``TMMA.T`` without error
   * - 0x014
     - ``LOAD_COUNT``
     - read
     - 0
     - completions of ``LOAD``
   * - 0x018
     - ``STORE_COUNT``
     - read
     - 0
     - completions of ``STORE``
   * - 0x01C
     - ``ERROR_COUNT``
     - read
     - 0
     - completions with ``cmpl_error`` set
   * - 0x020
     - ``STALL_COUNT``
     - read
     - 0
     - cycles in which the scoreboard finds a conflict for the head of the dispatch queue, whether or not a slot of its kind is free

The counters are 32 bits wide and wrap.
They live in the ``clk`` domain and are reset by ``rst_n`` alone.
A completion is counted at the edge at which ``cmpl_valid`` rises for it, if ``COUNT_EN`` was set in the cycle before that edge.
A stall cycle is counted at the edge that ends it, under the same condition.

Write handshake: ``s_axi_awready`` and ``s_axi_wready`` rise together in the cycle after ``s_axi_awvalid`` and ``s_axi_wvalid`` are both seen high with no write response waiting, so address and data are taken at the same edge.
A response taken at the edge that sees both write valids still counts as waiting, so the readies then rise a cycle later.
The register is written at the edge that takes the write, and ``s_axi_bvalid`` rises at that edge, so the response can be taken at the next ``axi_clk`` edge.
``s_axi_bvalid`` stays high until ``s_axi_bready``.

Read handshake: ``s_axi_arready`` is high while no read response is waiting.
At the edge that takes the address, the addressed register is sampled, so a counter read returns the count of the completions and stall cycles counted at ``clk`` edges before that ``axi_clk`` edge.
``s_axi_rvalid`` rises at the next ``axi_clk`` edge and stays high until ``s_axi_rready``, so the data can be taken two edges after the address.

When a write of ``CTRL`` and a read of ``CTRL`` are taken at the same edge, the read returns the old value.
A write of ``COUNT_EN`` acts on events at ``clk`` edges after the edge that takes it.

``ID`` bits 15:8 give the revision of the block, so that software can tell the revisions apart.
Releases 1.0 to 1.2 read 0x01 there (``ID`` 0x44560104).
Every release from 1.3 on, and the derivative from its first release (1.5), reads 0x02, the value in the table (``ID`` 0x44560204).
Both blocks read the same ``ID``. Software tells them apart by ``VREG_COUNT``, which reads 64 on the derivative and zero on ``dittany_vrf``.

``STATUS.ERROR`` is sticky and lives in the ``clk`` domain.
It is set at the ``clk`` edge at which a completion with ``cmpl_error`` is reported, which is the edge at which ``ERROR_COUNT`` would count it, whether ``COUNT_EN`` is set or not.
A write of ``STATUS`` whose bit 1 is 1 clears it at the edge that takes the write, and a write whose bit 1 is 0 leaves it unchanged.
When a set and a clear fall on the same edge, the bit ends up set.
A read of ``STATUS`` returns ``ERROR`` as set or cleared at the ``clk`` edges before the ``axi_clk`` edge that takes the read, as for the counters.
``BUSY`` is registered once more than ``ERROR``, so a read taken at ``axi_clk`` edge E returns ``BUSY`` as it was after ``clk`` edge E - 2, two ``clk`` cycles earlier.
When a write and a read of ``STATUS`` are taken at the same edge, the read returns the old value.
``rst_n`` clears the bit, and ``axi_rst_n`` leaves it unchanged.
Bits 31:2 of ``STATUS`` read as zero, and ``BUSY`` ignores writes.

Resets
------

Both resets are synchronous and active low, and each acts on its own domain alone.
The registers of the register file are never reset, so their contents survive either reset.

``rst_n``
^^^^^^^^^

Let A be the first ``clk`` edge at which ``rst_n`` is sampled low.
The last transfer that any ``clk`` port can make before the reset is the one at edge A:

- ``disp_ready``, ``cmpl_valid``, ``lsu_ld_ready`` and ``lsu_st_valid`` are low after edge A and stay low while ``rst_n`` is low, so no instruction, completion or beat is taken at A + 1 or later;
- every instruction that was taken at or before A and has not been reported is discarded, and is never reported;
- a completion that would have been presented after A is neither presented, nor counted, nor does it set ``STATUS.ERROR``;
- a register that a discarded instruction writes may hold its old words, its new words or a mix of both;
- beats taken or offered at or before A belong to discarded instructions. The load-store unit must drop every outstanding load and store beat and start again at beat 0 of the next instruction;
- the event counters and ``STATUS.ERROR`` are cleared at edge A + 1, and a read taken after edge A + 1 returns ``STATUS.BUSY`` as zero.

``rst_n`` must stay low for at least 8 ``clk`` cycles, which covers the reset distribution registers, the lane clock gates and the longest pipeline.
Let Z be the first edge at which ``rst_n`` is sampled high again.
``disp_ready`` rises at edge Z + 6 at the latest, so the first instruction can be taken at edge Z + 7.

The AXI4-Lite port, ``CTRL`` and the ``axi_clk`` domain are unaffected by ``rst_n``.

``axi_rst_n``
^^^^^^^^^^^^^

Let A be the first ``axi_clk`` edge at which ``axi_rst_n`` is sampled low.
The last transfer that the AXI4-Lite port can make before the reset is the one at edge A:

- ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low after edge A and stay low while ``axi_rst_n`` is low;
- a write or read that was taken at or before A and whose response has not been taken is discarded, and its response is never given. A write taken at A has changed ``CTRL`` or cleared ``STATUS.ERROR`` as it asked, and a write whose ready was held low by the reset changes neither;
- ``CTRL`` returns to its reset value at edge A + 1.

``axi_rst_n`` must stay low for at least 4 ``axi_clk`` cycles.
Let Z be the first ``axi_clk`` edge at which it is sampled high again.
``s_axi_arready`` is high from edge Z + 1 on, so the first read can be taken at edge Z + 2.
The write readies rise a cycle after the slave sees both write valids, so a write whose valids are high in the cycle after Z (one held across the reset, for example) is taken at edge Z + 2, and one offered later a cycle after it is offered.
Instructions, the counters, ``STATUS.ERROR`` and the ``clk`` ports are unaffected by ``axi_rst_n``.

Both resets together
^^^^^^^^^^^^^^^^^^^^

Each acts as above, independently.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``LOAD vd`` behind a ``TMMA`` that reads or writes ``vd``
     - the ``LOAD`` waits until those reads or writes have ended
   * - ``STORE vs`` behind a ``LOAD vs`` or a ``TMMA`` with ``vs`` in its group
     - the ``STORE`` waits and sends the new contents
   * - ``TMMA`` behind a ``TMMA`` with the same ``vd`` and no other conflict
     - both run, the second accumulating on the first's result
   * - ``TMMA vd, v5, v5`` followed by ``LOAD v5``
     - the ``LOAD`` waits until the last strip of v5 is read
   * - a ``LOAD`` word and a write-back to one register file bank in one cycle
     - never happens: the load word waits for a free write slot
   * - several instructions finishing at one edge
     - each is reported once, in free order, within 8 cycles
   * - a run of refused instructions
     - each issues by the rule under Dispatch and is reported once
   * - a completion and an AXI read of its counter at the same time
     - the read returns the count as stated under Control registers
   * - a ``CTRL`` write and read taken together
     - the read returns the old value
   * - a ``STATUS`` write and read taken together
     - the read returns the old value of ``ERROR``
   * - a refused instruction reported at the edge that takes a write clearing ``STATUS.ERROR``
     - ``ERROR`` ends up set
   * - a transfer at edge A of a reset, the last edge at which its domain's ports are open
     - taken, and its instruction, beat or access is then discarded as stated under Resets
