Sign-off runs of release 1.8
============================

A clean checkout of commit 364a72b with an empty build folder ran ``make signoff``, ``make handoff``, ``make VARIANT=r64 handoff``, ``make release`` and ``make digests`` in one sequence, from 11:52 on the day of the release (excerpts ``runs/excerpts/signoff-1_8.txt`` and ``runs/excerpts/release-1_8.txt``).
``make signoff`` built the four levels from the sources, ran the whole sign-off of each block's lane and top at both grades with ``--record``, all eight SIGNOFF PASS, and every own check of both blocks at both grades passed.
It took 5,786 s.

Before the sequence
-------------------

The eight configurations did not all pass on main's build at 364a72b before the sequence started.
On main's build at ca227a8 the 32-register lane and top passed their whole runs at both grades, and the block's own checks then failed the flat ``clk`` skew::

   clock_skew FAIL clk skew 108.2 ps (limit 100), insertion 443.1 to 551.3 ps (limit 595) over 21047 registers

The spine's delay chain had ended 13.1 ps past the lanes' mean, and commit 364a72b takes such a last cell out again (run record Store port of release 1.8).
The derivative's block had not yet been run there.
The layouts of 364a72b were then checked by ``--only slack,clocks,electrical`` runs of both 1.0 GHz tops (+55.2 and +42.0 ps of setup) and by the flow's own timing, and the sequence was started on them, so the derivative's lanes and both tops at 364a72b were first signed off in the sequence itself.
The sequence's layouts equal those of the checks before it: the 32-register top's flow figures and trimmed cells repeat exactly.

Own checks
----------

::

   flat_timing PASS setup WNS +53.3 ps (lsu_st_ready to u_spine.u_store.filled_q[5]$_SDFF_PP0_/D, 0 endpoints under 0),
   hold WNS +31.9 ps (rst_n to u_spine.u_completion.cmpl_valid$_SDFF_PP0_/D, 0 endpoints under 0) at SS;
   hold WNS +0.3 ps (lsu_ld_data[249] to u_spine.u_load.beat_q[249]$_DFFE_PP_/D, 0 endpoints under 0) at FF; ...
   clock_skew PASS clk skew 88.7 ps (limit 100), insertion 444.2 to 532.9 ps (limit 595) over 21047 registers
   flat_timing PASS setup WNS +45.1 ps (lsu_st_ready to u_spine.u_store.shown_q[45]$_SDFF_PP0_/D, 0 endpoints under 0),
   hold WNS +31.8 ps (lsu_st_ready to u_spine.u_store.moved_q[0]$_SDFF_PP0_/D, 0 endpoints under 0) at SS;
   hold WNS +8.0 ps (scan_in[21] to u_spine.u_load.beat_q[19]$_DFFE_PP_/SI, 0 endpoints under 0) at FF; ...
   clock_skew PASS clk skew 80.7 ps (limit 100), insertion 467.8 to 548.5 ps (limit 595) over 21150 registers

The first two lines are the 32-register block at 1.0 GHz, the last two the derivative at 1.0 GHz.
The 32-register block's flat hold at FF, +0.3 ps on the load port, meets the limit but not release 1.7's +5.0 ps (release notes, section Release 1.8).
Hold buffers (3.0% and 2.3% of the tops' cell area), SLVT share, idle power (1.7% of full load in both blocks), tap spread, scan shift, reset_x, bound checks, the cell test, spares, the bank gate proof and the floorplan checks passed for both blocks.

Release runs
------------

``make handoff`` and ``make VARIANT=r64 handoff`` built and read back every hand-off view of both blocks, the new budget report of the shift mode among them, and ``make release`` then ran the release runs of all eight configurations at 364a72b: SIGNOFF PASS in all eight, the record check included.
``make digests`` gave the digests in the release notes; every level's digest differs from release 1.7's, since the lanes' constraints and the spine changed.
The whole sequence took from 11:52 to 14:49.

.. list-table:: Release runs (``signoff run --release``) at 364a72b
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold at SS, FF
     - power at TT
     - mutants, all and control
   * - ``vrf_lane``
     - SIGNOFF PASS
     - +181.2 ps
     - +43.2, +12.2 ps
     - 10.992 mW
     - 30, 18
   * - ``vrf_lane_1ghz``
     - SIGNOFF PASS
     - +105.2 ps
     - +43.2, +12.2 ps
     - 12.838 mW
     - 30, 18
   * - ``dittany_vrf``
     - SIGNOFF PASS
     - +190.0 ps
     - +37.9, +7.5 ps
     - 49.024 mW
     - 28, 17
   * - ``dittany_vrf_1ghz``
     - SIGNOFF PASS
     - +55.2 ps
     - +37.9, +7.5 ps
     - 57.295 mW
     - 28, 17
   * - ``vrf_lane_r64``
     - SIGNOFF PASS
     - +183.0 ps
     - +52.8, +18.2 ps
     - 14.955 mW
     - 30, 16
   * - ``vrf_lane_r64_1ghz``
     - SIGNOFF PASS
     - +96.3 ps
     - +52.8, +18.2 ps
     - 17.503 mW
     - 30, 16
   * - ``dittany_vrf_r64``
     - SIGNOFF PASS
     - +179.2 ps
     - +37.2, +10.7 ps
     - 65.182 mW
     - 26, 20
   * - ``dittany_vrf_r64_1ghz``
     - SIGNOFF PASS
     - +42.0 ps
     - +37.2, +10.7 ps
     - 76.310 mW
     - 26, 20


Not run
-------

The eight configurations did not each pass on main's build at 364a72b before the sequence, as set out above.
CI ran locally in clean clones with an empty home folder and passed, in 1,176 s at ae677a9 and in 863 s at 3d024ab.
