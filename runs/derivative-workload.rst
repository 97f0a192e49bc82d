Derivative's workload over all 64 registers
===========================================

The testbench's workload run (``+test=workload``) is the sustained stream of 28 ``TMMA`` instructions with 42 ``LOAD`` and 14 ``STORE`` instructions between them.
It gives the rate (``cycles_per_tile``, at most 64) and the busy and idle windows that the power checks read.
Up to release 1.6 both blocks ran the same stream on registers 0 to 23.
On the derivative, whose banks are 128 x 64, the run therefore wrote and read bank addresses 0 to 47 only, and addresses 48 to 127 of every bank stayed untouched.

Bank words of a register
------------------------

By the bank map (Dittany-VRF plan, Register slices and bank map, and The 64-register derivative), word w of register r lies in bank (w div 2 + r) mod 4 at address 2r + (w mod 2).
Address a of the four banks therefore holds words h, h + 2, h + 4 and h + 6 of register a div 2, where h = a mod 2 is the half.
Every access that the stream makes moves both halves of its registers in all four banks of every lane.

.. list-table::
   :header-rows: 1

   * - access
     - registers
     - bank words moved in each lane
   * - ``LOAD``
     - ``vr``, written
     - addresses 2 vr and 2 vr + 1 of all four banks, by the two transfers of each beat
   * - ``STORE``
     - ``vr``, read
     - the same, by the two transfers of each beat
   * - ``TMMA`` A read
     - ``va``, read
     - addresses 2 va + h of all four banks, halves h = 0 and 1
   * - ``TMMA`` strip reads
     - ``vb``, read
     - addresses 2 vb + e of all four banks, e = 0 in groups 0 and 1 and e = 1 in groups 2 and 3 (transposed, by beat instead)
   * - ``TMMA`` write-back
     - ``vd`` to ``vd`` + 3, written
     - addresses 2 (vd + m) + h of bank (m + g) mod 4, over the four groups g

Every address 0 to 127 of every bank is written and read when each of the 64 registers is written at least once (by a ``LOAD`` or as part of a ``TMMA`` destination group) and read at least once (by a ``STORE`` or as a ``TMMA`` source).
The initial-value reads of a destination group also read its banks, but they are not counted, so a destination group counts as written only.

Draw on the derivative
----------------------

The stream keeps its order of instructions, its edges and its transposed ``TMMA`` at every fourth place.
Each operand pair is loaded three ``TMMA`` instructions ahead, both registers after an even k and one after an odd k, and a ``STORE`` after each odd k reads one register of the previous ``TMMA``'s group, as before.
On the derivative ``TMMA`` k accumulates into group k mod 16 and takes its pair from operand group g(k mod 16).

.. list-table::
   :header-rows: 1

   * - k mod 16
     - 0 to 7
     - 8 to 15
   * - operand group g
     - 1, 3, 5, 7, 9, 11, 13, 15
     - 12, 14, 0, 2, 4, 6, 8, 10

``TMMA`` 0 to 15 read registers 4g and 4g + 1, and ``TMMA`` 16 to 27 read 4g + 2 and 4g + 3 of the first twelve groups of the table.
Groups 4, 6, 8 and 10 are left out of the second pass, and each of them is stored twice, because the ``STORE`` after odd k reads register 4 ((k - 1) mod 16) + 2 for k below 16 and that register plus 1 above.
The destinations of ``TMMA`` 0 to 15 write every group.
No operand group is the destination of ``TMMA`` k - 4 to k, so no reload waits on the scoreboard and the rate does not change.
The derivative loads all 64 registers before the stream and stores all 64 after the idle window, where the 32-register block keeps registers 0 to 23.

The 32-register block's draw is unchanged.
A scratch copy of the testbench that prints every instruction word taken with its edge, and every input that the testbench drives at every edge, gave identical output before and after the change (132 words and 4,223 edges), both in Verilator as sign-off builds it and in the simulator.
On the derivative the same copy shows the same opcodes at the same edges before and after, with only the register fields changed.

Check
-----

In the derivative's workload run the testbench notes every instruction that the model takes in the stream, marks the bank words of its registers by the map above, and prints the count.
It fails unless all 512 bank words of a lane (4 banks x 128 addresses) are both written and read.
It also fails if the number of instructions that it noted differs from the number that the model took.
It reads nothing inside the design, so it checks the stimulus against the plan's map and not the banks' pins.

Release 1.6's draw, run on the derivative with the new check in the simulator::

  stream bank words in each lane: 192 of 512 written, 192 of 512 read, from 84 instructions
  ERROR cycle 2322 (2730.672 ns): stream misses 320 written and 320 read bank words, the first at bank 0 address 48 (v24 half 0)
  BENCH FAIL (1 errors)

The same draw limited to registers 0 to 47 (``tests/cases/workload_draw_48.patch``, twelve groups in turn with the operand group six ahead) in Verilator::

  FIGURE cycles_per_tile 64.00
  stream bank words in each lane: 384 of 512 written, 384 of 512 read, from 84 instructions
  ERROR cycle 3122 (3671.472 ns): stream misses 128 written and 128 read bank words, the first at bank 0 address 96 (v48 half 0)
  BENCH FAIL (1 errors)

With the second pass reading 4g and 4g + 1 again, the check failed on reads alone (512 written, 368 read, first miss at bank 0 address 12, v6 half 0).
The committed draw gives::

  FIGURE cycles_per_tile 64.00
  FIGURE busy_start_ns 1940.400
  FIGURE busy_end_ns 3671.472
  stream bank words in each lane: 512 of 512 written, 512 of 512 read, from 84 instructions
  FIGURE idle_start_ns 3690.288
  FIGURE idle_end_ns 4866.288
  6463 clk cycles
  BENCH PASS

Results
-------

The sign-off runs ``signoff run signoff/vrf_lane.toml --only design,bench`` and ``signoff run signoff/vrf_lane_r64.toml --only design,bench`` were made before the change (at 8a500c1) and after it (at c334191).
All four passed the design check and all twelve bench runs with BENCH PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - 32 registers, before
     - 32 registers, after
     - derivative, before
     - derivative, after
   * - ``cycles_per_tile``
     - 64.00
     - 64.00
     - 64.00
     - 64.00
   * - ``busy_start_ns``, ``busy_end_ns``
     - 999.600, 2,730.672
     - 999.600, 2,730.672
     - 999.600, 2,730.672
     - 1,940.400, 3,671.472
   * - ``idle_start_ns``, ``idle_end_ns``
     - 2,749.488, 3,925.488
     - 2,749.488, 3,925.488
     - 2,749.488, 3,925.488
     - 3,690.288, 4,866.288
   * - bank words of a lane written and read in the stream
     - not counted
     - not counted
     - 192 of 512 (release 1.6's draw with the new check, simulator)
     - 512 of 512
   * - workload run, cycles
     - 4,223
     - 4,223
     - 4,223
     - 6,463
   * - all twelve runs, simulation time
     - 2.66 s
     - 2.46 s
     - 3.40 s
     - 2.57 s

The derivative's busy window is 940.8 ns later, because 40 more registers are loaded before it, and it keeps its length of 1,731.072 ns, as does the idle window of 1,000 cycles.
The derivative's ``cycles_per_tile`` was also 64.00 at seeds 2 to 6, with every bank word reached.
The bound checks (``make check-bound_checks``) pass on the workload run of both blocks in the simulator.
The derivative's power on the workload is to be measured again by the sign-off runs, and this record gives no power figure.

Not checked
-----------

- The mutant, gate-level and power checks of sign-off, and the own idle-power check, were not run on the new stream. Sign-off's coverage check of the derivative's lane configuration was run after the change and passed with 117 of 117 lines and 41 of 41 branches.
- The banks' own pins are not observed, so the check shows that the stimulus reaches every bank word by the plan's map, not that the RTL's addresses do. The stores' data checks cover the RTL's side only as far as they go.
- The draw's freedom from scoreboard waits was reasoned from the schedule and seen as unchanged edges at seed 1, not proved.
- The draw is tied to 16 groups and 28 ``TMMA`` instructions. Another stream length would need another draw, which the check would show.
- The bad inputs were run from scratch copies and a patch, and no make target runs them.
- The derivative's power figures and the open item on bank addresses 64 to 127 in the README and the release notes describe release 1.6's stream.
