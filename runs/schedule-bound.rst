Static drop at the schedule's bound
===================================

The limits count each 64 x 64 bank at 1.412 mW at 1.0 GHz in power and drop, the specification's 1.2 mW scaled with the clock.
A bank whose ports are clocked in every cycle that the schedule allows draws 1.68 mW at 1.0 GHz (the design review, row F5), so the drop of the 32-register block was run once at that figure, as an analysis outside sign-off.
The configurations in runs/schedule-bound/ are the 1.0 GHz sign-off configurations of the 32-register lane and top with a limits file whose bank figure is 1.68 mW, and whose top counts each lane at the lane's own power from the lane's run at that figure.
Both ran ``--only power,ir`` on the layouts of the 1.5 sign-off runs, which are those of release 1.4 apart from the four bank names.

.. list-table::
   :header-rows: 1

   * - level
     - bank figure
     - power on the workload at TT
     - static drop, worse rail (limit)
     - from
   * - ``vrf_lane``
     - 1.412 mW
     - 12.84 mW
     - 0.20% (1%)
     - sign-off of ``vrf_lane_1ghz``
   * - ``vrf_lane``
     - 1.68 mW
     - 13.91 mW
     - 0.23% (1%)
     - ``vrf_lane_1ghz_schedule_bound``
   * - ``dittany_vrf``
     - 1.412 mW
     - 56.85 mW
     - 1.00% (2%)
     - sign-off of ``dittany_vrf_1ghz``
   * - ``dittany_vrf``
     - 1.68 mW
     - 61.14 mW (lanes 4 x 13.913 mW, spine 5.49 mW)
     - 1.08% (2%)
     - ``dittany_vrf_1ghz_schedule_bound``

At the schedule's bound the drop stays within each level's share, 0.23% of 1% in the lane and 1.08% of 2% at the top, and the block's power within the grade's goal of 82.3 mW.
The figures are estimates, because the banks have a typical view only, and the top's run took the lanes' power as a fixed figure from the lane's run, not from the lane's report, since a run with ``--only`` leaves no report that the top may read.

The derivative counts each 128 x 64 bank at 2.824 mW at 1.0 GHz.
Its banks are clocked by the same schedule, so by the same rule that sets its limit, power at most in proportion to the rows, its own schedule's bound is twice 1.68 mW, 3.36 mW a bank.
The derivative's limit is therefore 0.536 mW (16%) under its schedule's bound, the same share as the 32-register block's 1.412 mW under 1.68 mW, and no drop was run for the derivative at 3.36 mW.
