Mutant proofs of the derivative's top
======================================

The sign-off's mutant check of the derivative's top (``signoff/dittany_vrf_r64.toml``) leaves four survivors of its draw over all modules, mutants 1, 6, 13 and 15, which no run of the bench tells apart from the design (run record Mutant survivors, section Top of the derivative and the second-level generate).
This record gives formal proofs that a survivor changes no output port in any cycle, made on the sign-off's own mutated model, and what is still open.

.. list-table:: The survivors as the model takes them
   :header-rows: 1

   * - mutant
     - change (``mutants.csv``)
     - assignment that takes the select bit
   * - 1
     - lane 1's ``lane_reset_n`` stuck at 1
     - ``_21473_ = _19690_ | _21640_[1]``
   * - 6
     - ``reset`` stuck at 1 in ``reset || lanes_active``, the sequencer clock gate's enable
     - ``_21479_ = _24680_ | _21640_[6]``
   * - 13
     - reset value of bit 0 of the crossbar's ``due_second_q`` inverted
     - ``_21486_ = 1'h0 ^ _21640_[13]``
   * - 15
     - test enable stuck at 1 on the read gate of bank 1 of lane 1
     - ``_21489_ = scan_en | _21640_[15]``

The assignments are read from the model by ``scripts/mutant_model.py``, and the net names hold only for the mutant folder of the release 1.6 sign-off run used here.

Model
-----

``make check-mutant-proofs mutants=FOLDER`` reads ``mutated.v`` and ``mutants.csv`` of a sign-off run's mutant folder under ``build/``.
The survivors and the controls are taken from the verdicts in ``mutants.csv``, and ``tests/mutant_proofs/starts.csv`` gives each one's start, keyed by the draw's own description of the mutant.
The check fails when the draw has a survivor that the table does not list, when a row of the table names no mutant of the draw or one of another verdict than its role needs, and when a start used by a proof has no control.
``scripts/mutant_model.py`` replaces the instance of the select module by a port ``signoff_on`` and brings the ports of the 16 bank instances out to the top, and nothing else of the model is changed.
The harness (``tests/mutant_proofs/mutant_harness.sv``) holds two copies of that model: ``clean`` with no select bit set, and ``mutant`` with the bit of the mutant under proof.
Both copies share every input, ``scan_en`` and ``scan_in`` are tied to 0, and every output port is compared in every step, together with the writes of each bank.

The solver's step is half a ``clk`` cycle.
``clk`` and ``axi_clk`` come from a two-bit phase counter, so that ``axi_clk`` runs at half the rate and rises with every second rising edge of ``clk``.
Every flop and latch of the model is rebuilt on the solver's step (Yosys ``clk2fflogic``), so a gated clock is a real signal and a clock pulse that a gate lets through or cuts off is seen.
The clock gate cell is modelled with its latch (``tests/mutant_proofs/icg_cell.sv``), which is transparent while ``CLK`` is low and holds ``ENA | SE``, followed by an AND gate with ``CLK``, as in the bank gate proof.

Both copies start from one state.
Every flop and latch of the mutant copy shows its twin's value in the first step, and that value is free, for registers with a reset and without one alike (``scripts/pair_initial_state.py``).
With start 1 both resets are held low from the first step, ``rst_n`` for 8 ``clk`` edges and ``axi_rst_n`` for 4 ``axi_clk`` edges, and the mutant's select bit is set only after the eighth ``clk`` edge, so the shared state is one that the model reaches from any state through a reset of the minimum length.
The Dittany-VRF interface (section Clocks) asks for both resets after a scan load leaves the block in an arbitrary state, and a state at power-up is as arbitrary.
With start 0 the mutant is on from the first step and no reset is required.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - assumption
     - reason
   * - ``scan_en`` and ``scan_in`` are 0
     - functional mode
   * - the inputs of each domain change only in the step in which its clock rises
     - The ports are driven by registers on the same clocks. In the zero-delay model a value in the step of an edge is seen after that edge, as a register launch is.
   * - once ``rst_n`` is sampled low it stays low for 8 ``clk`` edges, ``axi_rst_n`` for 4 ``axi_clk`` edges
     - the interface's minimum reset lengths (section Resets), with either reset free to fall at any edge
   * - ``disp_valid`` with ``disp_instr``, and ``lsu_ld_valid`` with ``lsu_ld_data``, stay high and unchanged after an edge at which valid was high and ready low, unless ``rst_n`` was sampled low at that edge
     - an offer stays until it is taken, except across a reset (section Ports)
   * - the same for ``s_axi_awvalid`` with ``s_axi_awaddr``, ``s_axi_wvalid`` with ``s_axi_wdata`` and ``s_axi_wstrb``, and ``s_axi_arvalid`` with ``s_axi_araddr``, on ``axi_clk`` and ``axi_rst_n``
     - the AXI4-Lite rule for valid and payload
   * - start 1 only: both resets low from the first step for their minimum lengths
     - see Model

The instruction word, ``lsu_st_ready``, ``s_axi_bready`` and ``s_axi_rready`` are free in every cycle, and so are the AXI valids during a reset.
The ready outputs that the handshake rules read are those of the clean copy.

Reductions
----------

.. list-table::
   :header-rows: 1

   * - reduction
     - what it assumes, and why it is sound
   * - each bank is replaced by its read register, which loads a free word at an edge of ``rclk`` with ``ren_in`` high, and by a record of its last write (``tests/mutant_proofs/bank_abstraction.sv``)
     - The read words are free in every step, which covers every content of the banks, so a proof holds for every initial content and every sequence of writes. The mutant copy reads the clean copy's word whenever the two read addresses are equal, which is what two equal banks return, and the banks stay equal as long as both copies write alike, which the assertion on the write record checks in every step (a bit that flips at every write, and the address, data and mask of the last one).
   * - register correspondence (ABC ``&scorr``) on the whole two-copy miter
     - merges only signals proved equal by induction from the shared start, so the miter's output keeps its meaning
   * - one copy shared, with the flops that the mutant may load differently kept in both copies
     - Every other flop of the mutant copy is replaced by its twin of the clean copy, and an assertion compares the values that the two copies load into it in every step. If no such assertion and no port assertion ever fails, the two copies hold equal values in every shared flop in every step, by induction over the steps from the shared start, so the ports are equal. A flop whose assertion fails is kept in both copies in the next round, which is always sound and only costs size.
   * - samplers that ``clk2fflogic`` makes of one signal with one fixed initial value are merged
     - they are the same flop
   * - the clock gates' latches, which ``clk2fflogic`` turns into flops without names, are paired by the named latch input that they sample
     - the pairing only decides which twin shows which value in the first step

The kept flops are found afresh in every run by name, so nothing depends on the net numbers of a particular mutated model.
A port assertion that fails in the shared model counts only when the whole two-copy miter fails it too, searched by bounded model checking on that property alone up to 200 steps.

Method
------

``scripts/mutant_proof.sh`` writes the two-copy miter as AIGER with Yosys, with the assumptions as constraints, and runs ABC on it.
When register correspondence reduces the miter's output to constant 0, which ``dsat`` confirms, the mutant is proved.
Otherwise the shared model is built with no flop kept, reduced by register correspondence, and ``pdr -a`` decides every assertion on its own, first within 120 s and, when nothing fails in that time, until a minute before the run's bound, where pdr stops itself and reports the frame it reached.
Each round keeps the flops of the failing load assertions and starts again, up to 10 rounds, and the mutant is proved in the round in which every assertion is proved.
When a round fails no load assertion but fails a port assertion, that port is searched on the whole miter by bounded model checking, also while other assertions are still undecided.
A result other than a proof or a confirmed counterexample, a time-out among them, fails the run, and an undecided run states its round, the frame that pdr reached and its run time.
``scripts/mutant_proofs.sh`` runs the proofs, the controls and the reach goals in the table's order, at most three at a time with one thread each, and ``make check-mutant-proofs`` passes only when every proof passes, every control ends in a confirmed counterexample at a port and every reach goal is met.

Results
-------

The runs were made by ``make check-mutant-proofs`` with the scripts of commit 9f7ff89 and the mutant folder of the release 1.6 sign-off run of the derivative's top copied into ``build/signoff/dittany_vrf_r64/mutants``, four runs at a time with one thread each, and a bound of 2,400 s a run.
The RTL of that sign-off run is the RTL of this commit, and commit 57c9dea changed only how the target prints its summary.

.. list-table::
   :header-rows: 1

   * - mutant
     - start
     - how it ended
     - flops kept in both copies
     - run time
     - result
   * - 15
     - 0
     - register correspondence on the whole miter (98,738 flops, 1,083,123 AND nodes as written) reduces its output to constant 0, and ``dsat`` finds it unsatisfiable
     - none
     - 231 s
     - proved
   * - 1
     - 1
     - round 1: the shared model (49,618 flops, 984,925 AND nodes as written) has 3,117 assertions, and ``pdr -a`` proves every one in 2.2 s on the 986 flops and 8,630 AND nodes that register correspondence leaves
     - none
     - 454 s
     - proved
   * - 13
     - 0
     - rounds 1 to 4 keep 1, 3, 5 and 6 flops, and in round 5 ``pdr -a`` proves 3,099 of 3,111 assertions and leaves 12 undecided at the bound (frame 12 after 922 s of the unbounded search)
     - ``due_second_q``, ``due_third_q`` and spine input register 0, their samplers and those of their inputs
     - 2,400 s, the bound
     - open
   * - 6
     - 1
     - round 1 keeps 2 flops and round 2 two more, and in round 3 ``pdr -a`` proves 2,743 of 3,074 assertions and leaves 331 undecided at the bound (frame 25 after 1,255 s of the unbounded search)
     - the sequencer gate's latch, its input, the flops that stand for the 40 gates' latches, and the sampler of the sequencer's gated clock
     - 2,400 s, the bound
     - open

The last lines of ``build/checks/mutant_proofs.log``::

   proof 13 from start 0: FAIL undecided in round 5 after 2400 s
   proof 6 from start 1: FAIL undecided in round 3 after 2400 s
   proof 1 from start 1: PASS proved in round 1 with 0 flops kept in both copies after 454 s
   proof 15 from start 0: PASS proved, the miter output is constant 0 after register correspondence after 231 s
   control 96 from start 0: FAIL counterexample at axi_write_equal in step 1 after 831 s
   control 96 from start 1: FAIL counterexample at axi_write_equal in step 17 after 823 s
   reach 150 from start 0: PASS 4 of 4 goals reached after 15 s
   reach 150 from start 1: PASS 4 of 4 goals reached after 16 s

The target ended with status 2 after 40 minutes, because the proofs of 13 and 6 did not close.
With only the proof that closes listed, ``make check-mutant-proofs mutant_proofs=15:0 mutant_controls=`` on commit 57c9dea passed in 188 s (proof in 186 s, reach goals from start 0 in 16 s).
The report lines of the two proofs::

   whole miter after register correspondence: lat =    0  and =      0
   PASS proved, the miter output is constant 0 after register correspondence after 231 s

   round 1: 0 flops kept, lat =  986  and =   8630 , Properties:  All = 3117. Proved = 3117. Disproved = 0. Undecided = 0.
   PASS proved in round 1 with 0 flops kept in both copies after 454 s

Mutant 15 leaves every flop equal in both copies apart from the latch of the mutated gate, whose clock edges change the read register of bank 1 of lane 1 only where ``ren_in`` is high, and there both copies load it.
Mutant 1 leaves every flop equal from a first reset on: where lane 1's ``lane_reset_n`` is low, the lane control outputs that its command registers load instead of their reset values hold those reset values.

Mutant 13 makes the copies differ in ``due_second_q``, ``due_third_q`` and spine input register 0, as the record Mutant survivors argues.
In round 5 the 12 assertions left undecided are exactly the loads (read from pdr's results in an earlier run with the same six flops kept) of the store buffer (eight words of 64 bits, on the store gate's clock) and of the four lanes' down-link registers (128 bits each, on the sequencer's clock), the two readers of that register.
The proof needs an invariant that no read of lane 0 is due while the register differs, and pdr did not find it within the bound, on 7,327 flops and 55,802 AND nodes.
After the target's run, each of the 12 was given to pdr alone, on round 5's shared model with only that assertion (``scripts/aiger_property.py``, then register correspondence and ``pdr -T 420`` or ``-T 240``), by hand and four at a time.
All eight store buffer words were proved, in 86 to 132 s each, so the store path cannot show the difference.
The down-link loads of lanes 0 and 1 stayed undecided at 420 s, and those of lanes 2 and 3 were not tried, so the strip path is the part of mutant 13 that is open.
The target does not run this schedule.

Mutant 6 makes the copies differ in the sequencer gate's latch and gated clock.
With those kept, the load assertions of 331 flops behind the sequencer gate stay undecided, each of which needs the invariant that the flop's next value equals its value whenever the gate's enable is low.
In round 2 two assertions failed, on the gated clock's sampler and on the flops that stand for the gates' latches, which are the flops kept in round 3, and no flop that holds state of the design has failed.

Control
-------

Mutant 96 of the control draw, caught by the counters run, inverts ``axi_rst_n_q`` in the reset condition of ``s_axi_wready``, which is reset logic next to that of mutants 1 and 13.
The same set-up refuses it from both starts, in the shared model after two rounds and then in the whole miter, searched on the failing property alone.
The inputs of the counterexamples, step by step, as ``scripts/mutant_trace.py`` prints them (only the inputs that change, a step being half a ``clk`` cycle)::

   control 96 from start 0: FAIL counterexample at axi_write_equal in step 1 after 831 s
   fails: axi_write_equal in step 1
   step   0: axi_rst_n=0 ... s_axi_awvalid=1 ... s_axi_wvalid=1
   step   1: s_axi_awvalid=0 s_axi_wvalid=0

   control 96 from start 1: FAIL counterexample at axi_write_equal in step 17 after 823 s
   fails: axi_write_equal in step 17
   step   0: axi_rst_n=0 disp_instr=0 disp_valid=0 ... rst_n=0 ... s_axi_wvalid=0
   step   1: s_axi_wstrb=8
   step   5: s_axi_awvalid=1
   step  13: s_axi_wstrb=0 s_axi_wvalid=1
   step  17: s_axi_awvalid=0 s_axi_wvalid=0

In both traces ``axi_rst_n`` stays low throughout, and the copies' ``s_axi_wready`` part at the ``axi_clk`` edge after both write valids are high, which in the free start is the first edge.

Reach goals
-----------

Each goal is an assertion that it is never met, in the same harness with the port assertions left out, and bounded model checking on the same constraints must break it.
The goals and the input rules read only the clean copy, so the mutant copy is outside their cone.

.. list-table:: Step in which each goal is first met
   :header-rows: 1

   * - goal
     - start 0
     - start 1
   * - ``reset_after_start``: ``rst_n`` sampled low after having been sampled high, after the first 8 ``clk`` edges
     - 17
     - 21
   * - ``dispatch_taken``: ``disp_valid`` and ``disp_ready`` high at an edge, ``rst_n`` high
     - 1
     - 33
   * - ``axi_write_taken``: both write valids and readies high at an ``axi_clk`` edge, ``axi_rst_n`` high
     - 1
     - 29
   * - ``axi_read_taken``: ``s_axi_arvalid`` and ``s_axi_arready`` high at an ``axi_clk`` edge, ``axi_rst_n`` high
     - 1
     - 29

From start 0 the free start state may already hold the readies high.
From start 1 the first instruction is taken at the edge Z + 7 that the interface gives (section Resets), with ``rst_n`` released in step 17::

   fails: dispatch_taken in step 33
   step   0: axi_rst_n=0 disp_instr=0 disp_valid=0 lsu_ld_data=0 lsu_ld_valid=0 lsu_st_ready=0 rst_n=0 ...
   step  17: rst_n=1
   step  31: disp_valid=1
   step  33: disp_valid=0 rst_n=0

Goals for a load beat, a store beat and a completion were not written, so the load and store handshake rules are shown satisfiable only with their valids low.

Equivalence checker
-------------------

The equivalence checker was tried first on mutant 15 (``tools/mutant_equiv.sh``).
It refused the mutated model as its golden design, because its reader of Yosys prints takes no named-pin instance of a library cell, and the model keeps the banks and clock gates as such instances (Tools, section Files, with its log excerpt).
Its job language holds input constants but no rule that relates an input to an output or to an earlier cycle, so the handshake and reset rules could not have been stated there either, and Yosys and ABC run the proofs.

Release 1.7 draw
----------------

The RTL of release 1.7 moved the draw of the derivative's top.
Its sign-off run at commit 70df1fd (run record Sign-off runs of release 1.7) leaves mutants 1, 6, 12 and 16 of the draw over all modules: 1, 12 and 16 are the faults of 1.6's mutants 1, 13 and 15, and 6 inverts the reset value of the sequencer's ``abuf_q`` (``rtl/vrf_sequencer.sv:74``), which 1.6 did not draw.
1.6's mutant 6, the sequencer gate's enable stuck on, is not in the 1.7 draw.
``tests/mutant_proofs/ao21_cell.sv`` models the kit AO21 cell that the 1.7 store engine instantiates, so that the model can be read.
``make check-mutant-proofs mutants=build/signoff/r64_mutants_17 mutant_proofs="16:0 1:1 12:0 6:1" mutant_controls="4:0 3:1" mutant_proof_seconds=1800``, on a copy of that run's mutant folder, four runs at a time::

   proof 16 from start 0: PASS proved, the miter output is constant 0 after register correspondence after 195 s
   proof 1 from start 1: PASS proved in round 1 with 0 flops kept in both copies after 360 s
   proof 12 from start 0: FAIL undecided in round 5 after 1800 s
   proof 6 from start 1: FAIL pdr gave no summary in round 6 after 1800 s
   control 4 from start 0: FAIL counterexample at axi_read_equal in step 1 after 992 s
   control 3 from start 1: FAIL undecided in round 5 after 1573 s
   reach 150 from start 0: PASS 4 of 4 goals reached after 14 s
   reach 150 from start 1: PASS 4 of 4 goals reached after 16 s

Mutant 16 is proved from the shared free start and mutant 1 from a first reset, as their 1.6 twins were.
Mutant 12 stays open for the reason given for 1.6's mutant 13, and the new mutant 6 is undecided at the bound.
Control 4, the reset term of ``s_axi_arready`` inverted, is refused at once.
Control 3, ``rst_n`` stuck at 1 where the spine forms ``reset_request``, which the counters run catches, was not refused within the bound from start 1: the set-up found no counterexample for a mutant that acts on four ports in the cycle after edge A, which shows that an undecided run here says nothing about a mutant.
At release 1.7 the target's default list was that of the 1.7 draw (``16:0 1:1 12:0 6:1``), with control 4 from both starts (``4:0 4:1``) rather than the controls of the run above.

Release 1.8 draw
----------------

The sign-off run of the derivative's top for release 1.8 (run record Sign-off runs of release 1.8) leaves mutants 1, 7, 13 and 16 of its draw over all modules.
They are the faults of 1.7's mutants 1, 6, 12 and 16.

.. list-table:: Survivors of the 1.8 draw
   :header-rows: 1

   * - mutant
     - change (``mutants.csv``)
     - start
   * - 1
     - lane 1's ``lane_reset_n`` stuck at 1 (``rtl/vrf_lane.sv:109``)
     - 1
   * - 7
     - reset value of the sequencer's ``abuf_q`` inverted (``rtl/vrf_sequencer.sv:74``)
     - 1
   * - 13
     - reset value of bit 0 of the crossbar's ``due_second_q`` inverted (``rtl/vrf_crossbar.sv:34``)
     - 0
   * - 16
     - test enable stuck at 1 on the read gate of bank 1 of lane 1 (``rtl/vrf_clock_gate.sv:8``)
     - 0

The controls are the two that 1.7's run used, both caught by the counters run in the 1.8 draw.
Mutant 4 inverts the reset term of ``s_axi_arready`` (``rtl/vrf_axi_regs.sv:117``) and runs from start 0.
Mutant 3 holds ``rst_n`` at 1 where the spine forms ``reset_request`` (``rtl/vrf_spine.sv:204``) and runs from start 1.
The table's starts are those of the 1.7 twins.

``make check-mutant-proofs`` at commit c436536, with ``build/signoff`` linked to the release 1.8 sign-off runs, read the draw from ``build/signoff/dittany_vrf_r64/mutants`` and ran three at a time with the default bound of 2,400 s.
The whole target took 2,704 s (45 minutes) and ended with status 2, because proofs 13 and 7 were undecided::

   proof 13 from start 0: FAIL undecided in round 5, 16 assertions open, pdr at frame 11 after 2340 s
   proof 7 from start 1: FAIL undecided in round 5, 11 assertions open, pdr at frame 26 after 2340 s
   control 3 from start 1: FAIL counterexample at disp_ready_equal in step 31 after 1390 s
   control 4 from start 0: FAIL counterexample at axi_read_equal in step 1 after 1013 s
   proof 16 from start 0: PASS proved, the miter output is constant 0 after register correspondence after 194 s
   proof 1 from start 1: PASS proved in round 1 with 0 flops kept in both copies after 363 s
   reach 150 from start 0: PASS 4 of 4 goals reached after 17 s
   reach 150 from start 1: PASS 4 of 4 goals reached after 16 s

.. list-table:: Results on the 1.8 draw
   :header-rows: 1

   * - mutant
     - start
     - result
     - how it ended
     - run time
   * - 16
     - 0
     - proved
     - register correspondence reduces the whole miter's output to constant 0
     - 194 s
   * - 1
     - 1
     - proved
     - round 1, every one of 3,163 assertions proved on 997 flops
     - 363 s
   * - 13
     - 0
     - undecided
     - round 5 with 6 flops kept, 16 of 3,157 assertions open, pdr at frame 11 after 1,002 s of the whole search
     - 2,340 s
   * - 7
     - 1
     - undecided
     - round 5 with 11 flops kept, 11 of 3,152 assertions open, pdr at frame 26 after 754 s of the whole search
     - 2,340 s
   * - control 3
     - 1
     - refused
     - ``disp_ready`` differs in step 31, after ``rst_n`` falls again in step 29
     - 1,390 s
   * - control 4
     - 0
     - refused
     - ``s_axi_arready`` differs in step 1
     - 1,013 s

An undecided run ends 60 s before the bound, because pdr is given the time left less a minute to stop on its own.
The 16 open assertions of mutant 13 are the loads of twelve 64-bit words of one 768-bit register and of four 128-bit registers.
By width these are the store engine's ``entry_q`` (three entries of four words) and the four lanes' down-link registers, the same two readers that kept 1.6's mutant 13 open.
The model's nets carry no names, so this match was made by width only.
The 11 open assertions of mutant 7 are loads of single-bit flops.

After the target's run, proofs 13 and 7 were run again with ``scripts/mutant_proof.sh`` alone, two at a time on the same proof model, with a bound of 5,400 s::

   proof 13 from start 0: FAIL undecided in round 5, 16 assertions open, pdr at frame 17 after 5340 s
   proof 7 from start 1: FAIL no time left in round 6 after 5342 s

Mutant 13 stayed at the same 16 assertions after 4,017 s of the whole search.
For mutant 7 the whole search of round 5 failed 8 of the 11 open load assertions after 3,805 s (frame 56), which adds 8 flops to keep, and round 6 was not reached in time.
No port assertion failed in either run.
With the target's three runs at a time, a bound of about 5,400 s still lets the whole check end in about 1.6 hours, but the default stays at 2,400 s because neither proof closed at the longer bound.

Control 3 was refused because a port failure is now searched on the whole miter while other assertions are undecided.
In round 4 the shared model failed ``disp_ready_equal`` and ``load_port_equal`` and no load assertion, with 35 assertions undecided, and bounded model checking on the whole miter found the trace::

   fails: disp_ready_equal in step 31
   step   0: axi_rst_n=0 disp_instr=0 disp_valid=0 lsu_ld_data=0 lsu_ld_valid=0 lsu_st_ready=0 rst_n=0 ...
   step  17: rst_n=1
   step  29: rst_n=0
   step  31:

Cause of 1.7's unrefused control
--------------------------------

In 1.7's run, control 3 reached round 5 at 1,573 s, where ``pdr -a`` failed the port assertions ``disp_ready_equal`` and ``load_port_equal`` and no load assertion, and left 34 load assertions undecided.
The script of that run searched a port failure on the whole miter only when no assertion was undecided, so it stopped with ``undecided`` and never looked for the trace.
Bounded model checking on that run's own whole miter, restricted to ``disp_ready_equal`` and run by hand after the fact, found the counterexample in step 31 within 4 s, the same trace as above.
The set-up was therefore able to refuse the control, and the rule that skipped the search was at fault.
It is fixed in ``scripts/mutant_proof.sh``: when a round adds no flop to keep and a port assertion fails, that port is searched on the whole miter, and the run counts as undecided only when that search finds nothing.
The same rule could have hidden a port failure of a survivor.
In 1.7's runs of survivors 12 and 6 and in the 1.8 runs of 13 and 7, every failing assertion of a round added one flop to keep (the counts in each run's ``result`` agree), so no port assertion failed there and the rule hid nothing.

Both controls now come from ``tests/mutant_proofs/starts.csv``.
A table without survivor 7 and without a control from start 0 was seen to fail before the proofs began::

   mutant_draw: survivor 7 is not in build/starts_without_7.csv: rtl/vrf_sequencer.sv:74: the value after 'abuf_q <= 1'b0;' inverted, in the logic of u_spine.u_sequencer.abuf_q
   mutant_draw: no control from start 0 in build/starts_without_7.csv
   mutant_proofs FAIL the draw does not match build/starts_without_7.csv

Draw of 46f3894
---------------

After the spine's mends, the sign-off run of the derivative's top at 46f3894 drew the same survivors (1, 7, 13 and 16) and the same controls as the 1.8 draw, but control 3, the port's ``rst_n`` stuck at 1 in the handshake outputs' reset request, now lies at line 207 of the spine, so its row in ``tests/mutant_proofs/starts.csv`` moved with it.
``make check-mutant-proofs`` at b5ac837 on main's build took 65 minutes with three runs at a time.

::

   control 3 from start 1: FAIL no time left in round 5 after 2343 s
   control 4 from start 0: FAIL counterexample at axi_read_equal in step 1 after 1547 s
   proof 16 from start 0: PASS proved, the miter output is constant 0 after register correspondence after 298 s
   proof 1 from start 1: PASS proved in round 1 with 0 flops kept in both copies after 584 s
   proof 13 from start 0: FAIL undecided in round 5, 16 assertions open, pdr at frame 7 after 2341 s
   proof 7 from start 1: FAIL undecided in round 5, 10 assertions open, pdr at frame 13 after 2341 s

Survivors 16 and 1 are proved and 13 and 7 stay undecided, as on the draw of 19bb0b0.
Control 3 is no longer refused.
Its rounds disproved 8, 3, 1 and 9 assertions, each a load assertion that added flops to keep (0, 8, 11 and 12), and the fourth round took 525 s, so the search never reached a port before the bound.
With the mend the load and store gates open on the same request that the mutant removes, so the mutant now differs from the design in more registers at edge A, which is the likely cause; it was not examined further.

Open points
-----------

- Control 3 of the draw of 46f3894 is not refused within 2,400 s, so the check cannot show on that draw that its set-up finds a port failure from start 1.

- Mutants 13 and 7 of the 1.8 draw are undecided at the bound of 2,400 s and at 5,400 s, so ``make check-mutant-proofs`` fails while they survive. How long mutant 7's rounds would take to close is not known. Neither is shown to act on a port either. No port assertion failed in their rounds, which says little while a round is unfinished.
- Mutants 13 and 6 of the 1.6 draw stay open, for the reasons under Results (for 13, the four lanes' down-link loads).
- Mutant 1 is proved from start 1 only, with the first reset applied before the mutant is on. It was not run from start 0, where its command registers may load before any reset.
- Mutants 13 and 15 were run from start 0 and mutant 6 from start 1 only. In the 1.8 draw, 13 and 16 were run from start 0 and 1 and 7 from start 1 only.
- The banks' contents are free in every read, so a mutant that acted only through what a bank holds could fail the proof without acting on a port. No such failure was seen.
- The handshake rules were assumed in every run, and neither proof was repeated without them, so it is not known whether they are needed.
- The model has no delays. The latch stands for the timing that the flow checks, namely that a gate's enable settles before the rising edge at its clock pin. The scan mode is not covered, because ``scan_en`` is held at 0.
- The soundness of the shared model rests on the induction argument under Reductions, which no tool checked.
- A name that ``clk2fflogic`` gives to the flop that stands for a clock gate's latch is the same for all 40 gates once its number is taken out, so keeping one of them keeps all. This costs size and is sound.
- The first runs read the mutant folder of the release 1.6 sign-off run; the release 1.7 draw was run as in section Release 1.7 draw, with a bound of 1,800 s.
- Control 3 of the 1.7 draw was not refused in that run because of the rule given under Cause of 1.7's unrefused control. The fixed script was not run again on the 1.7 draw, and the fix was seen to work on the 1.8 draw's control 3 and, by hand, on the 1.7 run's own miter.
- The reach goals cover a reset after the start, an instruction taken, and an AXI write and read taken. No goal asks for a load beat, a store beat or a completion.
