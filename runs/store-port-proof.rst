Store port proof of the three-entry engine
==========================================

Commit fad8ef6 replaced the store engine's two-entry beat buffer and its store port register with three entries taken in turn, and the port now shows the entry named by a one-hot pointer, kept in 16 copies of one slice each.
Release 1.7's engine (commit 3abaf1c) clocked its port register through a clock gate of its own on the free clock, enabled through a kit AO21 cell.
This record gives an unbounded proof that the new engine and 1.7's show the same values at every output port in every cycle after a reset, under the spine's rules for the engine's inputs.
``lsu_st_data`` is compared only while ``lsu_st_valid`` is high, because the port carries a beat only while it is offered (Dittany-VRF interface, section Load and store beats).

Model
-----

The harness (``tests/store_port_proof/store_port_harness.sv``) holds the new engine and a copy of 1.7's engine with the module renamed (``vrf_store_engine_1_7.sv``), both fed from the same inputs.

.. list-table::
   :header-rows: 1

   * - part
     - source
     - clocks and ties
   * - new engine (``g_new.engine``)
     - ``rtl/vrf_store_engine.sv``, or the late copy ``vrf_store_engine_late.sv`` when ``LATE`` is 1
     - ``clk`` from ``u_store_gate`` and ``control_clk`` from ``u_store_control_gate``, as in the spine
   * - 1.7's engine (``old``)
     - ``vrf_store_engine_1_7.sv``
     - ``clk`` from ``u_store_gate``, the free clock as ``free_clk`` and the gates' enable as ``clock_enable``, as the 1.7 spine wired it, ``scan_en`` at 0
   * - ``u_store_gate``, ``u_store_control_gate``
     - ``rtl/vrf_clock_gate.sv`` with the cell models of ``tests/mutant_proofs/``
     - the free clock, the one input ``clock_enable`` and the test enable at 0
   * - ``busy``
     - the harness, as the scoreboard keeps ``store_busy``
     - the free clock, set at ``start`` and cleared at 1.7's ``finish`` or by ``reset``

The gate cell's model is a latch that is transparent while its clock is low, followed by an AND gate.
The solver's step is half a cycle of the free clock, which rises in every odd step.
Every flop and latch is rebuilt on the solver's step (SymbiYosys in multiclock mode), so a clock pulse that either gate lets through or cuts off is seen.
Every register of both engines, and ``busy``, starts at a free value, those with a reset and those without alike.
The model is built with ``REGISTERS`` 32 and the full 256 bits of data.

The harness's parameters select what a task runs.

.. list-table::
   :header-rows: 1

   * - parameter
     - when 1
   * - ``LATE``
     - the late copy stands in for the new engine
   * - ``LEMMA``
     - the lemma below is asserted
   * - ``REACH``
     - the covers are kept and the port and lemma assertions are left out
   * - ``SINGLE``
     - the inputs are pinned to one store at full rate (section Bounded task of one store), and ``REACH`` keeps that task's two covers in place of the ten

Yosys's SystemVerilog reader takes no concurrent assertion, so ``scripts/store_port_proof.sh`` cuts the engines' own assertions (four in the new engine and in the late copy, two in 1.7's) out of copies in the run folder.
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
     - ``read_beat_q``, ``read_half_q``, ``reserved_q``, ``stage_valid_q``, ``last_read_q``, ``lsu_st_valid`` and ``moved_q`` are equal in both engines. While 1.7's port is valid, the new engine's ``moved_q`` is 0 exactly when 1.7's ``port_last_q`` is set.
   * - ``fill_position``
     - ``pending`` (``reserved_q - read_half_q``) counts the beats read in full and not yet moved. ``reserved_q`` is at least ``read_half_q``, ``pending`` and the new drain entry are at most 2, the new fill entry is ``drain + pending`` mod 3 and 1.7's is ``drain ^ pending[0]``.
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
     - In 1.7's engine ``read_beat_q`` is at most 8 and ``read_half_q`` is low at 8, and ``reserved_q`` is at most 2. The beats moved in the store (``read_beat_q + read_half_q - reserved_q``) are at most 8 and equal ``moved_q`` mod 8, and ``lsu_st_valid`` is low before the first move. While busy, ``port_last_q`` is set exactly after the eighth move. A bit of ``last_read_q`` has its stage valid.
   * - ``idle_when_free``
     - while no store is busy, the reads are done and nothing is reserved, in flight, filled or offered

Bounded task of one store
-------------------------

The proof closes by induction, but its base case ends at step 32, long before a store's first finish.
A fault that shows only at the finish can fail the proof only in its induction step, which leaves the proof undecided and gives no trace from a reset.
The ``single`` task is a bounded check (mode ``bmc``) of the port assertions, without the lemma, on one store at full rate.
With ``SINGLE`` at 1 the harness pins the inputs as the spine drives them for that store, on top of the rules under Assumptions.

.. list-table::
   :header-rows: 1

   * - input
     - pinned to
     - spine's source
   * - ``reset``
     - high in step 0 only
     - the run starts in reset, and no reset follows
   * - ``reset_request``
     - low while ``reset`` is low
     - ``!rst_n``, which falls no later than ``reset``
   * - ``start``
     - high in the first cycle after the reset only
     - ``issue_store``, with the store at the queue head and no conflict
   * - ``vs``
     - held from the edge that takes ``start``
     - ``store_vs``, loaded at ``issue_store``
   * - ``clock_enable``
     - high
     - ``load_store_enable``, which holds ``store_busy``
   * - ``lsu_st_ready``
     - high
     - the port's partner takes every beat
   * - ``lane_read_free``
     - all four lanes free
     - ``~tmma_rd_lanes`` with no tensor read under way
   * - ``spine_in``
     - free
     - the lanes' read data

Under these pins 1.7's ``finish`` is high in steps 71 and 72, and the engines are idle from step 74.
The task's depth of 88 checks steps 0 to 87, seven cycles past the finish.
The ``single_reach`` task (mode ``cover``, depth 88) has the same pins and must reach two covers, ``single_finished`` (1.7's ``finish``) and ``single_idle`` (a store finished, no store busy and no beat offered), within the depth of ``single``.
Every pin after step 3 is a fixed value or a held one, so by reasoning that no tool checked, the pins stay satisfiable after the covers are reached and the bounded check does not pass vacuously in its last steps.

Method
------

``make check-store-port-proof`` (``scripts/store_port_proof.mk``) runs ``scripts/store_port_proof.sh``, which runs the six tasks of ``tests/store_port_proof/store_port_proof.sby``, each within 1,800 s, and writes its summary to ``build/checks/store_port_proof.log``.
Every task runs smtbmc with Yices.

.. list-table::
   :header-rows: 1

   * - task
     - mode, depth
     - engine
     - lemma
     - passes when
   * - ``proof``
     - ``prove``, 32
     - new
     - asserted
     - the proof closes by k-induction
   * - ``reach``
     - ``cover``, 90
     - new
     - none
     - all ten covers are reached
   * - ``late``
     - ``prove``, 32
     - late copy
     - asserted
     - its base case ends in a counterexample
   * - ``late_port``
     - ``bmc``, 40
     - late copy
     - left out
     - ``store_data_equal`` fails
   * - ``single``
     - ``bmc``, 88
     - new, one store pinned
     - left out
     - no assertion fails in steps 0 to 87
   * - ``single_reach``
     - ``cover``, 88
     - new, one store pinned
     - none
     - both covers are reached before step 88

A task of mode ``prove`` runs two solvers, one for the base case and one for the induction step.
The script runs ``proof`` and then ``late``, and beside them the four tasks of one solver in turn, so at most three solvers run at once.
A time-out, a missing status or an undecided proof fails the check, as a run with a bound of 60 s showed (the proof and the late copy were cut off, and the check failed).
The script takes a list of tasks as its third argument, which the test target below uses.

``make check-store-port-proof-test`` copies ``rtl/``, ``scripts/`` and ``tests/`` to ``build/checks/store_engine_early_finish``, applies ``tests/cases/store_engine_early_finish.patch`` and runs the ``single`` task alone on the patched engine.
It fails unless the task fails with ``finish_equal`` as the only failed assertion, and it prints that step.

Results
-------

``make check-store-port-proof`` at commit 300f2c3 took 7 min 35 s of wall time and 17 min 40 s of process time::

   proof PASS closed by k-induction of depth 32 in 415 s
   reach PASS 10 of 10 covers reached in 32 s
   late PASS refused with a counterexample: shown_position in step 23
   late_port PASS port counterexample: store_data_equal in step 23
   single PASS no assertion failed in steps 0 to 87 in 167 s
   single_reach PASS the store finishes in step 72 and the engines are idle in step 74, within the bounded task's 88 steps, in 3 s
   store_port_proof PASS after 455 s

The proof's base case of 32 steps ended after about 360 s and its induction step at 415 s.
The late copy was refused in 39 s and failed the port in 22 s.

``make check-store-port-proof-test`` at the same commit took 1 min 37 s of wall time::

   single FAIL failed finish_equal in step 67 after 96 s
   store_port_proof refused tests/cases/store_engine_early_finish.patch, as it must

.. list-table:: The check before and after the bounded task
   :header-rows: 1

   * - run
     - tasks
     - solvers at once
     - proof
     - whole check
   * - engine of ca227a8 with its late copy taken again (commit 2895ccf)
     - 4
     - up to 4
     - 505 s
     - 506 s
   * - commit 300f2c3
     - 6
     - up to 3
     - 415 s
     - 455 s

Earlier runs of the same proof took 330 s at commit 227d800 and 423 s at commit ca227a8, before the late copy was taken again.

.. list-table:: Step in which each cover of ``reach`` is first reached (a cycle is two steps)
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

The new checks were each run once on a bad input, by hand, on copies of the tree at commits 02bde5a and 300f2c3:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``single_reach`` with a depth of 70
     - ``single_reach FAIL``, neither cover reached
   * - the engine's ``read_done`` taken from ``last_read_q[0]``, through ``single``
     - ``single FAIL failed read_done_equal in step 59 after 100 s``, a line that the test target does not accept as the refusal
   * - the early finish copy through ``proof``
     - ``proof FAIL status UNKNOWN`` after 224 s. The base case of 32 steps passed, and the induction step failed at ``finish_equal`` from a state that it did not show to be reachable.

Runs made by hand at commit 227d800, on the harness of that commit and outside the target:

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

Negative tests
--------------

``tests/store_port_proof/vrf_store_engine_late.sv`` is a deliberately wrong copy of the engine of commit ca227a8.
After a stall, that is an edge with ``lsu_st_valid`` high and ``lsu_st_ready`` low, a move at the next edge turns the pointer one cycle late, so the port shows the old beat for a cycle while ``lsu_st_valid`` is high.
The ``late`` task must end in a counterexample of its base case, and ``late_port`` must fail ``store_data_equal``.
Both failed in step 23, the lemma at ``shown_position`` and the port at ``store_data_equal``.
In the trace of ``late_port`` the reset is sampled at the edge of step 1 and ``start`` at that of step 3, and the first beat moves at the edge of step 19.
``lsu_st_ready`` is low at the edge of step 21, a stall, and high at that of step 23, where the beat is taken and the second beat moves.
At that edge 1.7's port register loads the second beat while the late copy's pointer stays on the first.

``tests/cases/store_engine_early_finish.patch`` makes the engine finish on ``moved_q == 7`` in place of ``moved_q == 0``, so ``finish`` comes with the take of the seventh beat.
Every register and every other output is unchanged, so the proof's base case of 32 steps cannot reach the fault, and the proof run on it by hand ended undecided.
The ``single`` task refuses it at ``finish_equal`` in step 67, where the patched engine's ``finish`` rises one beat, four steps, ahead of 1.7's.

Not covered
-----------

- The proof holds for the spine's rules as stated under Assumptions. A start while a store is busy, or a reset while the engines' clock is cut, is outside it. The spine's RTL makes neither, because ``issue_store`` waits for ``store_busy`` to clear and ``reset`` is a term of ``load_store_enable``.
- The engines' own concurrent assertions were cut out of the copies and are not checked here.
- ``REGISTERS`` 64 was run by hand only, at commit 227d800, and the target runs 32.
- The bounded task covers one store at full rate from the reset, up to step 87. A stall, a lane held by the tensor unit, a cut clock, a reset or a second store is left to the unbounded proof, whose induction step is the only part of it that reaches a finish.
- The model has no delays. The latch stands for the timing that the flow checks, namely that a gate's enable settles before the rising edge at its clock pin. The scan mode is not covered, because the test enable and 1.7's ``scan_en`` are held at 0.
- ``lsu_st_data`` while ``lsu_st_valid`` is low is not compared. Before the first move after a reset the two engines show unrelated data there.
- The proof is of the RTL and says nothing of a netlist.
