Lane clock gates behind the lane gate and the failed proof
==========================================================

The lane runs on one clock gate at its clock pin, and most of its registers load under enables of their own.
Synthesis can turn those enables into ICGx1 gates behind the pin gate, but the project's setting leaves them out, because the first lane netlist with such gates failed its equivalence check at ``up_data[0]`` (run record Lane clock gates inferred by synthesis).
This run finds why.

Runs
----

The netlists with gates were synthesized by the project's synthesis script with one change, that gates may go behind a clock gate of the RTL, and those without gates by the script as it stands.
Both map at SS to RVT cells under the lane constraints of the ``func`` mode, with ICGx1 gates of at least 4 bits, on 4 threads.
The frozen RTL is that of commit 6721cd3.
Every netlist was compared straight from synthesis, without placement or scan, by the project's equivalence job with 4 threads and a waveform of the first difference.
The tool lines of every row are kept with the tool notes in tools/ (the excerpt on the lane trace).

.. list-table::
   :header-rows: 1

   * - lane netlist
     - cells
     - gates inferred
     - reference
     - equivalence
   * - frozen RTL, with gates
     - 13,719
     - 588 for 4,032 bits
     - frozen RTL
     - equivalent
   * - same, with registers paired one to one
     - 13,719
     - 588
     - frozen RTL
     - no answer (not a pass)
   * - early draft, with gates (the first run's netlist)
     - 13,758
     - 607 for 4,160 bits
     - later draft
     - not equivalent at ``up_data[0]``
   * - early draft, with gates
     - 13,758
     - 607
     - early draft
     - equivalent
   * - early draft, without gates
     - 21,525
     - 0
     - later draft
     - not equivalent at ``up_data[0]``
   * - early draft, without gates
     - 21,525
     - 0
     - early draft
     - equivalent

Cause
-----

The failed check compared two versions of the lane RTL.
Its netlist was synthesized from an early draft of ``vrf_lane.sv``, in which ``route_destination`` takes ``read_destination`` in every cycle out of reset.
Its reference was written from a later draft, in which ``route_destination`` returns to none in a cycle without a bank read, so that the spine can send the read fields to every lane and the read enables to the reading lane alone.
The frozen RTL has the later form.
Neither draft is in the repository's history, and both were recovered from copies kept from the first lane runs.
The early draft synthesized again gave the first run's netlist byte for byte (13,758 cells, 607 gates, 2 ps to spare on the estimate), and a reference written from the later draft is identical to the first run's reference.

The gates play no part.
The early draft synthesized without gates fails against the later draft at the same output and the same suspect register, and each netlist of the early draft is proved against its own RTL.
Every job variant of the first run failed because each one compared the same mismatched pair, and the 16-bit test design passed because it had no mismatch.
The first run's 19 extra gates sat on the down-link register, which both drafts loaded under an enable and the frozen RTL loads every cycle.

Synthesis is not at fault and neither is the checker.
The frozen RTL synthesized with gates behind the lane gate is proved equivalent by the project's job.
With registers paired one to one the checker gives no answer on it, because the 588 gate latches have no partner in the RTL, and a run that gives no answer is not counted as a pass.

Trace
-----

With registers paired the checker gave a trace of five rising clock edges for the first run's pair.
The trace's inputs and the banks' read data (the banks are boxes in the check) were applied in the simulator to the gated netlist of the early draft, with the kit's cell models and its latch model of ICGx1, timing checks off, and to the RTL of both drafts and of the freeze.
Every design started from an unknown state.
Inputs change 2 ns after each clock step, so each edge samples the values of the step before it, as the trace does.

.. list-table::
   :header-rows: 1

   * - edge (trace step)
     - ``ctl_rd_en``, ``ctl_rd_dest`` before the edge
     - ``route_destination`` after, later draft and freeze
     - ``route_destination`` after, gated netlist
     - up-link gate enable after, gated netlist
     - ``up_data[1:0]`` after, later draft and freeze
     - ``up_data[1:0]`` after, gated netlist
   * - 1 (1)
     - 0000, 2
     - unknown
     - unknown
     - unknown
     - unknown
     - unknown
   * - 2 (3)
     - 1000, 3
     - 0
     - bit 1 unknown, 2 in the early draft's RTL
     - 0
     - unknown
     - unknown
   * - 3 (5)
     - 0000, 3
     - 3
     - 3
     - 1
     - unknown
     - unknown
   * - 4 (7)
     - 1000, 3
     - 0
     - 3
     - 1
     - 10
     - 10
   * - 5 (9)
     - 1000, 3
     - 3
     - 3
     - 1
     - 10 (held)
     - 11 (loaded)

The trace sets ``ctl_rd_dest`` to the up-link in cycles where ``ctl_rd_en`` is 0, as the spine does for a lane that does not read.
The first register to differ is ``route_destination`` after edge 2, which points at the initial-value register in the early draft and at none in the later one, and which does not reach a port within the trace.
The difference that reaches ``up_data`` starts at edge 4, before which ``read_enable`` holds the 0000 that it took at edge 3.
The later draft clears the route there, while the early draft keeps it at the up-link.
The netlist's gate ``clockgate$_1``, whose enable is ``route_destination == 3`` and which drives ``up_link[6:0]``, stays open and passes edge 5, so the up-link loads the word of step 8 and ``up_data[0]`` rises.
The later draft and the freeze hold the word of edge 4.
The gated netlist's ``up_data`` matches the checker's netlist column word for word from edge 4 on, and the early draft's RTL and its netlist without gates give the same words as the gated netlist at every step.
Three random two-state starts gave the values of the table from edge 4 on.

The reset plays no part.
``rst_n`` is low only in the clock-high phase after edge 3 and is high again before edge 4, so no edge samples it and the lane reset register stays high from edge 1 on in every run.
The first run's reading of the trace as crossing a reset was mistaken.

The early draft held an assertion that a destination comes only with a bank read (``destination_read``), and the trace breaks it at edges 2 and 4.
The later draft dropped it and made the case legal by clearing the route.
Other lane assertions also fire in the replay (``read_write_apart``, ``load_slot_pair``, ``read_to_destination``), because the checker's inputs are free and keep none of the lane interface's rules.

Spine
-----

Since synthesis is not at fault, no pattern of register, enable and reset was sought among the spine's gates.
The current top synthesis has 84 inferred gates in the spine for 524 bits.
The top's equivalence check was run again on the current placed netlist with the lanes as boxes and the project's job for two clocks, and it proved the netlist equivalent.
With two clocks that job leaves glitches on clocks and resets unchecked.

Not checked
-----------

The gated lane netlist of the frozen RTL was not taken through placement, scan stitching, the clock tree, timing, power or sign-off, so the setting without gates behind the lane gate stays for this release.
The two drafts are not in the repository, so the rows of the early draft can't be run again from a clone, and the testbench and the converter of the trace were kept in a build folder and not committed.
The checker's reference column shows ``up_data`` at 0 after edge 5, where the later draft in simulation holds the word of edge 4.
This was not followed further, because the two designs part at edge 5 either way.
The plan (Clocks, resets and modes, Clock gating) gives the reason for the setting that stands.
