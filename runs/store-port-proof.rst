Store port proof of the three-entry engine
==========================================

Commit fad8ef6 replaced the store engine's two-entry beat buffer and its store port register with three entries taken in turn, and the port now shows the entry named by a one-hot pointer, kept in 16 copies of one slice each.
Release 1.7's engine (commit 3abaf1c) clocked its port register through a clock gate of its own on the free clock, enabled through a kit AO21 cell.
This record gives an unbounded proof that the new engine and 1.7's show the same values at every output port in every cycle after a reset, under the spine's rules for the engine's inputs.
``lsu_st_data`` is compared only while ``lsu_st_valid`` is high, because the port carries a beat only while it is offered (Dittany-VRF interface, section Load and store beats).

Model
-----

The harness (``tests/store_port_proof/store_port_harness.sv``) holds the engine of ``rtl/vrf_store_engine.sv`` and a copy of 1.7's engine with the module renamed (``vrf_store_engine_1_7.sv``), both fed from the same inputs.
Both engines take their ``clk`` from one ``vrf_clock_gate`` on the free clock, with the test enable at 0, as the spine's ``u_store_gate`` gives it, and since commit ca227a8 the new engine's ``control_clk`` comes from a second gate on the same clock and enable, as ``u_store_control_gate`` gives it.
1.7's engine also gets the free clock as ``free_clk`` and the gate's enable as ``clock_enable``, as the 1.7 spine wired it, with ``scan_en`` at 0.
The clock gate cell and the AO21 are the models of ``tests/mutant_proofs/``, so the gate is a latch that is transparent while its clock is low, followed by an AND gate.

The solver's step is half a cycle of the free clock, which rises in every odd step.
Every flop and latch is rebuilt on the solver's step (SymbiYosys in multiclock mode), so a clock pulse that either gate lets through or cuts off is seen.
Every register of both engines, and the harness's busy flag, starts at a free value, those with a reset and those without alike.
The model is built with ``REGISTERS`` 32 and the full 256 bits of data, so no reduction of the data width is made.

Yosys's SystemVerilog reader takes no concurrent assertion, so ``scripts/store_port_proof.sh`` cuts the engines' own assertions (four in the new engine, two in 1.7's) out of copies in the run folder.
The script compares the copies with the sources and fails unless every removed line belongs to one of those assertion statements.
These checks are therefore not run here. Each of them follows from clauses of the lemma below (``stage_target``, ``stage_equal``, ``shown_position`` and ``beat_count``), by reasoning that no tool checked.

Assumptions
-----------

Each input rule is shown satisfiable by a cover of the ``reach`` task, which has to be reached from the first reset.

.. list-table::
   :header-rows: 1

   * - rule
     - why
     - covers reached
   * - ``reset`` is high in the first cycle, and free after it
     - the run starts in reset, and the spine may reset the engine at any edge
     - ``reset_in_store`` (reset while the fourth beat is read)
   * - ``reset_request`` is free
     - a superset of the spine's ``!rst_n``, which comes one edge ahead of ``reset``
     - ``reset_request_at_port`` (while a beat is offered)
   * - ``start`` is high only while no store is busy. The harness keeps busy on the free clock, set at a start and cleared at 1.7's ``finish`` or by ``reset``.
     - the scoreboard's ``store_busy`` and ``issue_store``
     - ``store_issued``, ``store_finished``, ``second_store_issued``
   * - ``clock_enable`` is high while ``reset``, busy or ``start`` is high, and free otherwise
     - the spine's ``load_store_enable`` holds ``reset``, ``store_busy`` and a store at the queue head among its terms
     - ``clock_cut`` (the engines' clock cut after a finished store)
   * - ``lsu_st_ready`` is free
     - the port's partner may stall in any cycle
     - ``port_stalled``, ``buffer_full_at_stall`` (both beats held behind a stalled port), ``take_after_stall``
   * - ``lane_read_free`` is free
     - a superset of the spine's ``~tmma_rd_lanes``
     - ``lane_slot_taken`` (a read held back by its lane's slot)
   * - ``vs`` and ``spine_in`` are free
     - superset of the spine's values
     - none needed
   * - every input changes only in the step in which the free clock rises
     - the inputs come from registers on that clock, and a zero-delay model sees a value of that step after the edge, as a register launch is
     - every cover trace obeys it

Lemma
-----

1.7 keeps a beat in one of two entries and then in its port register, while the new engine keeps it in one of three entries for its whole life, so no register of one engine matches one of the other and register correspondence cannot prove the equivalence.
The lemma counts a beat by its offset from the drain entry: offset 0 is the beat that moves next.
1.7 keeps the beat at offset k in entry ``drain_entry_q ^ k``, the new engine in entry ``drain_entry_q + k`` mod 3, and the new engine's entry at offset 2 is the one at its port.
The lemma is a set of assertions of the harness, checked in every step after the first, and proved together with the port assertions.

.. list-table::
   :header-rows: 1

   * - assertion
     - what it states
   * - ``control_equal``
     - ``read_beat_q``, ``read_half_q``, ``reserved_q``, ``stage_valid_q``, ``last_read_q``, ``lsu_st_valid``, ``moved_q`` and ``port_last_q`` are equal in both engines
   * - ``fill_position``
     - with ``pending`` = ``reserved_q - read_half_q``, the beats read in full and not yet moved: ``pending`` is at most 2, the new fill entry is ``drain + pending`` mod 3 and 1.7's is ``drain ^ pending[0]``
   * - ``shown_position``
     - every slice's pointer names entry ``drain + 2`` mod 3
   * - ``filled_equal``
     - the filled halves at offsets 0 and 1 are equal in both engines, and the shown entry has none
   * - ``buffer_equal``
     - each filled half at offsets 0 and 1 (words h and h + 2) holds the same data in both engines
   * - ``port_equal``
     - while ``lsu_st_valid`` is high, 1.7's port register equals the entry that the new engine shows
   * - ``stage_equal``
     - a valid stage of the read pipeline has the same lane and half in both engines, and its entry lies at the same offset, 0 or 1, in both
   * - ``stage_target``
     - a valid stage's beat lies below ``pending``, or at ``pending`` as half 0 while ``read_half_q`` is high, and the half that it carries is not yet filled
   * - ``stage_distinct``
     - no two valid stages carry the same half of one entry
   * - ``unreserved_empty``
     - an entry beyond the reserved beats holds no half, and half 1 of the beat being read is not filled
   * - ``beat_count``
     - The beats moved in the store (``read_beat_q + read_half_q - reserved_q``) are at most 8 and equal ``moved_q`` mod 8, and ``lsu_st_valid`` is low before the first move. While busy, ``port_last_q`` is set exactly after the eighth move. A bit of ``last_read_q`` has its stage valid.
   * - ``idle_when_free``
     - while no store is busy, the reads are done and nothing is reserved, in flight, filled or offered

Method
------

``make check-store-port-proof`` (``scripts/store_port_proof.mk``) runs ``scripts/store_port_proof.sh``, which runs four tasks of ``tests/store_port_proof/store_port_proof.sby``, each within 1,800 s, and writes its summary to ``build/checks/store_port_proof.log``.
The ``proof`` task is a k-induction with smtbmc and Yices (mode ``prove``, depth 32), with the port assertions and the lemma asserted.
Its base case checks the first 32 steps from the reset, and its induction step closes the proof for traces of every length.
The check passes only when the proof closes by induction, every cover is reached, and the late copy below is refused.
A time-out, a missing status or an undecided proof fails it, as a run with a bound of 60 s showed (the proof and the late copy were cut off, and the check failed).

Results
-------

The run was made by ``make -f Makefile -f scripts/store_port_proof.mk check-store-port-proof`` at commit 227d800, with at most four solvers at a time::

   proof PASS closed by k-induction of depth 32 in 330 s
   reach PASS 10 of 10 covers reached in 36 s
   late PASS refused with a counterexample: shown_position in step 23
   late_port PASS port counterexample: store_data_equal in step 23
   store_port_proof PASS after 331 s

The induction step closed after 284 s, on a window of three steps, and the base case of 32 steps ended at 328 s.
The late copy was refused in 87 s and failed the port in 28 s.

Commit ca227a8 changed the engine after that run.
Every register that ``lsu_st_ready`` reaches takes one of two next states selected by the ready, those registers are clocked by ``control_clk`` from a gate of their own on the same enable (modelled in the harness by a second ``vrf_clock_gate`` on the same clock and enable), and the finish takes ``moved_q == 0`` in place of ``port_last_q``, which the lemma now states as ``(moved_q == 0) == port_last_q`` while 1.7's port is valid.
The target was run again on that commit, with ``make check-store-port-proof``::

   proof PASS closed by k-induction of depth 32 in 423 s
   reach PASS 10 of 10 covers reached in 32 s
   late PASS refused with a counterexample: shown_position in step 23
   late_port PASS port counterexample: store_data_equal in step 23
   store_port_proof PASS after 423 s

The covers were reached in the same steps as below.
That run still took its late copy from the engine of commit 227d800.
The late copy was then taken again from the engine of ca227a8, with its second clock, its two next states selected by the ready and its finish from the move count, and the same fault: after a stall, the pointer holds at the move and turns one edge later.
The target then gave::

   proof PASS closed by k-induction of depth 32 in 505 s
   reach PASS 10 of 10 covers reached in 40 s
   late PASS refused with a counterexample: shown_position in step 23
   late_port PASS port counterexample: store_data_equal in step 23
   store_port_proof PASS after 506 s

.. list-table:: Step in which each cover is first reached (a cycle is two steps)
   :header-rows: 1

   * - cover
     - step
   * - ``store_issued``
     - 2
   * - ``lane_slot_taken``
     - 4
   * - ``port_stalled``
     - 20
   * - ``reset_request_at_port``
     - 20
   * - ``take_after_stall``
     - 22
   * - ``reset_in_store``
     - 28
   * - ``buffer_full_at_stall``
     - 34
   * - ``store_finished``
     - 72
   * - ``clock_cut``
     - 74
   * - ``second_store_issued``
     - 74

Runs made by hand on the same sources, outside the target:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the proof task without the lemma (``LEMMA`` 0), depth 32
     - the induction step fails in 9 s at ``read_equal``, from a start state that no reset reaches, so the port assertions alone are not inductive
   * - the proof task with ``REGISTERS`` 64, the derivative's width of ``vs`` and ``read_addr``
     - closed by k-induction of depth 32 in 323 s
   * - the proof task with depth 4
     - closed by k-induction in 259 s, but a base case of 4 steps does not reach the late copy's counterexample, so the target takes depth 32
   * - ABC's ``pdr`` through SymbiYosys on the same model, once with the first draft of the lemma and once with the lemma above, and on the late copy
     - None decided. With the lemma above PDR reached frame 49 after about 160 s of its own time, and on the late copy it found no counterexample by frame 48. The runs were stopped by hand.
   * - the equivalence checker, 1.7's engine against a netlist of the new one, each behind the store gate, with free registers from a reset (Tools, section Files)
     - A difference reported at ``lsu_st_data[0]`` on registers that it paired by name, with 1,549 registers left without a partner. Its job language cannot state the input rules or the comparison of the data only while valid.

The equivalence checker and PDR did not serve for this proof, so the target runs the k-induction alone.

Negative test
-------------

``tests/store_port_proof/vrf_store_engine_late.sv`` is a deliberately wrong copy of the new engine.
After a stall, that is an edge with ``lsu_st_valid`` high and ``lsu_st_ready`` low, a move at the next edge turns the pointer one cycle late, so the port shows the old beat for a cycle while ``lsu_st_valid`` is high.
The ``late`` task runs the same proof on it and must end in a counterexample of its base case, and the ``late_port`` task, a bounded check of depth 40 without the lemma, must fail ``store_data_equal``.
Both failed in step 23, the lemma at ``shown_position`` and the port at ``store_data_equal``.
In the trace of ``late_port`` the reset is sampled at the edge of step 1 and ``start`` at that of step 3, and the first beat moves at the edge of step 19.
``lsu_st_ready`` is low at the edge of step 21, a stall, and high at that of step 23, where the beat is taken and the second beat moves.
At that edge 1.7's port register loads the second beat while the late copy's pointer stays on the first.

Not covered
-----------

- The proof holds for the spine's rules as stated under Assumptions. A start while a store is busy, or a reset while the engines' clock is cut, is outside it. The spine's RTL makes neither, because ``issue_store`` waits for ``store_busy`` to clear and ``reset`` is a term of ``load_store_enable``.
- The engines' own concurrent assertions were cut out of the copies and are not checked here.
- ``REGISTERS`` 64 was run by hand only, as the table gives, and the target runs 32.
- The model has no delays. The latch stands for the timing that the flow checks, namely that a gate's enable settles before the rising edge at its clock pin. The scan mode is not covered, because the test enable and 1.7's ``scan_en`` are held at 0.
- ``lsu_st_data`` while ``lsu_st_valid`` is low is not compared. Before the first move after a reset the two engines show unrelated data there.
- The proof is of the RTL and says nothing of a netlist.
