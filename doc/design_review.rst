Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each working concrete cases through it.
A second reading of the plan and the requirements gave R15 to R17.
Every finding below holds for the plan as it was read, and each fix is now part of the Dittany-VRF plan or the Dittany-VRF interface.
Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``TMMA v0, v8, v9`` writes group 0 back in the two cycles after t = 16 on every bank, and a ``LOAD v12`` word written to bank 1 in the same cycle is lost, because the lane cannot stall. Reads collide alike during the initial-value, A and strip reads.
     - high
     - The schedule fixes every ``TMMA`` command at an offset from its start. A load transfer is sent only in a cycle whose down-link and bank write command the schedule leaves free, and a store transfer only in a cycle whose read command is free.
     - runs ``phases`` and ``workload``; spine assertions on one read and one write command per lane and cycle; lane assertion ``read_write_apart``
   * - R2
     - A load-store unit that sends beats in address order into lane-interleaved beats scrambles the tile, and four stores of v0 to v3 return C rows 0, 4, 8, 12, 1 and so on.
     - medium
     - Beats carry register bytes in address order, so the port runs at one beat every two cycles. The accumulator layout is a stated rule of the extension.
     - run ``tiles`` (row-major memory image through the stated orders)
   * - R3
     - Counters in the ``axi_clk`` domain lose ``clk`` events.
     - low
     - Counters are in the ``clk`` domain (see R9).
     - run ``counters``
   * - R4
     - The completion rule covered only two finishes at once.
     - low
     - Completion queue of five entries (see R10).
     - run ``completions``
   * - R5
     - At ``COLUMNS`` = 6 a strip row spans two words of one bank, the transposed group spans two lanes, and the initial-value read takes three cycles.
     - low
     - ``COLUMNS`` is 4. The map holds for 2 and 4, and 3, 5 or 6 would need a new map.
     - first synthesis record in runs/
   * - R6
     - The lane enable resets to 0 and stays off while idle, so no edge reaches the lanes' synchronous resets, and stale state acts on the first instruction.
     - high
     - The lane enable is forced on during reset and its settling cycles, and the minimum reset length covers the distribution registers and the gate.
     - runs ``reset_sweep`` and ``reset_traffic`` from a random start state; four-state simulation after reset
   * - R7
     - X = ``TMMA v0, v8, v12`` clears v12's read after its last strip while Y = ``TMMA v4, v9, v12`` still reads it, so ``LOAD v12`` overwrites Y's B. In a same-group chain, X's completion clears v0 to v3 while Y still writes them, and ``STORE v0`` sends a sum without Y.
     - high
     - One read mask and one write mask per execution slot, each instruction clearing only its own bits.
     - run ``hazards`` (both sequences and every scoreboard rule)
   * - R8
     - The distributed reset reaches the queue one edge after ``rst_n`` is sampled while ``disp_ready`` is still 1, so a transfer is accepted and lost silently.
     - medium
     - The interface names the edge at which each reset acts, the same for port registers and the logic behind them, and states that work in flight then, including a transfer accepted just before, is discarded without completion.
     - run ``reset_sweep`` (reset in every cycle of a dispatch, load, store and AXI transfer, and an access in the first cycle after)
   * - R9
     - Two completions in consecutive ``clk`` cycles flip a toggle twice between ``axi_clk`` samples, and a reset of either domain alone flips a toggle that no event made.
     - medium
     - Counters live in the ``clk`` domain and are read as one word at an ``axi_clk`` edge.
     - run ``counters`` (back-to-back events, each reset alone)
   * - R10
     - A ``LOAD`` and a ``STORE`` finishing at n and a refused instruction at n + 1 need three report slots in two cycles, and the port has no ready.
     - medium
     - A completion queue with one entry for each instruction that can be in flight, oldest first. A refused instruction issues only when an entry is free.
     - run ``completions`` (three or more finishes meeting, streams of refused instructions)
   * - R11
     - Double-buffered A and strip registers, accumulators, products, links and control come to about 5,000 flops, beyond the lane area first planned.
     - medium
     - The lane is sized at about 64 x 116 um and the outline at about 180 x 250 um, to be set from the first synthesis.
     - first synthesis record in runs/
   * - R12
     - Two gates and three buffer levels in the lane come to 290 to 350 ps at SS, so insertion reaches 520 to 580 ps against 595.
     - medium
     - 330 ps in the lane and 70 ps on the H-tree.
     - insertion and skew check on the first clock tree of each level
   * - R13
     - A stock ``axi_clk`` tree gives about 200 ps against 480 ps on ``clk``, so every synchronous crossing needs delay cells and loses 280 ps of setup.
     - medium
     - The ``axi_clk`` tree is built to the ``clk`` latency, and the skew check reports both domains.
     - clock tree record of the top; flat timing of the crossings at SS and FF
   * - R14
     - Four lanes reading untransposed strip beats in one cycle put four beats on each down-link at once, and the last reaches the strip register at edge 8.
     - low
     - Beat q is read in its own cycle in both layouts, and reaches the strip register at edge 5.
     - lane assertions ``read_to_up_link`` and ``strip_landing``; spine assertion on the crossbar depth
   * - R15
     - ``TMMA.T v0, v5, v5`` then ``LOAD v5``: with one read mask, clearing the A bits after the A slice read clears v5, and the ``LOAD`` overwrites v5 before the strips of groups 1 to 3 are read.
     - high
     - Each ``TMMA`` context keeps its A and B read masks apart, so v5 stays held until the last strip read.
     - run ``hazards``
   * - R16
     - The lane's reset register is on the gated clock. With no instruction pending after reset release, the enable turns off while that register still holds reset, and a first ``STORE`` loses its first read.
     - high
     - The lane enables stay on until three cycles after the lane reset registers release, and ``disp_ready`` rises only then.
     - run ``reset_traffic`` (a ``STORE`` and a ``TMMA`` as the first instruction after an idle gap following reset)
   * - R17
     - ``LOAD v1`` has taken beats 0 to 2 when ``rst_n`` is asserted. A load-store unit that keeps beat 3 valid joins old beats 3 to 7 to the next ``LOAD``, and stores fail alike.
     - medium
     - The interface requires the load-store unit to drop every outstanding beat at the edge at which ``rst_n`` acts and to restart at beat 0.
     - runs ``reset_sweep`` and ``reset_traffic`` (mid-transfer resets with a load-store model that follows the rule)

Gates behind the lane gate and the smaller outlines
---------------------------------------------------

The change of the lane's clock structure and of both outlines for release 1.1 was reviewed the same way, by a reader who had only the requirements and the changed sections of the plan (port budgets, clock gating, floorplan, power grid, clock tree and budgets).
The reader worked the cases with the library's cells in small timing runs, with clock wires as lumped loads.
Where a finding rested on an estimate that the layout does not bear out, the row gives the measured figure and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - By the library an ICGx1 and its leaf buffer take 72 to 77 ps at SS, not the 50 ps the plan gave, so gated flops would arrive near 299 ps and the spine tree and the 10 ps input hold margin would rest on a wrong lane latency.
     - medium
     - The plan gives the latency of each sink class as laid out: gate clock pins 174 ps, gated flops 234 ps, free flops 235 ps, banks 191 ps on average by the flow's timer, so the gate and its buffer take about 60 ps. The spine tree follows the lane's view latency (260 ps at SS in sign-off).
     - lane sign-off, clocks (mean arrival 260 ps, skew 19 ps); flat timing ``clock_skew`` (insertion 429.0 to 486.8 ps at SS)
   * - N2
     - If the builder left the free flops and banks on unpadded branches, they would arrive 64 to 81 ps before the gated flops, and with a 20 ps tap spread the ``clk`` domain would exceed its 100 ps skew limit.
     - high
     - No change. The builder balances gated and free branches: gated flops arrive at 220 to 246 ps and free flops at 215 to 241 ps. The banks sit 42 ps ahead of the flops on purpose, which helps their input hold, and their setup paths pass.
     - lane sign-off, clocks and slack; flat timing ``clock_skew`` (57.9 ps) and ``tap_spread`` (0.6 ps)
   * - N3
     - At FF with the 5% derate a link bit needs about 58 ps of data delay for hold while clock to output gives 33 to 38 ps, and the lane budget sets no minimum delay.
     - medium
     - No change. Hold between spine and lane is closed at the top against flat timing, whose hold repair refers the ports as flat timing does, with 10 ps of input hold margin.
     - flat timing at FF: hold +8.5 ps, lane to spine +48.3 ps, spine to lane +51.2 ps
   * - N4
     - An ICGx1 enable needs 65 to 71 ps of setup against 10.5 ps for a flop and its clock pin is 60 ps earlier, so an enable has about 140 ps less than the multiplexer select it replaces.
     - medium
     - No change, the enables are timed as clock-gating checks at the gate's clock pin. The worst enable has 700 ps of setup slack at SS and 63 ps of hold slack at FF in the lane.
     - lane sign-off, slack (gating checks in both modes)
   * - N5
     - ``scan_en`` comes from a top port with a 588 ps input delay, over the lane's 570 ps input budget.
     - medium
     - No change. In the ``func`` mode sign-off holds ``scan_en`` at 0, so it has no timed path there, and the ``shift`` mode times it at 2 ns. The scan enable tree's own paths are timed by flat timing in the shift mode.
     - lane and top sign-off, sdc and constrained; flat timing in the shift mode
   * - N6
     - The 0.16 um2 a bit that the plan took for a hold multiplexer came from two whole netlists. By the library a multiplexer costs 0.087 to 0.131 um2, so a gate breaks even at 3.7 to 5.7 bits, and a 4-bit group can lose area.
     - medium
     - The plan derives the bound from the library's cells and notes that it hardly binds, since no lane enable is left ungated and the spine leaves 30 bits in small sets.
     - synthesis logs (``SEQ-011``)
   * - N7
     - The power argument left out the leaf buffer behind each gate, and a 4-bit group whose enable is on most cycles, such as the accumulators while a tile runs, costs power.
     - medium
     - The plan says so, and takes the workload's figure as the measure: the lane draws 22.91 mW with the gates against 25.57 mW without them.
     - lane sign-off, power; goal ``power_mw`` at most 23.0
   * - N8
     - The lane's power density changes and the plan gave no figure for the lane's 1% share of static drop.
     - medium
     - The plan gives the lane's drop, 0.46% at 22.9 mW, at about the same power density as before.
     - lane and top sign-off, ir
   * - N9
     - The per-rail pitch of the lane's M5 straps was not stated, so a bank could lie between two straps of one rail.
     - low
     - The plan states a VDD and a VSS strap in every 5.4 um, so every bank's M4 supply pin is crossed by both rails.
     - lane sign-off, grid and macros
   * - N10
     - The top height from its parts is 274.32 um against the plan's 278.64 um.
     - low
     - The plan derives the height, 277.56 um rounded up to the 2.16 um step, and the channel and north margin that follow.
     - floorplan check of the top
   * - N11
     - The lane clock pin position was not given, so the H-tree lengths could not be checked.
     - low
     - The plan gives it, on M4 in the middle of the east edge, 61.02 um above the lane's origin.
     - H-tree script checks (pins level and mirrored); flat timing ``tap_spread``
   * - N12
     - The 0.64 um limit on M6 pads is not in the technology LEF, whose M6 width table ends at 0.544 um.
     - low
     - No change. The limit is rule M6.W.2 of the kit's DRC deck (maximum vertical width of M6, 640 nm), which the LEF's width table does not hold, and the top's DRC passes.
     - top sign-off, drc (sampled windows)
   * - N13
     - Signals route from M2, while the requirements give M1 to M5 in a lane and M1 to M7 at the top.
     - low
     - No change. M2 to M5 and M2 to M7 lie within those ranges, and the plan gives the reason that M1 is left to the cells' pins.
     - floorplan check (routing layers); sign-off routing

Release 1.2: bank port gates and spare cells
--------------------------------------------

The gates on the bank ports and the spare cells of release 1.2 were reviewed the same way, by a reader who had only the requirements and the changed sections of the plan (clocks and modes, port budgets, clock gating, scan, floorplan with a first draft of the spare cells, clock tree and budgets).
The reader ran nothing and took delays from the plan's figures, so the rows give the measured figure where the layout differs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A gate hung on the parent of the nearest leaf that drives free flops or gates lands at about 176 ps when that leaf clocks other gates and at about 220 ps when it clocks free flops, so the two ports of one bank can be 45 ps apart and the claim of equal stages fails.
     - medium
     - Each gate is hung by arrival: on the branch of the nearest leaf, the net from which its port is clocked nearest the flops' mean arrival less 55 ps, and the tree stage stops if a port lands more than 15 ps off (it did stop once, run record Bank clock gates and spare cells (release 1.2)). All eight ports land on the leaves' parent nets, within 13 ps of each other.
     - tree stage of the lane; lane sign-off, slack
   * - B2
     - Balancing the banks with the flops removes the 30 ps of lead that their 50 ps input hold relied on in 1.1, about 312 more hold buffers a lane.
     - medium
     - The ports are kept ahead of the flops. With RVT ICGx5 gates the bank inputs took 46 hold buffers against 15 in 1.1, because at FF a port was clocked 16 ps after its address registers. SLVT gates 55 ps ahead bring them back to 15, and to 4 in the final lane with spare cells.
     - ``make hold-buffer-classes`` (run record Bank clock gates and spare cells (release 1.2))
   * - B3
     - The plan said the enable register launches at the bank's own clock edge. Clocked by its own gated port clock, a register that loads 0 would close the gate for good and the port would never work again.
     - low
     - The plan states that the enable registers are free flops on the lane gate's tree, loaded in every cycle.
     - proof ``make check-bank_gate``; bench runs on the netlist
   * - B4
     - Figures of the clock gating section did not recompute: port power 13.72 against 13.8 mW, the gated lane 10.97 against 10.9 mW, writes at 11.2% of running cycles called well under the schedule's 12.5%, and the size table without the bank gates.
     - low
     - The section gives the measured figures (8 x 1.720 = 13.76 mW at 850.3 MHz and 75.2% lane duty), says that the access rates are shares of all cycles, gives the schedule's bound as the full rate and lists the bank gates. The sign-off gives 10.82 mW.
     - lane sign-off, power; ``scripts/bank_power.py``
   * - B5
     - The spare cells serve no function and their flops are outside the chains, against the requirements' rule that every cell serves the function and the plan's full scan.
     - high
     - No change. Release 1.2 asks for spare cells so that the next release can be a change in metal alone, and a spare serves the function once a change connects it. The spares are named, counted and located by the own check ``spares``, and the plan states that a spare flop taken into use is a plain flop outside the chains. This stays open as a conflict between the requirements and the release, noted in the Dittany-VRF release notes.
     - ``make check-spares``

Release 1.3: STATUS.ERROR and the revision in metal
---------------------------------------------------

The change of release 1.3 was reviewed the same way, by a reader who had only the requirements, the changed sections of the interface (Control registers, Resets, Requests that meet) and the plan of the change (Control registers and counters, Spare cells, Release 1.3 change in metal).
The reader worked the cycle cases in a small model of the plan against the interface and took delays from small timing runs of a model clock leaf.
Where a finding rested on a reading of the plan that the design does not bear out, the row says so and gives the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan gave the flag no ``rst_n`` term, and the spare flop has no reset, so a flag set before ``rst_n`` would still read 1 after it, and the flag would start unknown.
     - high
     - The design has the term, and the plan now states it: the flag's next state ands the held value with the buffered inverse of the spine's reset register, and the set term carries it too, as the completion port register's does.
     - bench ``+test=status`` (``rst_n`` case); proofs equiv and rtl; own check ``reset_x``
   * - C2
     - Read as written, the plan loaded ``error_seen_q`` and the read data register at the same edge, so a read of ``STATUS`` would return the flag of the previous read.
     - high
     - Not a fault of the design: the read data register takes the word one ``axi_clk`` cycle after the take, as for ``BUSY`` and the counters. The plan now says so.
     - bench ``+test=status``; gate-level runs
   * - C3
     - The plan did not name the term that limits the clear request to the cycle before the take. With the decode and ``write_clear_q`` alone, the request would stay high after the take and clear later sets.
     - medium
     - The request includes the ``s_axi_awready`` register (``write_take``), named in the plan and in the patch list. The assertion ``clear_request_length`` holds the request to two ``clk`` edges in every bench run.
     - bench, every run; proof equiv
   * - C4
     - If the set term were the output of a register on a gated branch, it would stay high while no instruction runs and a clear would never win.
     - medium
     - The set term is the next state of ``cmpl_error``, high only at the edge that reports a refused instruction, and both registers are on the free spine tree.
     - bench ``+test=status`` (a clear after an idle stretch); proof equiv
   * - C5
     - New clock pins at the end of 20 to 60 um branches lag their leaf by up to 23 ps at FF, which can break hold at the new flops and move the skew at the port registers.
     - medium
     - The new clock branches reach 7.3 and 12.2 um from the nearest register of their ``axi_clk`` leaves and 8.2 and 13.1 um on the ``clk`` leaves. The stage reports hold at each new flop, and the sign-off times every path at both corners with the new pins.
     - stage report; sign-off, slack and clocks; own checks ``flat_timing`` and ``clock_skew``
   * - C6
     - ``s_axi_wdata[1]`` was never timed, and its port register lies far from the south edge.
     - medium
     - The port register is 14.5 um from the pin, and five spare cells give it the hold delay that the other port registers get from their hold buffers. The port budget of ``s_axi_*`` applies to it in the sign-off, and ``make handoff`` writes the top's netlist, parasitics and constraints from the 1.3 layout.
     - sign-off, slack and constrained; ``make handoff``
   * - C7
     - The plan cleared dont_touch on the taken spares alone, but the tie net refuses a rewire while it is set.
     - medium
     - The stage clears it on the tie nets of the taken sets and on the port's net that it connects, and sets it again afterwards. The plan now says so.
     - the stage's log
   * - C8
     - The equivalence check could not partner the four new registers, which keep their spare names.
     - medium
     - The sign-off's proofs partner renamed registers, and each new flop holds the value of its RTL register (D in the RTL's polarity, the inverse at QN).
     - proofs equiv and rtl (pass on the 1.3 netlist, fail on the 1.2 one)
   * - C9
     - Scan patterns written for 1.2 expect ``ID`` 0x44560104 and know nothing of the new flops, whose state the shift mode scrambles.
     - medium
     - The project writes no scan patterns, only the chain shift check, which runs on the 1.3 netlist with the 1.2 chains. The new flops are outside the chains and their logic outside stuck-at coverage, as the plan states.
     - own check ``scan_shift``
   * - C10
     - A GDS written twice differs in its time stamps, so a digest of the raw file would stop every rebuild.
     - medium
     - Not a fault: the content digests leave the time stamps out (release 1.2, make digests), and the rebuilt base gives the 1.2 digests.
     - ``make check-base_digests``
   * - C11
     - The sections read give no sign-off configuration for the change.
     - medium
     - The change has its own configuration with the same limits, a ``[frozen]`` table against the 1.2 layout and the 1.2 power goal.
     - sign-off of ``dittany_vrf_1_3``
   * - C12
     - A decode of 0x008 on ``write_addr_q`` does not exist, so the change needs more gates than the plan suggests.
     - medium
     - The patch list writes the decode out in ten cells that reuse the read mux's and the ``CTRL`` decode's nets, and the whole change takes 27 spares in four sets, leaving 313 free.
     - ``make check-spares``
   * - C13
     - The spare check lets a set's centre drift by a quarter pitch while the reach limit allows about 1 um for that move.
     - low
     - No change. The reach limit is checked on every cell and fails on its own, so a drifted set cannot pass unnoticed. Left as found.
     - ``make check-spares``

Release 1.4: the 1.0 GHz grade
------------------------------

The plan of the grade (section The 1.0 GHz grade and the sections it changes) was reviewed the same way, by a reader who had only the requirements, the interface and the plan.
The reader ran nothing and worked each case with the plan's own figures.
Rows G1 to G4 come from the review of the grade's limits, and rows F1 to F7 from the reading of the plan.
The rows of release 1.3 describe the change in metal as it stands at commit d6c5343.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Scaled with the period, the port delays would hide the load port's shortfall: the 1.3 path from ``lsu_ld_valid`` through the beat register's enable takes about 480 ps against 375 ps at 1.0 GHz.
     - high
     - The port delays stay in picoseconds. The load port register's enable comes from the ready register, so ``lsu_ld_valid`` reaches a handful of registers only.
     - sign-off of ``dittany_vrf_1ghz``
   * - G2
     - Port budgets count from the mean clock arrival at the port registers, so the insertion delay cancels in them only while the port registers stay near that mean and the clock contract holds.
     - medium
     - The clock tree and the contract of the integration notes are unchanged, and both grades are held to them.
     - sign-off clocks check and ``make check-clock_skew`` at both grades
   * - G3
     - The shortfall differs by class, so one figure for the whole block would misplace the work.
     - medium
     - A timing-only run of the 1.3 layouts at 1.0 GHz gives worst slack and failing endpoints by class, and the retiming follows it.
     - run record Setup shortfall of the 1.3 layouts at 1.0 GHz; ``make timing-classes``
   * - G4
     - The lane port budgets must sum to each grade's period.
     - medium
     - 570 + 470 + 100 + 35 = 1176 ps at 850 MHz, 395 + 470 + 100 + 35 = 1000 ps at 1.0 GHz, and 495 + 370 + 100 + 35 = 1000 ps for ``clk_en``.
     - sign-off of ``vrf_lane_1ghz``; ``make check-flat_timing`` at 1.0 GHz
   * - F1
     - In shift mode every register takes an arbitrary value. After a scan load the status clear request can be seen at one ``clk`` edge, the assertions can fail, and a return to the functional mode starts from that state, while neither document asked for a reset after a scan load.
     - medium
     - The interface now requires ``rst_n`` and ``axi_rst_n`` after a scan load, before the block is used again. The assertions are disabled under reset, and the bench never shifts, so they judge functional operation alone.
     - the interface, section Clocks; bench runs ``reset_sweep`` and ``reset_traffic``
   * - F2
     - The first store-port change drove ``lsu_st_data`` from a select of three slots, against the interface rule that every port is registered, and its 256-bit select had no budget.
     - high
     - The slot scheme was dropped before layout. The store port register stays a register and takes its clock through a gate of its own, enabled by the move term, so ``lsu_st_ready`` drives one enable pin.
     - sign-off slack of ``dittany_vrf_1ghz``; ``make check-flat_timing`` at 1.0 GHz
   * - F3
     - The plan said that no carry leaves bit 14 of the carry-save product. Every product of 0 or more, such as 127 x 127 (0xBF01 after the offset), sets bit 15.
     - medium
     - The plan and the RTL now say that the two vectors add up to the product plus 32768, 16,512 to 49,152, and that bit 15 of both vectors is a constant zero, so their sum may carry into bit 15 and the accumulate adds them as unsigned numbers. The design was right, the wording wrong.
     - equivalence of the lane netlist with its RTL; bench runs ``tiles``, ``isa`` and ``random``
   * - F4
     - The plan called the event counters 31-bit, and the interface gives 32 bits that wrap.
     - low
     - The plan now says 32-bit.
     - bench run ``counters``
   * - F5
     - The power grid section still gave the lane's 1.0 figures (22.9 mW a lane), which exceed the grade's 18.8 mW, and a bank clocked at the schedule's bound draws 1.68 mW at 1.0 GHz against the 1.412 mW that the drop counts.
     - medium
     - The power grid section gives the figures of release 1.4 at both grades. The drop counts the banks at the limit files' figures, 1.2 and 1.412 mW, as the specification sets them, and no drop was run at 1.68 mW a bank.
     - sign-off power and ir of all four configurations
   * - F6
     - The grade section said every port path loses 176 ps, which holds for ``clk`` ports alone, and scaled the reset and scan budgets with the period although the specification's delays stay in picoseconds.
     - low
     - A table now gives the time left to the block for each port group at both grades. The reset and scan ports have no budget in the specification, and half a period of their clock at each grade is the integration notes' contract.
     - sign-off sdc and slack at both grades
   * - F7
     - The interface gave 850 MHz alone, and the grade section cited a run record by file name.
     - low
     - The interface gives both grades, and the plan cites the record by its title.
     - this document

Release 1.5: the 64-register derivative
---------------------------------------

The plan of the derivative (section The 64-register derivative) and the interface were read the same way, by a reader who had only the requirements, the interface and the plan.
Rows H1 to H5 come from the review of the derivative's limits, and rows R1 to R11 from the reading of the plan, which ran nothing and worked each case with the plan's own figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The 1.4 interface ignores bits 63 to 27 without requiring them to be zero, so a ``LOAD`` of v5 with bit 27 set writes v37 on the derivative, and ``TMMA vd=4, va=5`` with bit 28 set reads v37 and completes there without the 32-register block's error.
     - high
     - Bits 29 to 27 are named as the high bits of ``vr``, ``va`` and ``vb`` and must be zero in code for 32 registers (Dittany-VRF interface, Instruction word).
     - bench cases with each of bits 29 to 27 set, at both register counts
   * - H2
     - Copied 1.4 limits would name a bank that the derivative does not place, so its banks would count at their view's power alone, and the 1.4 die-area goals would pass unnoticed.
     - high
     - The derivative has locked limits of its own, with the 128 x 64 bank and its own area goals.
     - the lock and the derivative's sign-off
   * - H3
     - The pin positions, the lane abstract, the bump phase and the clock contract of 1.4 cannot hold in the new outline, and the insertion estimate missed the trunk's growth.
     - medium
     - Pin tables, bump phase and clock contract of the derivative's own; the insertion is estimated from the H-tree's new lengths (section Floorplan of the derivative).
     - the derivative's floorplan check, ``make check-clock_skew`` and the drop at its bump phase
   * - H4
     - ``ID`` has no free field for the register count.
     - medium
     - ``ID`` keeps its value, and ``VREG_COUNT`` at 0x00C gives the count, reading zero on the 32-register block.
     - the bench's register-map run at both counts
   * - H5
     - The kit's view of the 128 x 64 bank gives the timing and energy of the 64 x 64 bank, so it cannot tell the deeper bank's power.
     - medium
     - The bank is counted at twice the specification's 64 x 64 figure, scaled with the clock.
     - the derivative's sign-off power and drop
   * - R1
     - Counting four banks at 2.4 mW in place of their view's clock-pin share would put the derivative's lane at 18.8 mW, over a goal of 16.0 mW, and the text did not say how the figure enters.
     - high
     - The figure is added to what the bank's view states, as for the 32-register block, and the derivative has goals of its own, 20.8 / 24.4 mW (lane) and 89.2 / 104.8 mW (top), the 32-register goals plus the added bank power.
     - sign-off power of the four derivative configurations: 16.06 / 18.80 mW and 69.38 / 81.25 mW
   * - R2
     - At 1.0 GHz the derivative's lanes draw nearly what the top's mesh was sized for, on a taller die with a new bump phase, and the plan gave no drop figure.
     - medium
     - The drop is measured at the derivative's bump phase with 2.4 and 2.824 mW a bank.
     - sign-off ir: 0.12% / 0.14% in the lane, 1.54% / 1.80% at the top
   * - R3
     - The spine had 51.8 ps at 1.0 GHz in release 1.4, and the 64-bit masks cost the issue path about 60 ps in synthesis, with no fallback planned.
     - medium
     - A retimed compare taken only at 64 registers is the fallback; the layout closed without it.
     - sign-off slack of ``dittany_vrf_r64_1ghz`` (+20.9 ps) and ``make checks-1ghz`` (flat +11.3 ps)
   * - R4
     - Skew was not among the derivative's risks, though both clock trees change.
     - medium
     - Skew joins the risks, measured flat at both grades.
     - ``make check-clock_skew``: 66.7 ps
   * - R5
     - 518.5 + 40 ps is 558.5 ps, not 555 ps, and the 40 ps was not broken down.
     - low
     - The estimate is given by segment, 558.5 ps.
     - ``make check-clock_skew``: 560.0 ps at most
   * - R6
     - The pin counts were 353 and 755 where the tables have 351 and 753, and no pin spacing was stated.
     - low
     - Counts corrected (359 on the derivative's lane), spacings and span stated.
     - the floorplan checks' pin tables
   * - R7
     - The south band did not keep its area exactly (3,041 against 3,054 um2).
     - low
     - Reworded as within 0.4%.
     - the floorplan check and sign-off placement
   * - R8
     - The interface issues a refused instruction when the completion queue has a free entry, the plan when its count and the instructions in flight are at most four.
     - low
     - The interface states the one rule that the RTL implements: a refused instruction issues at an edge that ends a cycle with at most four instructions outstanding, from their issue to the rise of their ``cmpl_valid`` (Dittany-VRF interface, Dispatch). The plan refers to it. Both blocks share the rule.
     - the assertion ``queue_bound`` of the completion queue, and the bench's completions run, in which a probe in the simulator (not kept) saw 13 cycles with a refused instruction waiting while the completion queue had a free entry and 12 issues at exactly four outstanding; no check compares the edge at which a refused instruction issues with the rule
   * - R9
     - ``VREG_COUNT``'s reset column read 64 for both blocks, and ``ID``'s revision text stopped at release 1.3.
     - low
     - Both reworded.
     - the bench's register-map run at both counts
   * - R10
     - "Every port is registered" is false for the clocks and ``scan_en``, and the derivative's lane address bit positions were not stated.
     - low
     - Both stated.
     - the lane's design check and the top's equivalence check
   * - R11
     - The documents cited each other and the run records by file name.
     - low
     - They cite by title.
     - none

Release 1.6: hold-buffer recovery
---------------------------------

The recovery plan (Dittany-VRF plan, section Hold-buffer recovery) was read by a reader who had only the requirements, the interface, the integration notes and that section, ran nothing, and worked five cases through them: a chain that crosses gate groups at its end, shift to functional and back, a stalled store port with ``lsu_st_ready`` falling in each cycle of a beat, the load port at the contract's earliest and latest arrival, and reset in mid-traffic.
It reported the faults below and found none in the other steps of those cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The integration notes give the lane's scan pins the 570 ps of the link pins at both grades, while the block's scan ports have 588 ps (500 ps at 1.0 GHz) and reach the lane pins through buffers, so the stated lane scan-pin slack does not follow at 1.0 GHz.
     - high
     - Not changed in 1.6. The scan pins carry data only in the shift mode, at 100 MHz, where the chains across the lane pins are timed flat in both directions; the functional-mode budgets of those pins time paths that the functional mode never captures. The notes' figures are left as stated and the mismatch is listed as open. Closed in release 1.8: the functional modes time only the scan pins' hold, and the integration notes give the pins their own budgets in each mode and grade (row N6).
     - flat timing's shift-mode items (``make check-flat_timing``), which cross every lane scan pin, and the hand-off's budget reports
   * - K2
     - The plan called the store port register both gated and clocked from the free clock.
     - medium
     - It is clocked from the free clock through a gate of its own, ``u_store.u_port_gate``; the plan says so.
     - the top's equivalence check
   * - K3
     - The plan took port budgets from the mean over the port registers, the integration notes from the mean over the block's registers, and argued that moving the whole band would move that mean with it.
     - medium
     - The plan names the top's registers (top's sign-off) and both levels (flat timing) as the reference, as the notes do, and gives the cost of moving the band: its output registers would need the hold delay that its inputs save.
     - sign-off's port-skew items at both grades
   * - K4
     - The clock contract gave about 420 to 500 ps of insertion for both clocks where its own table read 440.7 to 518.5 ps.
     - medium
     - The contract states the 1.6 figures at both grades from the sign-off runs and the flat skew check.
     - ``make check-clock_skew`` at both grades
   * - K5
     - A dispatch, a load beat or a store beat can be taken at edge A + 1, at which the reset acts, and is then discarded, while the requirements say that no port accepts a transfer while the logic behind it is in reset.
     - medium
     - Closed in 1.7: the four ``clk`` handshake outputs take the sampled ``rst_n`` and the five AXI ones the sampled ``axi_rst_n`` into their synchronous reset, so the last transfer before a reset is the one at edge A (rows L1 to L3 below).
     - the bench's ``reset_edge`` run, and ``make check-reset_x``
   * - K6
     - The flow leaves ``scan_en`` free in the functional repair, where it has no delay, so the clock gates' test-enable pins have no constrained path there.
     - low
     - Not changed: with ``scan_en`` free and without a delay its paths start untimed and end at no endpoint, the flow's check of unconstrained endpoints passes, and the freed scan multiplexers let the hold repair see the shift links. Sign-off holds ``scan_en`` in each mode and times the shift mode with its own constraints.
     - the flow's endpoint check at placement and sign-off's ``constrained`` check in both modes
   * - K7
     - One trial of the store engine's gate was given as 40 ps and as 30 ps ahead of the mean.
     - low
     - It was set for 30 ps and landed 40 ps ahead; the plan says so.
     - run record Layout of release 1.6

Release 1.7: ports closed at the reset edge
-------------------------------------------

Rows L1 to L5 are the gaps that release 1.7 sets out to close, and L4 is closed in part.
The change of the reset edge (Dittany-VRF interface, section Resets, and Dittany-VRF plan, section Reset distribution) was then read by a reader who had only the requirements, those two sections and the RTL behind them, and who worked six cases edge by edge: a dispatch on each side of edge A, a load and a held store beat, a refused instruction's completion leaving the queue at A with the counters read around A + 1, AXI writes to ``STATUS`` and ``CTRL`` whose ready would rise at A, ``rst_n`` at both ``clk`` edges of an ``axi_clk`` cycle with and without ``axi_rst_n``, and the timing of the new reset paths.
Its faults are rows L6 to L10.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The AXI slave marks a write's take by its ready alone, so a ready suppressed after edge A would still clear ``STATUS.ERROR`` or change ``CTRL`` if the take were decoded from anything but the port's value.
     - high
     - The take is the ready register, which is the port's value, so a ready held low by ``axi_rst_n`` takes nothing.
     - the ``reset_edge`` run's ``s_axi_awready`` and ``s_axi_wready`` cases
   * - L2
     - The counters and ``STATUS.ERROR`` acted on the completion queue's release, so a completion released at edge A but never shown would be counted and flagged.
     - high
     - They act on ``report_shown``, the next value of ``cmpl_valid``.
     - the ``reset_edge`` run's ``cmpl_valid`` case, which reads ``STATUS`` and the counters at A + 1 and after Z
   * - L3
     - No case placed edge A where an output would rise, so the outputs' state in the cycle after A was never judged.
     - high
     - A ``reset_edge`` run with one case for each of the nine outputs, written from the interface and seen to fail on the RTL of release 1.6.
     - run record Reset edge cases
   * - L4
     - The derivative top's surviving mutants 1, 6, 13 and 15 were argued, not shown, to act on no port.
     - medium
     - Partly closed. Unbounded proofs on the sign-off's own mutated model, two copies from one free start, prove 1.6's mutant 15 (1.7's 16) from that start and mutant 1 from a first reset of minimum length. 1.6's mutant 13 (1.7's 12), 1.6's mutant 6 and 1.7's new survivor 6 (the reset value of the sequencer's ``abuf_q``) stay undecided at the bound and remain survivors, and a control caught by the bench was not refused either (run record Mutant proofs of the derivative's top).
     - ``make check-mutant-proofs``, which fails while 12 and 6 are listed
   * - L5
     - Level-2 adder positions 2 to 18 had no directed case, so a cleared term there was caught only by chance.
     - medium
     - The tiles run has an adder case that decides the term at its last step in every cell of every lane for positions 3 to 18, at both register counts. The term at position 2 is always zero, and clearing it is proved to change nothing (run record Second-level adder cases at positions 2 to 18).
     - ``make check-adder_level2-test``, ``make check-adder_level2-cells`` and ``make check-adder_level2-proof``
   * - L6
     - The bench of release 1.6 counts transfers at A + 1 and judges outputs from A + 1 on, so its ``reset_sweep`` run fails on the new RTL, and it never judged the cycle after A.
     - high
     - The bench's reset model acts at edge A (run record Testbench for release 1.7).
     - every bench run at both register counts
   * - L7
     - The plan gave ``rst_n`` 500 ps through one gate to the new registers, where 465 ps remain after the clock uncertainty at 1.0 GHz, the counters are clocked about 75 ps ahead of the port reference, and the path into the counters' enables is the longest of the 134 registers that ``rst_n`` now reaches.
     - medium
     - The plan states the budget and the path.
     - sign-off's setup items at both grades
   * - L8
     - The integration notes, row K5 and the four-state reset check still gave A + 1 for the outputs.
     - medium
     - All three follow the interface. ``make check-reset_x`` judges the handshake outputs from the cycle after A and refuses a copy whose ``disp_ready`` lacks the sampled reset.
     - ``make check-reset_x``, ``make check-reset_x-test``
   * - L9
     - ``cmpl_error`` and ``cmpl_tag`` took the queue's release at edge A while ``cmpl_valid`` stayed low, so ``cmpl_error`` could be high without ``cmpl_valid``, against row C4.
     - low
     - Both follow ``report_shown``.
     - the ``reset_edge`` run's ``cmpl_valid`` case, and sign-off's equivalence check
   * - L10
     - A write held across ``axi_rst_n`` is taken at Z + 2, where the interface gave Z + 3 for the first write (true before 1.7 as well).
     - low
     - The interface and the integration notes give Z + 2 for a write whose valids are high in the cycle after Z.
     - the bench's AXI model, which accepts a write at whatever edge its readies allow after Z; no case aims at Z + 2


Release 1.8: the store port restructured for margin at 1.0 GHz
---------------------------------------------------------------

Rows M1 to M4 are the plan's own rows for the store port of release 1.8 (Dittany-VRF plan, sections The store port of release 1.8 and Scan ports in the functional mode).
The change was then read at commit e68eae3 with only the requirements-level view: the interface, the plan, the integration notes, the store engine against release 1.7's, the spine's gates and scoreboard, the completion queue, the constraints, the flow's hold repair and trim, and the store port proof with its run record.
Six cases were worked edge by edge through both engines: back-pressure on every beat, ``lsu_st_ready`` high on every beat, a stall on the eighth beat, ``rst_n`` sampled low (``reset_request``) while a beat is offered, two stores back to back, and the store gate's enable falling while a beat waits.
In each, the pointer, the entries, the reservation, ``lsu_st_valid``, ``lsu_st_data`` while valid, the finish and the completion's store tag agree with 1.7 at every edge, and the last case cannot arise, because ``store_busy`` holds the enable high until the take of the eighth beat.
``make check-store-port-proof`` was run on the unchanged sources of e68eae3, and the final netlist and lane views of the sign-off run then under way at that commit were read for rows M1, M2, N5, N7 and N10.
No bench run, layout or sign-off check was run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A ring of entries whose select comes from one registered pointer through a buffer tree to 256 selects puts several gates after the register, against the rule that every port is registered, and leaves the select no budget, as in run C of release 1.4.
     - high
     - In place since fad8ef6. The pointer has one copy per slice of 16 bits, and the interface allows an output from registers through one gate. The output path has 1000 - 590 - 35 = 375 ps at 1.0 GHz, less the port skew. In the final netlist at e68eae3 all 48 pointer flops are present and every bit of ``lsu_st_data`` is a flop's output inverter, with a buffer on some pointer bits, one AO222 and a port buffer. Since a347af5 the pointer copies and ``lsu_st_valid`` are clocked from ``u_store_control_gate``, 35 ps ahead of the spine's mean in the 32-register top (at the mean in the derivative, whose gate's delay cell overshoots its 20 ps target), so that lead now counts in the port skew. Open until the release 1.8 sign-off is recorded.
     - sign-off's setup and port-skew items of both 1.0 GHz tops (release runs at 364a72b: +55.2 and +42.0 ps, port skew 31.5 and 22.9 ps of 50 ps), and the output class of ``make timing-classes`` (``lsu_out`` +69.3 ps of flat setup at 1.0 GHz, 32 registers)
   * - M2
     - ``lsu_st_ready`` still reached a load enable through the store's finish: the finish enabled the completion's 8-bit finished tag, and synthesis gates groups of four bits or more on its own.
     - medium
     - In place. The completion's store tag loads at every edge, because ``store_tag`` is fixed while a store is busy. The finish takes the wrapped move count (ca227a8). The plan and the run record list every register that the ready reaches, with its slack (64 D pins at ca227a8). In the final netlist at e68eae3, a trace forward from the port also ends at 64 D pins and at no clock gate.
     - the list in the plan and in run record Store port of release 1.8, and the completion checks of the locked bench (not run in this review)
   * - M3
     - A flat hold target of +10 ps could not be met at the derivative's load port, which stood at +5.0 ps in 1.7, and this release does not change that port.
     - medium
     - Only partly in place. The target is at least +10 ps on the store port's paths and no worse than 1.7 on every other class. Hold delay for the ready goes on its own branches, and the tops' hold buffers are held to 5% of cell area. The flow estimate of ca227a8 gives 14.8 and 14.0 ps on the ready's paths. In the derivative the settings set a lower target than the documents state (N1). Open until sign-off.
     - ``make check-hold_buffers`` (tops 3.0% and 2.3% at 364a72b), and the flat hold of the store port's paths, +23.2 and +12.1 ps in the flow's flat reference; ``make timing-classes`` on the sign-off runs of the 1.8 layouts gives +16.5 and +11.7 ps of flat hold at FF for the class ``lsu_st_ready`` and +0.3 and +10.3 ps for the load data (``lsu_ld_data``), whose +0.3 ps misses release 1.7's floor
   * - M4
     - Register correspondence cannot close an equivalence of the two engines, which keep a beat in different places, and at the engine's ports ``start`` and the clock enable are not constrained by the interface.
     - medium
     - In place. The proof runs at the engine's ports with the beat-storage lemma, and each input rule has a cover. The rules follow from the spine's RTL. ``issue_store`` waits for ``store_busy``, whose priority of reset, issue and finish the harness's busy copies. ``load_store_enable`` holds ``reset``, ``store_busy`` and the store at the queue head. ``reset`` and ``reset_request`` are left free, which covers more than the spine can do. The harness reads the current engine, and both gates in it share one enable without skew, so the control gate's lead is left to static timing. At e68eae3 the check passed: ``proof PASS closed by k-induction of depth 32 in 417 s``, 10 of 10 covers, and the late copy refused at ``shown_position`` and at ``store_data_equal`` in step 23. The record is out of date (N2).
     - ``make check-store-port-proof``
   * - N1
     - The derivative's port margins run the other way from the documents. Hold repair lowers each minimum input delay by its margin, so ``lsu_st_ready -6`` gives the ready a delay of +6 ps and a flat target of 10 - 6 = 4 ps, and ``lsu_ld_ 2`` gives the load port 12 ps. The derivative's settings, the plan and the run record give 16 and 8 ps. The 32-register top reads the same way as the code (load port 13 - 3 = 10 ps). The trim then takes cells out on the ready's paths down to 10 + 3 - 6 = 7 ps of flat hold, below the +10 ps of M3.
     - medium
     - The derivative's margin for ``lsu_st_ready`` is now +3, which repairs it to 13 ps of flat hold as in the 32-register top, and its settings, the plan and run record Store port of release 1.8 state the targets as set (13 ps for the ready, 12 ps for the load port). A layout with -6 had left 4.8 ps on the ready's paths, and one with +6 left 23.8 ps of setup in the flow.
     - the flat hold of the ready's paths in ``make check-flat_timing`` at the derivative's sign-off; nothing checks the repair target against the documents
   * - N2
     - Run record Store port proof of the three-entry engine still gives its results at 227d800. It states that both engines take their clock from one gate, and that ``port_last_q`` is equal in both engines, which the current engine no longer has. Its Model and lemma tables therefore no longer describe the harness that the check runs.
     - medium
     - The record gives the run at ca227a8 (423 s), the harness's second gate and the lemma's ``(moved_q == 0) == port_last_q`` (commit 7878ab5 and this one). Its Model and lemma tables otherwise still describe 227d800.
     - ``make check-store-port-proof``, which passes at e68eae3 (M4)
   * - N3
     - The late copy, the proof's negative test, is 227d800's engine with a late pointer. It has no ``control_clk``, no two next states selected by the ready, and its finish still comes from ``port_last_q``. Its header calls it a copy of the current engine. No fault in the forms added since then has been shown to fail the proof. In two mutants probed against the harness (not kept), ``lsu_st_valid`` taking the next state of the inverted ready failed ``store_valid_equal`` in step 21. The finish at the seventh move (``moved_q == 7``) was left undecided: the bounded check reached step 39 of 60 in 1,500 s, and a store's first finish lies at step 72, so that depth could not reach it anyway.
     - low
     - The late copy is taken from the engine of ca227a8, with the same fault, and the proof refuses it in step 23 at ``shown_position`` and at ``store_data_equal`` (run record Store port proof of the three-entry engine). Closed in release 1.9: the check gains a bounded task of depth 88 with the inputs pinned to one full-rate store, whose first finish lies at step 72, and the engine with its finish at the seventh move (``moved_q == 7``) fails it at ``finish_equal`` alone, in step 67. The unbounded proof on that copy ends undecided (its base case passes and its induction step fails), so only the bounded task refuses it.
     - the late tasks of ``make check-store-port-proof``, and ``check-store-port-proof-test`` for the finish
   * - N4
     - The trim's shift-mode check counts from the top's own reference, while the shift items of flat timing count from the flat mean. In the eco logs of the run under way at e68eae3, that mean is 11.1 ps earlier at FF and 29.6 ps earlier at SS in the 32-register top, and 0 and 15.8 ps earlier in the derivative. The guard of hold margin plus 3 ps (16 and 13 ps) covers FF but not SS, so a cell that flat timing's shift mode needs at SS can be taken out. Both corners and both modes are otherwise timed before a cell goes.
     - low
     - Closed in release 1.9. The trim reads the shift constraints through the flow's flat reference procedure, so each corner's slack counts from the flat reference at that corner (Dittany-VRF plan, section Hold at the load port). On the new layouts the derivative's trim keeps ``hold7071`` on ``rst_n``, which the top's reference would have taken out.
     - shift items of ``make check-flat_timing`` at SS and FF, and run record Load port hold and the trim's shift mode in release 1.9
   * - N5
     - Hold repair leaves a shared net open when a register or block takes it directly, but not when a clock gate does, while the fan-out walk treats clock gates as ends. In the final netlist at e68eae3, ``rst_n`` reaches 20 clock-gate enables of the counters beside 7 D pins, and two nets feed those enables directly. If they stay dont_touch, hold delay for those enables has no net to go on. Whether the database counts a clock gate as sequential was not checked.
     - low
     - None needed: the database counts the kit's clock gate as sequential (``isSequential`` is 1 for ``ICGx1_ASAP7_75t_R``), so a net that feeds a gate's enable directly stays open to repair.
     - sign-off's hold items at FF
   * - N6
     - Row K1 is not closed by the scan exceptions. The exceptions themselves are sound. The setup false path from ``scan_in`` holds because every scan flop takes its functional input with ``scan_en`` at 0, which the equivalence checks with ``scan_en`` held at 0 support (not run here). The one to ``scan_out`` rests on the interface's rule that the outside does not capture it, which no check of the block can show. The hold lines are kept at a minimum of 0. Yet the integration notes still give the lane's scan pins the link pins' budget of 570 ps and quote functional setup slack on them (+138.1 / +50.1 ps, from release 1.4), which neither level now times.
     - medium
     - The integration notes now state it and give the lane scan pins their budgets in each mode and grade, with the slack from the hand-off reports of the layouts of 364a72b, and the functional setup figures are gone. K1 closes with this row.
     - the hand-off's ``budgets.rpt``, ``budgets_1ghz.rpt`` and ``budgets_shift.rpt``
   * - N7
     - The lane views keep the scan pins' setup arcs only because a pattern on the text of the constraint line drops the false paths. The views of the run under way have ``setup_rising`` and ``hold_rising`` on ``scan_in[0]``, but no check of the top was found that fails if a view loses them, because flat timing times the chains flat.
     - low
     - Closed in release 1.9. The views are written from constraints of their own that never carry the scan false path (``constraints/vrf_lane.views.sdc`` and the derivative's), and the own check ``lane_views`` finds ``setup_rising`` and ``hold_rising`` against ``clk`` on every ``scan_in`` pin of each view at SS, TT and FF. ``scan_out`` has no such arcs and is not checked. The views written this way equal the 1.8 views byte for byte.
     - ``make check-lane_views`` in ``make signoff``, and the hand-off's read-back of its copies; ``check-lane_views-test`` refuses a view without the setup arc of ``scan_in[2]``
   * - N8
     - The interface's new output rule cited the handshake outputs' reset gate, which lies ahead of the register and is no case of a gate after it. The rule also counted gates where the kit's flops have only an inverted output, so every registered output already passes the flop's output inverter and a port buffer.
     - low
     - The interface counts no output inverter or buffer and drops the handshake example (7dda28d).
     - none. No check counts the gates between a register and a port, and the netlist was read by hand for ``lsu_st_data`` only
   * - N9
     - The integration notes still gave the worst 1.0 GHz port path as ``lsu_st_ready`` into the store port register's gate, a gate that release 1.8 removes.
     - low
     - The figure is given as release 1.4's, with the change of 1.8 (7dda28d).
     - ``make timing-classes`` on the sign-off runs of the 1.8 layouts (class ``lsu_st_ready`` +53.3 and +45.1 ps of flat setup at 1.0 GHz)
   * - N10
     - Nothing fails if synthesis merges the 16 pointer copies, which are equal registers. The assertion ``shown_copies_equal`` checks the RTL alone, and the 48 flops of the final netlist at e68eae3 are there only because synthesis kept them this time.
     - low
     - Closed in release 1.9. The own check ``store_pointer`` reads each final top netlist, the layout's and the sign-off's, finds the 48 registers of ``shown_q`` in 16 copies of 3 bits, and allows each copy only its own slice's selects, its own next-state logic and a scan input. It also counts the bits selected through two gates or more, which the interface's rule of one gate after a register does not allow (row P6).
     - ``make check-store_pointer`` in ``make signoff``; ``check-store_pointer-test`` refuses netlists with copy 5 merged into copy 4 and with a next-state input of copy 7 taken from copy 8
   * - N11
     - The plan's table of store port forms refers to the release notes, section 1.8, for its third row, and that section does not exist yet.
     - low
     - Closed. The release notes have a section Release 1.8 with the table of forms' results.
     - the Dittany-VRF release notes, section Release 1.8


Release 1.9: the hand-off items of release 1.8
----------------------------------------------

Rows P1 to P5 are the plan's own rows for release 1.9 (Dittany-VRF plan, section Hold at the load port), and row P6 is a fault that one of the new checks found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Splitting the ``lsu_ld_`` margin and a floor in the trim would repeat release 1.8's setting. The top already repaired those ports to 10 ps in the flow and the trim kept 13 ps, yet sign-off's flat check gave +0.3 ps. The draft also named ``lsu_ld_valid`` as the beat registers' enable, which is the registered ``lsu_ld_ready``.
     - high
     - The losses after the repair were measured on the 1.8 layouts, up to 3.7 ps to the extracted wires and up to 8.7 ps (derivative 1.2 ps) to sign-off's flat reference, whose launch lies 10.0 ps (4.9 ps) earlier at FF. The data bits are repaired to 22 and 18 ps, ``lsu_ld_valid`` keeps 10 and 12 ps (run record Load port hold and the trim's shift mode in release 1.9).
     - the ``lsu_ld_data`` class of ``make check-timing_classes`` (at least +10 ps) and ``make check-flat_timing``, in ``make signoff``
   * - P2
     - The trim takes one worst slack over SS and FF, so the SS gap of the shift mode (29.6 ps in the 32-register top) added to its guard would raise the FF floor on the ready's paths from 16 to 45.6 ps and keep cells that release 1.8 trimmed.
     - medium
     - The shift mode is timed against the flow's flat reference at each corner, so each corner's gap applies to that corner's slack alone. The ready's flat setup at 1.0 GHz moved from +53.3 to +52.1 ps (32 registers) and from +45.1 to +44.3 ps (derivative).
     - shift items of ``make check-flat_timing`` at SS and FF; the trim's run record
   * - P3
     - A class check that reports paths untimed because a constraint removes them never sees a timed one, so with the false path gone the setup from ``scan_in`` is simply timed and passes.
     - medium
     - ``make check-timing_classes`` holds its own table of what each mode times: setup from ``scan_in`` and to ``scan_out`` untimed in the functional modes, everything else timed, the shift mode included, where the scan flops' D arcs do not depend on the enable. It asks the timer for each untimed pair and fails on a timed path, and fails on a timed class without a path. ``lsu_st_ready``, ``lsu_ld_data``, ``lsu_ld_valid``, ``rst_n`` and ``scan_in`` have a class each.
     - ``check-timing_classes-test``, which refuses a functional constraint file without the scan false path (setup from ``scan_in[6]`` timed at -140.9 ps)
   * - P4
     - The unbounded store port proof cannot refuse an early finish, because a refusal counts only on a base-case failure at depth 32, and a store's first finish lies at step 72.
     - medium
     - A bounded task of depth 88 with the inputs pinned to one full-rate store (one start after the reset, the port ready and every lane free in every cycle), beside a cover task that reaches the finish in step 72. It passes on the engine in 167 s, and the early-finish copy fails it at ``finish_equal`` alone, in step 67 (run record Store port proof of the three-entry engine). Stalls, busy lanes, a reset during the store and a second store rest on the unbounded proof alone.
     - ``make check-store-port-proof`` (455 s) and ``check-store-port-proof-test`` (97 s)
   * - P5
     - Two drafted structural checks failed on correct inputs. Each pointer copy also drives its next-state logic and a scan input, so "drives only its slice's selects" fails on a good netlist. The lane views are written from the functional constraints alone, with no shift-mode view, and ``scan_out`` has no setup or hold arcs.
     - low
     - The pointer check counts the 48 registers and allows each copy its known kinds of load. The views are written from constraints without the functional false path, and the view check looks at ``scan_in`` pins only.
     - ``check-store_pointer-test`` and ``check-lane_views-test``, each refusing its bad inputs
   * - P6
     - The derivative's signed-off netlist selects 81 bits of ``lsu_st_data`` through two gates or more, against the interface's rule of at most one gate after the registers: all 16 bits of slices 0, 2, 4, 6 and 7 and one bit of slice 13 (``make check-store_pointer`` in the sign-off at 46f3894, run record Port rules of the spine and the flat port reference, section Store pointer check at 46f3894). The 32-register top has one AO222 a bit.
     - low
     - Open. The interface states that some bits of the derivative take two gates or more. Sign-off times every bit within the output budget, and the check reports the count. Keeping one AND-OR gate a bit through synthesis and repair is left for a later release.
     - ``make check-store_pointer`` (the bits selected through two gates or more, for each copy and in all)
