Second-level adder cases at positions 2 to 18
=============================================

Each multiply-accumulate cell reduces the product's two rows and the addend to a sum row and a carry row, and adds those in the Kogge-Stone prefix adder.
Level 2 of that adder (distance 2) merges at position p the first level's group propagate at p with its group generate at p - 2.
From bit 16 up the two rows follow from the addend alone, and the carry case of the tiles run covers positions 19 to 30 in every cell (run record Mutant survivors, section Top of the derivative and the second-level generate).
Below that the bits p down to p - 3 of the two rows also depend on the product's rows, so a case has to be built from the cell's own reduction and not from the addend.

Operands
--------

The adder case runs after the carry case in the tiles run.
It loads A, B and D and two groups of initial values, runs ``TMMA`` with B and ``TMMA.T`` with D, and stores both groups.
At 32 registers the groups are v0 to v3 and v4 to v7 and the operands v16 to v18, and at 64 registers the same registers plus 32.

.. list-table::
   :header-rows: 1

   * - operand
     - step 15
     - steps 0 to 14
   * - A(i, 15)
     - 95, 115, 83 or 111 by i mod 4
     - any value (7i + 13k + 1)
   * - B(15, j)
     - 101, 117, 121, 87, 109, 89, 111 or 79
     - 0
   * - D(j, 15), read transposed
     - 73, 75, 97, 99, 105, 107, 113 or 115
     - 0

Each element therefore adds fifteen zero products and then one odd product between 6,059 and 13,915.
A zero product with column operand 0 always has the same rows (0x7E00 and 0x0200), and the accumulator holds the initial value until step 15.
Bits p down to p - 4 of the addend set the adder's inputs at bits p down to p - 3, so windows five bits apart can be chosen on their own.
For each element the bench takes the lowest positions that its cell still lacks, five apart, and picks for each the lowest window value that decides the term with the rows of step 15 and does not decide it with the rows of a zero product.
Bits 31 to 20 of the initial value hold the element's index.
The term is then decided at step 15 only, so no later step can take the wrong sum back.
Every cell has eight elements (four groups in each instruction), and five suffice for positions 3 to 18.

Coverage rule
-------------

The term decides the merge when the first level's generate at p - 2 and propagate at p are true and its generate at p is false.
Cleared at such a step, it does not take the carry out of bit p away in a uniform way.
When bit p + 1 of the adder's inputs does not propagate, the sum loses 2^(p+1), and when it does, the sum gains 2^(p+1).
A run of propagating bits above p also changes bits p + 5, p + 9 and so on up to its end, because the prefix tree reaches those positions through the same node.
Two decided steps in one group can therefore cancel or add, and the odd-count rule of the upper band does not hold here.

The bench counts a pair of cell and position as covered when the cell, replayed by the bench over all 16 steps with that term cleared, ends on a sum other than the expected one.
The replay follows the cell's Booth rows, carry-save reduction and prefix adder bit for bit, and only elements with at least one decided step at p are replayed.
Its fault-free sum is compared with the plain product sum of every element, and a difference fails the run.
The run fails unless every cell of every lane is covered at every position from 3 to 18, and prints::

   adder level 2 case: 1024 of 1024 pairs of cell and position covered, positions 3 to 18 in 64 cells; position 2 decided by 0 elements

Position 2 cannot be covered.
Bit 0 of the cell's carry row is the constant 0, so the generate at bit 0, and the first level's generate at 0 that passes it on, are never true, and the term at position 2 is 0 for every input.
``make check-adder_level2-proof`` proves the cell with that term cleared equal to the cell as written, through a netlist of the changed cell that is proved against both versions of the RTL, in 3 s.
The same proof with the term at position 3 cleared fails against the cell as written, first at ``sum[4]``.
The bench still counts the elements that decide position 2 and requires position 2 as well if any does.

Runs with the term cleared
--------------------------

``tests/cases/adder_level2_term.patch`` clears the term at one position in every cell of every lane, and ``make check-adder_level2-test`` applies it to a scratch copy of the RTL for each position from 2 to 18 in turn.
Each copy runs the tiles run whole and with the adder case alone in place of the tiles, at both register counts, in the simulator (68 runs, 14 s).
Every run from position 3 to 18 fails on a store, and every run at position 2 passes.
The whole run mostly fails first in the tile cases, which already reach many of these positions once all 64 cells carry the fault, so the runs of the case alone are the ones that show the case.
The table gives six of the positions, and the target prints all 68 results.

.. list-table::
   :header-rows: 1

   * - position
     - tiles run, 32 registers, first error
     - adder case alone, 64 registers, first error
   * - 2
     - passes
     - passes
   * - 3
     - cycle 1488, STORE v0, beat 0, byte 4: expected f9, seen 09
     - cycle 317, STORE v32, beat 0, byte 0: expected 10, seen 00
   * - 7
     - cycle 236, STORE v0, beat 0, byte 9: expected 00, seen 01
     - cycle 317, STORE v32, beat 0, byte 1: expected 42, seen 43
   * - 10
     - cycle 236, STORE v0, beat 0, byte 2: expected 00, seen 08
     - cycle 317, STORE v32, beat 0, byte 21: expected 88, seen 80
   * - 15
     - cycle 3053, STORE v4, beat 0, byte 6: expected 00, seen fc
     - cycle 317, STORE v32, beat 0, byte 2: expected 00, seen 01
   * - 18
     - cycle 862, STORE v8, beat 0, byte 3: expected 80, seen 08
     - cycle 317, STORE v32, beat 0, byte 2: expected 00, seen 88

``tests/cases/adder_level2_term_one_cell.patch`` clears the term in one cell of one lane, which plusargs name, and ``make check-adder_level2-cells`` runs the adder case alone for each of the 64 cells and 16 positions at both register counts (2,048 runs and two with no cell named, two at a time, 3 min 40 s).
All 2,048 fail on a store, and both runs with no cell named pass.

With D left without its row 15 (a scratch copy of the case), the second instruction adds only zero products and the count fails at both register counts, with 25 cells reported before the run stops::

   adder level 2 case: 988 of 1024 pairs of cell and position covered, positions 3 to 18 in 64 cells; position 2 decided by 0 elements
   ERROR cycle 6162 (7246.512 ns): adder level 2 case: cell (0,1) of lane 0 misses positions 00000000000100000 (18 down to 2)

Run times
---------

Both blocks' bench runs were run with ``signoff run signoff/vrf_lane.toml --only design,bench`` and ``signoff/vrf_lane_r64.toml``, before the case (commit 8a500c1) and with it (commit fccfffe), and each ends in BENCH PASS in all twelve runs.
The run times are the runs' own times, run again back to back from the four built benches, on a machine shared with other work.

.. list-table::
   :header-rows: 1

   * - figure
     - 32 registers, before
     - 32 registers, after
     - 64 registers, before
     - 64 registers, after
   * - tiles run, cycles
     - 6,178
     - 6,765
     - 6,178
     - 6,765
   * - tiles run, best of five
     - 0.118 s
     - 0.134 s
     - 0.109 s
     - 0.152 s
   * - all twelve runs, best of three
     - 1.89 s
     - 1.90 s
     - 2.69 s
     - 2.27 s
   * - bench check, build included
     - 103 s
     - 120 s
     - 89 s
     - 121 s

The bench check's time is mostly the build, and its spread follows the load of the machine more than the case.

Not checked
-----------

Position 2 has no case and its cleared term survives every run, as the proof above says it must.
The operands give each element one nonzero product, at step 15, so the case does not show a decided term followed by further nonzero products.
The bench's cell model is a second copy of the reduction and the adder, and only the fault runs above show that it agrees with the RTL.
Each fault run clears one term, in all cells or in one, and no two faults were run together.
The fault runs use the simulator and not the sign-off's Verilator build, which ran only the fault-free bench.
The adder case adds to the tiles run only and was not run in the sign-off's gate-level, coverage or mutant checks.
