Dittany-VRF release 1.0
=======================

Release 1.0 of Dittany-VRF is built from commit 527d03a.
A clean checkout of that commit, with an empty build folder, ran ``make signoff``, ``make handoff`` and ``make release``, and both levels, ``vrf_lane`` and ``dittany_vrf``, give SIGNOFF PASS at the release bars of the sign-off command.
Every own check of the project passes on the same layouts, and signoff/pending is empty.
The runs are recorded in runs/signoff-527d03a.rst.

Signed off
----------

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
-----------

Nothing is open against a limit.
The following stand as written in the records:

- The DRC deck checks a sample of windows, 36 of the lane's 91 and 101 of the top's 504.
- Power, drop and the bank timing arcs rest on the banks' typical view, so those figures are estimates.
- The top's setup margin of +27.4 ps lies on the ``scan_in`` ports into the lanes; the functional paths have more.
- The lane's registers are gated only at the lane clock pin (runs/lane-clock-gating.rst).
- Seven mutant survivors remain in sign-off's counts, each caught by the bound checks on the RTL outside sign-off (runs/mutants.rst).
- The counters run of the testbench fails in the simulator outside sign-off on the lane assertion ``strip_landing``, and passes in sign-off's; the cause is not traced (runs/mutants.rst).
