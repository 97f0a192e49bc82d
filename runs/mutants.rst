Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic at each level.
It simulates each mutant on the level under test as Yosys reads it, flattened down to kit cells and banks, so the clock gate cells (``ICGx2_ASAP7_75t_R``) and the bank macros stay instances while the modules below the level's top do not.
Both levels pass its bars.
This record lists the checks added for the survivors, what each one catches, and what survives and why.

Bound checks
------------

The checks are bound into the design by module or cell name, in ``tests/bound_checks/bound_checks.sv``, and run on the RTL in the workload run of the testbench as the own check ``make check-bound_checks``.
They first stood in the testbench itself (commit 288a366), where sign-off's design check refused them, because its bench may not reach inside the design (``bench/inside``, seen in CI), so they were moved out of the sign-off bench.
The testbench keeps only the idle-window flag and the counters that the checks share with it.
``make check-bound_checks-test`` shows the check refusing two copies of the RTL, one whose lane 0 up-link register loads in every cycle (``up_link_hold``) and one whose sequencer gate is always on (``idle_gate_off``).

.. list-table::
   :header-rows: 1

   * - assertion
     - bound to
     - rule
   * - ``idle_gate_off``
     - every ``ICGx2_ASAP7_75t_R`` cell
     - the enable is low at every falling clock edge of the workload run's idle window of 1,000 cycles, which is the window that the power check reads
   * - ``up_link_hold``
     - ``vrf_lane``
     - ``up_data`` changes only at the second lane edge after a lane edge that registered a bank read with destination 3 (up-link)
   * - ``product_valid_in_step``
     - ``vrf_mac``
     - the accumulate enable, which is the lane's product valid flag, is high only at the lane edge after one with the product enable high
   * - ``accumulator_hold``
     - ``vrf_mac``
     - the accumulator changes only at an edge where the accumulate enable is high

The up-link rule follows the command timing of the design plan (Command timing): a bank read registered by the lane at S + 1 reads the banks at S + 2 and writes the up-link register at S + 3.
The step rules follow a multiply-accumulate step, which loads the product registers at S + 3 and the accumulators at S + 4.
The up-link check uses only lane ports, so that it also runs on a lane netlist.
It takes the lane's edges from ``clk_en`` and ``scan_en`` at the falling edge, and starts three lane edges after it first sees the lane's ``rst_n`` low.
The enables and flags are sampled at the falling edge, where the clock gate's latch opens.

With +bound_checks the workload run fails when no clock gate is bound or when a bound gate was sampled in fewer than 999 cycles of the window.
Every run prints how many gates, lanes and multiply-accumulate cells it bound.
While the checks stood in the testbench, each sign-off run bound them to what its simulation model keeps as instances.

.. list-table::
   :header-rows: 1

   * - simulation model
     - clock gates
     - lanes
     - multiply-accumulate cells
   * - RTL (bench, coverage)
     - 6
     - 4
     - 64
   * - top's mutant runs
     - 6
     - 0
     - 0
   * - lane's mutant runs
     - 6
     - 4
     - 0
   * - top's gate-level runs
     - 4, the lanes' gates
     - 4
     - 0
   * - lane's gate-level runs
     - 2, the spine's gates
     - 4
     - 0

The ``ICGx1_ASAP7_75t_R`` gates that synthesis adds on the spine's register enables have no RTL instance and are not checked.

Hand-made mutants
-----------------

Each survivor was put by hand into a scratch copy of the RTL, as narrow as the drawn mutant, and the bench ran on it in Verilator and in the simulator, 11 runs each.
A copy without a mutant passes all 11 runs in Verilator and 10 in the simulator, where the counters run fails as described under Open items.

.. list-table::
   :header-rows: 1

   * - mutant
     - change in the copy
     - assertion that fails
     - failing runs, Verilator
     - failing runs, simulator
   * - top 6
     - ``reset`` stuck at 1 in ``sequencer_enable``
     - ``idle_gate_off`` on the sequencer gate
     - 1 (workload)
     - 1 (workload), besides counters
   * - top 92
     - lane 0's up-link register loads in every cycle
     - ``up_link_hold`` in lane 0
     - 11
     - 11
   * - top 109
     - lane 1's product valid flag stuck at 1, reset value included
     - ``product_valid_in_step`` in lane 1
     - 11
     - 11
   * - top 93
     - accumulate enable stuck at 1 in lane 2, row 2, column 0
     - ``accumulator_hold``
     - 11
     - 11
   * - lane 101, lane 103
     - accumulate enable stuck at 1 in row 0, column 2 (column 1 for 103), in every lane
     - ``accumulator_hold``
     - 11
     - 11
   * - lane 26
     - bit 11 of the held accumulator stuck at 1 in row 1, column 3, in every lane
     - ``accumulator_hold``
     - 11
     - 11

Two copies of the bench with the idle check broken were run on the same RTL, workload only.
Without the bind to the gate cells the run fails with "no clock gate bound to the idle check", and without the idle window marked it fails with "0 clock gate enable samples in an idle window of 1000 cycles", in both simulators.

Sign-off runs
-------------

The runs with the checks in the testbench were made on the working tree on top of commit 154240e, with ``--only bench,coverage,mutants`` into ``/var/cache/dittany/mut/top2`` and ``/var/cache/dittany/mut/lane2``, and with ``--only gatesim`` into ``/var/cache/dittany/mut/gs_top`` and ``/var/cache/dittany/mut/gs_lane``; that run left out the design check, which refuses such a bench.
The earlier figures are from the whole runs at commit 89aab45, on the same RTL and with the bench before these checks.
With the checks moved out of the sign-off bench, the sign-off counts return to those of 89aab45 (the release runs, runs/signoff-527d03a.rst).

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - coverage, lines and branches
     - mutants, all
     - mutants, control
     - gatesim
   * - top, commit 89aab45
     - 15 of 15
     - 100%, 100%
     - 27 of 30
     - 17 of 20
     - 0 of 22 runs pass
   * - top, ``top2`` and ``gs_top``
     - 15 of 15
     - 100%, 100%
     - 28 of 30
     - 17 of 20
     - 22 of 22
   * - lane, commit 89aab45
     - 14 of 14
     - 100%, 100%
     - 29 of 30
     - 18 of 20
     - 22 of 22
   * - lane, ``lane2`` and ``gs_lane``
     - 14 of 14
     - 100%, 100%
     - 29 of 30
     - 18 of 20
     - 22 of 22

The top's gate-level runs at 89aab45 failed on lane RTL assertions before the lanes were simulated as gates (Gate-level simulation of the top with the lanes as gates), which is unrelated to these checks.
In ``top2``, top mutant 6 is caught by the workload run at ``idle_gate_off``::

   %Error: dittany_vrf_tb.sv:2010: Assertion failed in dittany_vrf_tb.dut.u_spine.u_sequencer_gate.u_icg.u_idle_check.idle_gate_off: clock gate enable at 1 in the idle window

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - why it survives
   * - top 5
     - the reset value of the A buffer toggle inverted
     - the two A buffers are alike, so the first TMMA after reset uses the other one with the same result
   * - top 13
     - a reset value of the crossbar's capture schedule inverted
     - one extra capture into a spine input register right after reset, which is captured again before any use
   * - top 6
     - a unit clock gate's enable stuck on
     - power only; ``idle_gate_off`` in ``make check-bound_checks`` catches it, outside sign-off
   * - top 92
     - the lane's up-link register loads every cycle
     - ``up_link_hold`` in ``make check-bound_checks`` catches it on the RTL, and at the ports nothing changes, because the spine samples the up-link only in the cycle after a read that is due, when the register holds that read
   * - top 93, top 109, lane 101, lane 103
     - the product valid flag stuck at 1
     - the step checks in ``make check-bound_checks`` catch them on the RTL, and at the ports nothing changes, because every group starts from its initial value and ``mac_last`` comes only with ``mac_en``
   * - lane 26
     - bit 11 of one cell's held accumulator stuck at 1
     - ``accumulator_hold`` in ``make check-bound_checks`` catches it on the RTL, and the held value is used only in cycles without a step, while the next step is always a first step that takes the initial value

Top mutant 1, a late end of the A reads of the second TMMA context, is caught by the hazards run since commit 10d965b.

Release 1.4
-----------

The draws of release 1.4 run on its RTL, with the carry-save multiplier, the load port change and the store port gate, and both levels pass the bars at both grades, the draw being the same at both.
The lane catches 29 of 30 and 18 of 20, and the top 27 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - why it survives, and what catches it
   * - top 5, top 13
     - the reset values of the A buffer toggle and of the crossbar's capture schedule inverted
     - as top 5 and top 13 above
   * - top 6
     - a unit clock gate's enable stuck on
     - as above; ``idle_gate_off`` in ``make check-bound_checks``
   * - top 92
     - the lane's up-link register loads every cycle
     - as above; ``up_link_hold``
   * - top 93, top 107, lane 105, lane 109
     - the product valid flag, or the accumulate enable of one cell, stuck at 1
     - as above; the step checks in ``make check-bound_checks``
   * - lane 29
     - the leaf generate of bit 30 stuck at 0 where the first level of one cell's prefix adder merges it
     - no run of the bench tells it apart, and why its accumulations miss this carry was not traced; ``make check-mac``, a test of one cell against a reference model over every operand pair and the addend's carry boundaries, fails in 10,939 of 130,544 steps on the hand-made fault of ``make check-mac-test``, which is not this mutant (section Lane mutant 29 and the carry out of bit 30)

Lane mutant 29 and the carry out of bit 30
------------------------------------------

Lane mutant 29 clears the generate of bit 30 at the leaves of the prefix adder where the first level merges it, in cell (1, 2).
The term is read from the lane's mutated model and the cell from the sign-off's list of mutants (section Terms in the mutated models).
The lane's mutant runs put the mutated lane in all four places, so the fault stands in cell (1, 2) of every lane, which computes C(4L + 1, 4g + 2) from A(4L + 1, k) and B(k, 4g + 2) at step k of group g.
From bit 15 up the product's two rows are all ones and all zeros, so at bit 30 the adder adds the addend's bit 30 inverted and its bit 29.
Bit 30 therefore generates exactly when the addend's bits 30:29 are 01 (0x20000000 to 0x3FFFFFFF and 0xA0000000 to 0xBFFFFFFF), whatever the product, and in that case the mutant loses the carry into bit 31 and inverts bit 31 of the sum.
The inversion leaves bits 30:29 as they were, so the next step in the band inverts bit 31 back.
A stored value is wrong only when an odd number of its group's 16 addends (the initial value and the first 15 sums) lie in the band.
Sixteen products move a sum by at most 16 x 16,384 = 262,144, so only a group that starts within that distance of 0x20000000, 0x40000000, 0xA0000000 or 0xC0000000 can do so.

The hand-computed tile cases start from 0, 0xFFFFFFFF, 0x7FFFFFFF, 0x7FFC0000 + 0x1000j, 0x3F800 + 16i + j, 0xFFFF0000 + j and 16i + j, none of them near these edges.
Random initial values, in the last four tile cases and in the random runs, fill whole groups in the band but almost never start near an edge.
A scratch build of the bench at commit 407b459, with a counter bound into every cell and not committed, ran all 12 runs in Verilator.
In cell (1, 2) of the four lanes it counted 17,551 steps with the addend in the band over 5,816 groups, about one group in five, and no group with an odd count.
Over all 64 cells 3 of 93,056 groups had an odd count, all in cell (3, 2) of lane 1 (two in the hazards run, one in the workload run).

The carry case (``tests/cases/carry_boundary_case.svh``) closes the tiles run.
Its operands are A(i, k) = 127 - ((i + 3k) mod 16) and B(k, j) = 127 - ((5k + j) mod 16) for j < 8 or ((5k + j) mod 16) - 128 for j >= 8, so the products of groups 0 and 1 are positive, those of groups 2 and 3 negative, and all lie between 12,544 and 16,256 in magnitude.
C(i, j) is set n = 2((i + j) mod 8) + 1 products short of a first addend past an edge, which is given in the table below.

.. list-table::
   :header-rows: 1

   * - group
     - first addend past the edge
     - crossing
     - addends in the band
   * - 0
     - 0x40000000
     - up, out of the band
     - n
   * - 1
     - 0x20000000
     - up, into the band
     - 16 - n
   * - 2
     - 0x3FFFFFFF
     - down, into the band
     - 16 - n
   * - 3
     - 0x9FFFFFFF
     - down, out of the band
     - n

Every count is odd, n takes every odd value from 1 to 15, and with n = 1 in groups 0 and 3 only the initial value lies in the band.
The case loads A into v16, B into v17, B transposed into v18 and the same C into v0 to v3 and v4 to v7, runs ``TMMA`` v0, v16, v17 and ``TMMA.T`` v4, v16, v18, and stores v0 to v7, which the bench compares with its reference model.
So every group of every cell of every lane has the carry decide a stored value, once through each instruction.
The case fails when an element of its own values has an even count, or when the model does not know a stored register.
The tiles run grows from 5,064 to 5,651 cycles.

With n made even in a scratch copy, the tiles run fails with "carry case: C(0,0) has 2 addends with bits 30:29 at 01, not an odd number".
In the simulator the tiles run passes on the RTL (5,651 cycles) and fails on a copy with the mutant put by hand into every cell's adder, from the first store on::

   ERROR cycle 5345 (6285.720 ns): STORE v0 (tag 188) beat 0: first difference at byte 3: expected 40, seen c0

Sign-off's lane mutant 29 is now caught by the tiles run::

   ERROR cycle 5390 (6338.640 ns): STORE v1 (tag 189) beat 0: first difference at byte 11: expected 40, seen c0

The runs after the change were made at commit 7849da4, the lane's ``--only mutants`` into ``build/signoff/m29`` and ``--only design,bench,coverage`` into ``build/signoff/m29_lane``, and the top's, with ``-D lane_model=rtl/vrf_lane.sv``, into ``build/signoff/m29_top`` and ``build/signoff/m29_top_mutants``.
The figures before are those of the release runs (Release runs of release 1.4), whose top read the lane netlist, and the top's draw is the same in both.

.. list-table::
   :header-rows: 1

   * - level and run
     - bench
     - coverage, lines and branches
     - mutants, all
     - mutants, control
   * - lane, release 1.4
     - 15 of 15
     - 117 of 117, 41 of 41
     - 29 of 30
     - 18 of 20
   * - lane, ``m29`` and ``m29_lane``
     - 15 of 15
     - 117 of 117, 41 of 41
     - 30 of 30
     - 18 of 20
   * - top, release 1.4
     - 16 of 16
     - 602 of 602, 246 of 246
     - 27 of 30
     - 17 of 20
   * - top, ``m29_top`` and ``m29_top_mutants``
     - 16 of 16
     - 602 of 602, 246 of 246
     - 27 of 30
     - 17 of 20

The lane's survivors are now 105 and 109 of the control draw, and the top's are those of release 1.4.
Gate-level runs and the 1.0 GHz configurations were not run after the change.

The bad input of ``make check-mac-test``, ``tests/cases/mac_generate_stuck.patch``, is a hand-made fault of one bit of the prefix adder's carry tree and not the drawn mutant 29.
It clears the first level's group generate of bit 30 where the second level reads it, where the drawn mutant clears only the leaf generate of bit 30 inside that group generate, so the fault also loses the carry when the addend's bits 30:28 are 001.
The cell test of ``make check-mac``, run in the simulator, fails in 10,939 of 130,544 steps on that patch and in 8,011 on ``tests/cases/mac_mutant_29.patch``, which makes the drawn mutant by hand as the lane's mutated model gives it, so the figure in the table of release 1.4 belongs to the patch and not to the drawn mutant.
``make check-mac-test`` refuses both, and its run on commit 7cec77e with the second patch added gives::

   mac FAIL 8011 of 130544 steps wrong
   mac refused tests/cases/mac_mutant_29.patch, as it must
   mac FAIL 10939 of 130544 steps wrong
   mac refused tests/cases/mac_generate_stuck.patch, as it must

Top of the derivative and the second-level generate
---------------------------------------------------

The first mutant run of ``signoff/dittany_vrf_r64.toml`` caught 25 of 30 of the draw over all modules, one short of the bar, and passed the control draw.
A copy of its mutant folder is kept in ``/var/cache/dittany/r64_top_mutants_1``.
Its survivors are 1, 6, 13, 15 and 26.

Mutant 26 clears the term ``previous_propagate[26] & previous_generate[24]`` of the second level (distance 2) of the prefix adder in cell (1, 0) of lane 2.
The position is read from the top's mutated model, where the mutant's select gates the AND of the first level's group propagate of bit 26 and group generate of bit 24, and the cell from the sign-off's list of mutants (section Terms in the mutated models).
From bit 16 up the adder adds the addend's bit n inverted and its bit n - 1, so bit n propagates when the addend's bits n and n - 1 are equal and generates when they are 0 and 1.
The cleared term therefore loses the carry out of bit 26 exactly when the addend's bits 26:22 are 00001 to 00011 (0x00400000 to 0x00FFFFFF modulo 2^27), whatever the product.
The sum then has bit 27 inverted, and in some cases bit 31 as well.
As with the bit 30 case above, the next step in the band inverts bit 27 back, so a stored value is wrong only when an odd number of its group's addends lie in the band.
A random initial value in the band keeps all 16 addends of its group there, which is why no run of the bench told the mutant apart.

The same holds for every position p from 19 to 30, with the band at bits p:p-4, and an edge at bit e bounds the band of positions e + 2 and e + 4.
Below position 19 the band takes in bit 15 and under, where the product's rows take part.

The carry case now has a second round that follows the first, with the same A and B in v16 to v18 and a new C in each group of v0 to v3 and v4 to v7.
Each element is n = 2((i + j) mod 8) + 1 products short of a first addend past an edge, as in the first round.

.. list-table::
   :header-rows: 1

   * - group
     - ``TMMA`` into v0, edge
     - ``TMMA.T`` into v4, edge
     - crossing
   * - 0
     - 0x00040000 (bit 18)
     - 0x04000000 (bit 26)
     - up
   * - 1
     - 0x00020000 (bit 17)
     - 0x02000000 (bit 25)
     - up
   * - 2
     - 0x003FFFFF (bit 22)
     - 0x00FFFFFF (bit 24)
     - down
   * - 3
     - 0x001FFFFF (bit 21)
     - 0x000FFFFF (bit 20)
     - down

The bench counts the addends in the band of each position from 19 to 30 for every element, and fails unless every cell of every lane has, for each of the 12 positions, a group with an odd count.
All 768 pairs of cell and position are covered, position 26 of cell (1, 0) of lane 2 by the down crossings of 0x003FFFFF and 0x00FFFFFF.
A scratch copy with the four edges of the ``TMMA.T`` set to those of the ``TMMA`` fails the tiles run with::

   ERROR cycle 5635 (6626.760 ns): carry case: no group of cell (0,0) in lane 0 has an odd count in the bands of positions 111100000000 (30 down to 19)

The tiles run of the derivative grows from 5,651 to 6,178 cycles.

The mutated model of the copied folder was run with this worktree's bench (commit b29684f), built as the folder's ``bench0/build.log.cmd`` gives with the bench and cases of the worktree, and all 12 runs were run with ``+signoff_mutant=N``.

.. list-table::
   :header-rows: 1

   * - mutant
     - bench of commit 7f640f7 (sign-off's own build)
     - bench of commit b29684f
   * - none
     - 12 of 12 pass
     - 12 of 12 pass
   * - 26
     - tiles passes (5,651 cycles)
     - tiles fails, the other 11 runs pass
   * - 1, 6, 13, 15
     - survive
     - 12 of 12 pass, survive

The tiles run fails on mutant 26 at the first stores of the second round, in C(9, 8) of v1 and of v5 (group 2), at bit 27 and at bits 31 and 27::

   ERROR cycle 5935 (6979.560 ns): STORE v1 (tag 207) beat 5: first difference at byte 3: expected 00, seen 08
   ERROR cycle 6079 (7148.904 ns): STORE v5 (tag 211) beat 5: first difference at byte 3: expected 00, seen 88

The other four survivors cannot be shown at the ports.
Mutant 15, and mutant 1 after a first reset, were later proved to change no port in any cycle, and 6 and 13 are open (run record Mutant proofs of the derivative's top).
In the release 1.7 draw the derivative's top leaves mutants 1, 6, 12 and 16, of which 1, 12 and 16 are the faults of 1.6's 1, 13 and 15 and 6 inverts the reset value of the sequencer's ``abuf_q``, and the 32-register top leaves 6 and 12 of the same kinds and 93, 94 and 105 of its control draw; 16 and 1 are proved, and 12 and 6 are open (the same record, section Release 1.7 draw).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 1
     - lane 1's ``lane_reset_n`` stuck at 1
     - The lane's command registers and step flags load the spine's lane control outputs at every lane edge instead of resetting. Those outputs are reset at edge A + 1, the lane clock runs from A + 2 to Z + 6 and the lane's own reset would act from A + 4, so for every reset of at least 8 cycles the registers hold their reset values over the same edges. Nothing is issued before ``disp_ready`` rises.
   * - 6
     - the sequencer clock gate's enable stuck on
     - power only, as top 6 above; ``idle_gate_off`` in ``make check-bound_checks`` catches it
   * - 13
     - the reset value of bit 0 of the crossbar's ``due_second_q`` inverted
     - One extra capture of lane 0's up-link into spine input register 0, at edge Z + 2. Both readers of that register, the strip broadcast and the store buffer, take it only a fixed number of edges after a read of the same lane that captures it again, and no read can start before the first instruction is taken at Z + 7, so an access right after reset cannot show it.
   * - 15
     - test enable stuck at 1 on the read gate of bank 1 of lane 1
     - The bank's read clock runs in every cycle, but the register file reads only with its read enable, so the read data and all that follows are unchanged. Power only.

With 26 caught the draw over all modules reaches 26 of 30, which is the bar.

The sign-off runs after the change were made at commit b29684f, ``--only design,bench,coverage`` into ``build/signoff/l64`` (``signoff/vrf_lane_r64.toml``) and ``build/signoff/l32`` (``signoff/vrf_lane.toml``).

.. list-table::
   :header-rows: 1

   * - configuration and run
     - bench
     - coverage, lines and branches
     - simulation, twelve runs
   * - lane, 64 registers, ``l64``
     - 15 of 15
     - 117 of 117, 41 of 41
     - 3.7 s
   * - lane, 32 registers, ``l32``
     - 15 of 15
     - 117 of 117, 41 of 41
     - 2.1 s

The top's ``--only mutants`` run, with ``-D lane_model=rtl/vrf_lane_r64.sv``, was made at commit d6bebc6, whose bench is that of b29684f, into ``build/signoff/t64m``.
Its draw is that of the first run, and mutant 26 is caught by the tiles run.

.. list-table::
   :header-rows: 1

   * - top of the derivative, run
     - mutants, all
     - mutants, control
   * - first run (``r64_top_mutants_1``)
     - 25 of 30
     - 20 of 20
   * - ``t64m``
     - 26 of 30
     - 20 of 20

Its survivors are 1, 6, 13 and 15.
The top's bench and coverage checks, its gate-level runs and the 1.0 GHz configurations were not run after the change.


Terms in the mutated models
---------------------------

The sign-off's mutant check writes each level's mutated model flat into ``mutants/mutated.v``, with every mutant behind one bit of the select that ``signoff_select`` drives and with no names below the level's top.
The terms of lane mutant 29 and of the derivative top's mutants 15 and 26 in the sections above were first read from these models with scripts that were never committed.
``make mutant-terms`` (``scripts/mutant_terms.py``) now reads them.
For each mutant it finds the one assignment that takes the mutant's select bit, follows its operands back to the propagate and generate vectors of an adder, and gives the (g, p) group that the mutant changes with the group that reads it, or the instance pin that reads it.
It stops with an error when the model, the list or the select is missing, and exits with status 1 for a mutant that is not in the list or whose select bit is taken by no assignment or by more than one.

It was run on the mutant folders of two runs made on commit 7cec77e, whose RTL and bench are those of release 1.5:

- ``signoff run signoff/vrf_lane.toml --only mutants --out build/signoff/mutant_terms_lane``, 30 of 30 and 18 of 20 caught, in 124 s;
- ``signoff run signoff/dittany_vrf_r64.toml --only mutants --out build/signoff/mutant_terms_r64 -D lane_model=rtl/vrf_lane_r64.sv``, 26 of 30 and 20 of 20 caught, in 344 s.

The number, draw, change and verdict of every mutant in both lists equal those of the sign-off runs of release 1.5 (54 rows for the lane and 52 for the derivative's top), while the run named as the one that caught a mutant differs in 42 and 36 rows.
``make mutant-terms mutant_terms_lane=build/signoff/mutant_terms_lane/mutants mutant_terms_top=build/signoff/mutant_terms_r64/mutants`` gives, for mutant 26 of the derivative's top::

   mutant 26 (all, caught, test=tiles)
     select: _21502_ = _02306_ & ~(_21639_[26])
     _02306_ = _02204_ & _02195_
     read by _02307_ = _02203_ | _21502_
     stuck at 0: merge term p[26:25] & g[24:23]
     in group generate [26:23]: level 2, position 26, distance 2

.. list-table::
   :header-rows: 1

   * - mutant
     - statement of this record
     - what ``make mutant-terms`` gives
   * - lane 29
     - the leaf generate of bit 30 cleared where the first level merges it
     - leaf generate of bit 30 stuck at 0 in group generate [30:29], level 1, position 30, distance 1
   * - derivative top 26
     - the term ``previous_propagate[26] & previous_generate[24]`` of the second level (distance 2) cleared
     - merge term p[26:25] & g[24:23] stuck at 0 in group generate [26:23], level 2, position 26, distance 2
   * - derivative top 15
     - test enable stuck at 1 on the read gate of bank 1 of lane 1
     - pin SE of ``u_lane1.u_lane.g_bank[1].u_bank.u_read_gate.u_icg``

Every statement of the table is reproduced.
The cell and the lane of each adder mutant are those of ``mutants.csv``, because the model keeps no names that could place the term, and the script does not check them.
The copy of the first run's folder that the section on the derivative's top names was not found under ``/var/cache/dittany`` when these runs were made, so the first run's draw was not compared.

Open items
----------

- The counters run fails in the simulator on the lane assertion ``strip_landing`` (64 failures from 4,191.852 ns on), with the committed bench as well as with this one, while it passes in Verilator. The cause has not been traced.
- Sign-off's bench may not reach inside the design, so none of the bound checks counts in sign-off's mutant runs; seven survivors stay in those counts although ``make check-bound_checks`` catches each of them on the RTL.
- The bound checks run on the RTL only, in the workload run; the gate-level runs do not carry them.
