Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic at each level.
Both levels pass its bars; this record lists what survives and why, from the runs of commits 6721cd3 and e232be9.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - why no test at the ports catches it
   * - top 1
     - bit 4 of the second TMMA context's counter inverted in the compare that ends its A reads, so the reads of ``va`` end 16 cycles late
     - caught since commit 10d965b by the bound on a second TMMA behind a running one (hazards run); it survived before because the bounds covered only a TMMA issued into an idle block, which takes the first context
   * - top 5
     - the reset value of the A buffer toggle inverted
     - the two A buffers are alike, so the first TMMA after reset uses the other one with the same result
   * - top 6
     - a unit clock gate's enable stuck on
     - power only
   * - top 13
     - a reset value of the crossbar's capture schedule inverted
     - one extra capture into a spine input register right after reset, which is captured again before any use
   * - top 92
     - the lane's up-link register loads every cycle
     - the spine samples the up-link only in the cycle after a read that is due, when the register holds that read
   * - top 93, top 109, lane 101, lane 103
     - the product valid flag stuck at 1
     - the accumulators also add between groups, but every group starts from its initial value, and ``mac_last`` comes only with ``mac_en``
   * - lane 26
     - bit 11 of one cell's held accumulator stuck at 1
     - the mutated input is the accumulator's held value, used only in cycles without a step, and the next step is always a first step that takes the initial value; a copy with the bit set in every cell passed all runs

The bench was extended for these (commit e232be9): carry and wrap tiles, a check that every accumulator bit of every cell rises and falls within a group, and the issue timing bounds.
The signoff runs after commit 10d965b give the current counts.
