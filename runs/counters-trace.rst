Counters run: strip_landing fails in the four-state simulator
=============================================================

Each lane takes a strip command and its down-link word on one edge of its gated clock, holds them in ``strip_enable`` and ``down_link``, and writes the word into ``strip`` on the next edge.
The assertion ``strip_landing`` in ``vrf_lane.sv`` checks this on the lane clock, by comparing the strip row two edges after the command with ``$past(dn_data, 2)``.
In the simulator the testbench's counters run failed this assertion 64 times, 16 in each lane from 4,191.852 ns to 4,251.828 ns, while its own checks passed, and the same run passed in Verilator as sign-off builds it.
The lane clock is gated like the clocks that synthesis is about to add behind the lane gate, so the cause had to be found first.

Runs
----

All runs are of commit eaf92d5, with the clock at 1.176 ns and on 4 threads.
The simulator read the RTL lists of both levels, the testbench and the kit's sequential cell models as a library, with timing checks off, so the lane gate is the kit's ``ICGx2_ASAP7_75t_R`` with its latch primitive.
Verilator ran the bench as the sign-off bench check does (two-state, ``--x-initial unique`` and no random reset, so state that was never written reads as 0), with sign-off's own model of the same gate cell.
The trace came from probe modules bound into the testbench from outside it and from a VCD of lane 0 in each simulator between 4,186 and 4,198 ns.
The tool lines are kept with the tool notes in tools/ (the excerpt on the counters trace).

Simulator, counters, seed 1, RTL as committed::

  test counters, seed 1, clk period 1.1760 ns
  (64 failures of strip_landing, the first in u_lane0.g_strip_check[0].g_beat[0] at 4191852 ps)
  3873 clk cycles
  BENCH PASS

Verilator, sign-off bench, counters::

  test counters, seed 1, clk period 1.1760 ns
  3915 clk cycles
  BENCH PASS

Trace
-----

The lane clock is steady around the failure.
The enable and the gate latch stay at 1 from 4,186 to 4,198 ns, the gated clock rises in the same time step as every edge of ``clk``, and ``lane_reset_n`` stays high.
At each of the 3,371 edges of lane 0's clock in the run, the strip command, buffer, beat, reset and down-link word that the registers took were the same as the values that the assertion sampled before the edge.
There is therefore no race between the gated clock and its data, and the gate does not stop between these commands and their checks.

The table gives lane 0 at the edges of one strip of four beats, as the simulator ran it, and as the same run gave it with every register and memory starting at 0.

.. list-table::
   :header-rows: 1

   * - edge (ns)
     - ``clk_en``, gate latch
     - ``ctl_strip_we``, buffer, beat
     - ``dn_data[31:0]``
     - ``dn_data[31:0]``, state from 0
     - check of beat, ``==``
     - check of beat, ``===``
   * - 4,189.500
     - 1, 1
     - 1, 0, 0
     - all unknown
     - 82b90746
     -
     -
   * - 4,190.676
     - 1, 1
     - 1, 0, 1
     - all unknown
     - ffe6457d
     -
     -
   * - 4,191.852
     - 1, 1
     - 1, 0, 2
     - all unknown
     - 69006cbe
     - beat 0, unknown (fails)
     - beat 0, true
   * - 4,193.028
     - 1, 1
     - 1, 0, 3
     - all unknown
     - 7718f081
     - beat 1, unknown (fails)
     - beat 1, true
   * - 4,194.204
     - 1, 1
     - 0
     - all unknown
     - 7718f081
     - beat 2, unknown (fails)
     - beat 2, true
   * - 4,195.380
     - 1, 1
     - 0
     - all unknown
     - 7718f081
     - beat 3, unknown (fails)
     - beat 3, true

All 128 bits of each landed row and of the word sent two edges before were unknown, in the same places.
The unknown words start at the lane's up-link, which read unknown from the falling edge at 4,186.560 ns, and reach ``dn_data`` of every lane after the edge at 4,188.324 ns.
They are words of a register that the run never loaded (``v24``, read by ``TMMA.T v20, v24, v8``, tag 200, taken at 4,080.132 ns).
The bench's model marks such registers as unknown and judges no result that depends on them, which is why the bench passes.
With state from 0 the same run gives known words at every edge and passes, with the same 3,873 cycles.

In Verilator the same edges carry no strip, because its run of the same seed is not the same stimulus.
Both simulators' port values agree from cycle 3, once the reset has made the outputs known, to cycle 301, and differ from cycle 302, where the first instruction of the run is offered with its ``va`` and ``vb`` fields swapped.
The bench draws both fields in one call, ``request(OP_LOAD, vd, range(0, 31), range(0, 31))``, and the simulator evaluates a call's arguments left to right while Verilator evaluates them right to left, as a two-line test confirmed.
The streams then drift apart, so the run takes 3,915 cycles in Verilator and 3,873 in the simulator.
Verilator's run also reads registers that were never loaded, but as zeros, and all 436 strip checks of lane 0 compared equal there, 16 of them on all-zero words.

Cause
-----

The assertion is at fault.
Its ``==`` has an unknown result when either word holds an unknown bit (IEEE 1800-2017, Equality operators), and an unknown result of a property's expression counts as false, so the check fails whenever a strip carries a register that was never loaded, even though the row landed exactly as sent.
A two-state simulator can't produce that result, so Verilator and sign-off's bench check can't see it.
The RTL moves the word correctly, the clock gate and its wrapper play no part, and the testbench drives its inputs at the falling edge and may legally issue a TMMA on unknown registers.

Fix
---

``strip_landing`` compares the landed row with the word sent by ``===`` in place of ``==``, so unknown bits must land in the same places as they were sent and known bits must match.
The change is in the assertion alone, so neither synthesis nor the function of the lane changes.
The other assertions of the lane check control fields, and none of them failed in any run of this record with state from power-up unknown.
The changed check still fails on bad RTL.
With one bit of every strip row inverted it failed in the simulator from 949.620 ns in the counters run and from 612.108 ns in the workload run, and in every one of the 11 runs of Verilator's bench.
With the rows of each beat reversed it failed in the simulator at the same times, and that case was not run in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - as committed
     - with ``===``
   * - simulator, counters, seeds 1 and 2
     - 64 and 192 failures of ``strip_landing``
     - pass
   * - simulator, counters, seeds 3 to 8
     - 3, 4 and 8 pass; 5, 6 and 7 give 704, 320 and 64 failures
     - pass
   * - simulator, counters, seeds 1 and 2, state from 0
     - pass
     - not run
   * - simulator, workload, isa, tiles, hazards, phases, completions, reset_sweep, reset_traffic and random, seeds 1 and 2
     - pass
     - pass
   * - Verilator, sign-off bench, 11 runs
     - pass
     - pass
   * - Verilator, counters, seeds 1, 2, 5, 6 and 7, state from 0
     - pass
     - pass

Not checked
-----------

The change has not been through sign-off beyond its bench check, and the coverage, mutant and bound checks were not run on it.
The mutant check simulates without assertions, and the bound checks use the workload run, which passes with the change in the simulator.
The trace was taken in lane 0; the other lanes' failures came at the same edges and were not traced one by one.
The same-seed runs of the two simulators are different stimulus, so no Verilator run was compared edge for edge with the failing run; state from 0 in the simulator stands in for that comparison.
With random start values (``+verilator+rand+reset+2``) every Verilator counters run stopped at 2.000 ns on ``read_to_destination`` before and after the change, because ``lane_reset_n`` can start at 1 and the lane assertions are then live before the first reset.
This was not followed further.
The bench's dependence on the order of argument evaluation is a weakness of the testbench, which is locked, so it is listed here and not changed.
The IEEE 1800-2017 clauses on equality and on the truth of an unknown property result were not looked up for this record; the behaviour was seen in the trace.
