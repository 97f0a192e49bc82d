Dittany-VRF releases
====================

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
