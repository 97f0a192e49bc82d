Dittany-VRF releases
====================

Release 1.2
-----------

Release 1.2 of Dittany-VRF is built from commit 38f0067.
It keeps the function, the rate and the outlines of release 1.1.
Each bank port is now clocked through a gate of its own, enabled by that port's enable register, so a port is clocked only in the cycles that read or write it, and the block's power on the workload falls from 96.5 to 48.1 mW.
Both levels carry spare cells, 27 sets in each lane and 34 in the spine and its south band, so that the next release can be a change in the metal layers of this one.
A clean checkout of that commit, with an empty build folder, ran ``make signoff``, ``make handoff``, ``make release`` and ``make digests``, and both levels give SIGNOFF PASS at the release bars, with the power goals of this release met.
Every own check passes on the same layouts, and signoff/pending is empty.
The runs are recorded in runs/signoff-38f0067.rst, and the work behind the release in runs/bank-clock-gates.rst and runs/spares.rst.

.. list-table::
   :header-rows: 1

   * - item
     - ``vrf_lane`` 1.1
     - ``vrf_lane`` 1.2
     - ``dittany_vrf`` 1.1
     - ``dittany_vrf`` 1.2
   * - power at TT on the workload (goal)
     - 22.9 mW (23.0)
     - 10.8 mW (16.0)
     - 96.5 mW (97.0)
     - 48.1 mW (70.0)
   * - die area
     - 7,077.8 um2
     - 7,077.8 um2
     - 43,770.4 um2
     - 43,770.4 um2
   * - standard-cell area
     - 3,108.5 um2
     - 3,115.5 um2
     - 2,664.2 um2
     - 2,739.7 um2
   * - clock gates
     - 589
     - 597
     - 86
     - 86
   * - spare cells and their ties
     - 0
     - 270 and 27
     - 0
     - 340 and 34
   * - setup at SS, 5% OCV, extracted
     - +85.7 ps
     - +145.1 ps
     - +58.0 ps, flat +58.1 ps
     - +67.2 ps, flat +71.8 ps
   * - hold at FF
     - +12.5 ps
     - +9.8 ps
     - +8.4 ps, flat +8.5 ps
     - +11.4 ps, flat +10.0 ps
   * - ``clk`` skew, flat
     -
     -
     - 57.9 ps
     - 80.3 ps
   * - hold buffers, share of cell area
     - 4.1%
     - 3.5%
     - 4.7%
     - 7.1%
   * - idle power, share of full load
     -
     -
     - 2.5%
     - 2.8%
   * - static IR drop, worse rail
     - 0.46%
     - 0.17%
     - 1.78%
     - 0.84%
   * - DRC
     - 0 markers
     - 0 markers
     - 0 markers
     - 0 markers

Base for a change in metal alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A change in metal alone must start from the released layouts.
``make digests`` hashes each level's final DEF as written and its GDS with the time stamps of the library and cell records left out (``scripts/layout_digest.py``).

.. list-table:: Content digests (SHA-256) of the release layouts
   :header-rows: 1

   * - file
     - digest
   * - ``build/vrf_lane/final.def``
     - ``6ab3e823d43d35ed0b7b1588b0097875fa444149256e4f81058963a16ad9b308``
   * - ``build/vrf_lane/final.gds``
     - ``f304a9f5d8e7f3afb5031c95ba2ea5efcba585ee0af5d867f1bce59b49a2aa64``
   * - ``build/dittany_vrf/final.def``
     - ``5e9d5fa77013340028c0f48d0f7e055a73f7e26529ec13dad11fc9c383ef1c8c``
   * - ``build/dittany_vrf/final.gds``
     - ``9f67a38d2869134ca13bd910af2476e0e53747b69f79908408c967d3cfdd54ab``

The release run and a second build of commit 38f0067 from another clean checkout (``make digests`` alone) gave these same four digests, as did the runs with ``--record`` at commit 6d43251, whose layout inputs are the same.
The raw GDS files of the two clean builds differ, in their time stamps alone.

A change that takes a spare must first clear dont_touch on the spare cell and on its tie net, because the database refuses to rewire either while it is set (doc/plan.rst, section Spare cells).

Open, or noticed and left alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Nothing is open against a limit or a goal.
The following stand as written in the records:

- The spare cells serve no function until a change connects them, which the requirements' rule that every cell serves the function does not foresee, and a spare flop taken into use is a plain flop outside the scan chains (doc/design_review.rst, row B5).
- The bank ports are clocked about 50 ps ahead of the flops for their 50 ps input hold, so they are the earliest sinks of ``clk`` and set the flat skew, 80.3 ps against 57.9 ps in 1.1; the flops alone lie within 30.0 ps.
- The top's hold buffers rose from 4.7% to 7.1% of its cell area, mostly on the spine registers that capture the lanes' outputs, because the spine's tree follows the lane view's latest register, which moved 11 ps later at FF. Building the spine to the lanes' mean arrival was not tried.
- Most of the lane's hold buffers serve scan links between flops under different clock gates, as in 1.1; stitching the chains by gate group was not tried.
- The proof of the gated bank has no delays and models the wrapper's ICGx2, not the SLVT ICGx5 that the tree stage puts in its place; sign-off's equivalence check covers the routed lane against the RTL.
- Bank contents are not kept across a scan load, as in 1.1.
- The DRC deck checks a sample of windows, 36 of the lane's 78 and 90 of the top's 448.
- Power, drop and the bank timing arcs rest on the banks' typical view, so those figures are estimates.
- The static drop depends on the block's phase on the core's bump array (doc/integration.rst, Power).

Release 1.1
-----------

Release 1.1 of Dittany-VRF is built from commit e485b42.
It keeps the function and the rate of release 1.0 and recovers power and area in the lanes.
Synthesis turns the lane registers' enables into 588 clock gates behind each lane's own gate, and the lane and top outlines are derived again from the smaller lane at 54% start utilization.
A clean checkout of that commit, with an empty build folder, ran ``make signoff``, ``make handoff`` and ``make release``, and both levels give SIGNOFF PASS at the release bars, with the power goals of this release met.
Every own check passes on the same layouts, and signoff/pending is empty.
The runs are recorded in runs/signoff-e485b42.rst, and the work behind the release in runs/lane-gates-1-1.rst.

.. list-table::
   :header-rows: 1

   * - item
     - ``vrf_lane`` 1.0
     - ``vrf_lane`` 1.1
     - ``dittany_vrf`` 1.0
     - ``dittany_vrf`` 1.1
   * - power at TT on the workload (goal)
     - 25.6 mW
     - 22.9 mW (23.0)
     - 107.6 mW
     - 96.5 mW (97.0)
   * - die area
     - 8,000.5 um2
     - 7,077.8 um2
     - 47,983.5 um2
     - 43,770.4 um2
   * - standard-cell area
     - 3,523.9 um2
     - 3,108.5 um2
     - 2,658.1 um2
     - 2,664.2 um2
   * - clock gates
     - 1
     - 589
     - 86
     - 86
   * - setup at SS, 5% OCV, extracted
     - +87.9 ps
     - +85.7 ps
     - +27.4 ps, flat +41.5 ps
     - +58.0 ps, flat +58.1 ps
   * - hold at FF
     - +8.2 ps
     - +12.5 ps
     - +7.2 ps, flat +7.2 ps
     - +8.4 ps, flat +8.5 ps
   * - ``clk`` skew, flat
     -
     -
     - 30.4 ps
     - 57.9 ps
   * - idle power, share of full load
     -
     -
     - 1.9%
     - 2.5%
   * - static IR drop
     - 0.46%
     - 0.46%
     - 1.83%
     - 1.78%
   * - DRC
     - 0 markers
     - 0 markers
     - 0 markers
     - 0 markers

Nothing is open against a limit or a goal.
The following stand as written in the records:

- The power goals are met with little room, 0.1 mW in a lane and 0.5 mW at the top. The banks' clocks draw 18.3 of a lane's 22.9 mW, because both bank clocks run in every cycle of a running lane. Gating them by the banks' own enables was not tried.
- The spine keeps its clock gates outside its two RTL gates, because gates behind them raised the flat skew to 88 ps and the top's hold buffers to 11.7% of its cells.
- The static drop now depends on where the block sits on the core's bump array. The block must be placed at the phase given in doc/integration.rst (Power).
- The DRC deck checks a sample of windows, 36 of the lane's 78 and 90 of the top's 448.
- Power, drop and the bank timing arcs rest on the banks' typical view, so those figures are estimates.
- Seven mutant survivors remain in sign-off's counts, each caught by the bound checks on the RTL outside sign-off (runs/mutants.rst).
- The counters run of the testbench failed in the simulator on the lane assertion ``strip_landing``, which compared words that a run of unloaded registers leaves unknown. The assertion now compares with ``===``, and the run passes in both simulators (runs/counters-trace.rst). The testbench still gives different stimulus for one seed in the two simulators, because it depends on the order in which a call's arguments are evaluated, and it is locked.

Release 1.0
-----------

Release 1.0 of Dittany-VRF is built from commit 527d03a.
A clean checkout of that commit, with an empty build folder, ran ``make signoff``, ``make handoff`` and ``make release``, and both levels, ``vrf_lane`` and ``dittany_vrf``, give SIGNOFF PASS at the release bars of the sign-off command.
Every own check of the project passes on the same layouts, and signoff/pending is empty.
The runs are recorded in runs/signoff-527d03a.rst.

Signed off
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - ``vrf_lane``
     - ``dittany_vrf``
   * - setup at SS, 5% OCV, extracted
     - +87.9 ps
     - +27.4 ps, flat +41.5 ps
   * - hold at FF
     - +8.2 ps
     - +7.2 ps, flat +7.2 ps
   * - static IR drop
     - 0.46%
     - 1.83%
   * - power at TT on the workload
     - 25.6 mW
     - 107.6 mW
   * - DRC
     - 0 markers
     - 0 markers
   * - die area
     - 8,000.5 um2
     - 47,983.5 um2

The hand-off views, their corners and their use are given in doc/integration.rst.

Limitations
^^^^^^^^^^^

Nothing is open against a limit.
The following stand as written in the records:

- The DRC deck checks a sample of windows, 36 of the lane's 91 and 101 of the top's 504.
- Power, drop and the bank timing arcs rest on the banks' typical view, so those figures are estimates.
- The top's setup margin of +27.4 ps lies on the ``scan_in`` ports into the lanes; the functional paths have more.
- The lane's registers are gated only at the lane clock pin (runs/lane-clock-gating.rst).
- Seven mutant survivors remain in sign-off's counts, each caught by the bound checks on the RTL outside sign-off (runs/mutants.rst).
- The counters run of the testbench fails in the simulator outside sign-off on the lane assertion ``strip_landing``, and passes in sign-off's; the cause is not traced (runs/mutants.rst).
