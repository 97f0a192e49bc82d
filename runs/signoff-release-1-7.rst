Sign-off runs of release 1.7
============================

A clean checkout of commit 70df1fd with an empty build folder ran ``make signoff``.
It built the four levels, ran the whole sign-off of the 32-register lane and top at both grades with ``--record``, all four SIGNOFF PASS, and then the block's own checks, where ``check-flat_timing`` failed::

   flat_timing FAIL setup WNS +117.8 ps (u_lane1/step_strip_buffer$_DFF_P_/QN to scan_out[7], 0 endpoints under 0),
   hold WNS -0.1 ps (rst_n to u_spine.u_completion.cmpl_valid$_SDFF_PP0_/D, 1 endpoints under 0) at SS; ...

``check-clock_skew`` and ``check-tap_spread`` read the same flat run and failed on its exit status, with their figures inside the limits (95.5 ps of skew, 0.6 ps of spread), and ``make signoff`` stopped before the derivative.
Since release 1.7 ``rst_n`` reaches the handshake output registers through one gate, and the repair refers the ``clk`` ports' hold to a register ahead of the flat reference, so this path kept no margin at SS.
Repairing ``rst_n`` to the general hold margin moved the store port's setup at 1.0 GHz from +19.3 to +0.5 ps in the flow's own timing, through the hold delay that the changed repair put on ``lsu_st_ready``'s paths, so that was dropped.
Commit 3abaf1c instead puts one delay cell (HB1xp67) ahead of ``cmpl_valid``'s D pin in the top's eco stage, after routing, and the derivative's configuration lists no pin, so its layouts and the lanes' are built from unchanged inputs.

In the same checkout the derivative's block then ran ``make VARIANT=r64 signoff-block`` (lanes and top at both grades with ``--record``, and its own checks), on the layouts of 70df1fd.
The checkout was then moved to 3abaf1c, the 32-register top was laid out again (its eco stage and what follows), its two configurations ran with ``--record``, and the block's own checks at both grades passed.
``make handoff``, ``make VARIANT=r64 handoff``, ``make release`` and ``make digests`` followed there.

.. list-table:: Whole sign-off runs with ``--record``
   :header-rows: 1

   * - configuration
     - commit
     - verdict
     - setup at SS
     - hold at SS, FF
     - power at TT
     - mutants, all and control
   * - ``vrf_lane``
     - 70df1fd
     - SIGNOFF PASS
     - +184.3 ps
     - +42.3, +12.7 ps
     - 10.985 mW
     - 30, 18
   * - ``vrf_lane_1ghz``
     - 70df1fd
     - SIGNOFF PASS
     - +108.3 ps
     - +42.3, +12.7 ps
     - 12.830 mW
     - 30, 18
   * - ``dittany_vrf``
     - 3abaf1c
     - SIGNOFF PASS
     - +117.1 ps
     - +36.6, +12.6 ps
     - 48.654 mW
     - 28, 17
   * - ``dittany_vrf_1ghz``
     - 3abaf1c
     - SIGNOFF PASS
     - +17.4 ps
     - +36.6, +12.6 ps
     - 56.859 mW
     - 28, 17
   * - ``vrf_lane_r64``
     - 70df1fd layouts, run at 70df1fd
     - SIGNOFF PASS
     - +183.7 ps
     - +53.7, +18.1 ps
     - 14.973 mW
     - 30, 16
   * - ``vrf_lane_r64_1ghz``
     - the same
     - SIGNOFF PASS
     - +94.5 ps
     - +53.7, +18.1 ps
     - 17.523 mW
     - 30, 16
   * - ``dittany_vrf_r64``
     - the same
     - SIGNOFF PASS
     - +102.4 ps
     - +35.0, +11.3 ps
     - 65.336 mW
     - 26, 20
   * - ``dittany_vrf_r64_1ghz``
     - the same
     - SIGNOFF PASS
     - +14.4 ps
     - +35.0, +11.3 ps
     - 76.490 mW
     - 26, 20

The 32-register top's runs at 70df1fd had the same verdicts and figures, apart from hold at SS (+26.1 ps, on the path that the delay cell now lengthens) and one cell more at 3abaf1c.

Own checks
----------

At 3abaf1c every own check of the 32-register block passed at both grades, and at 70df1fd every own check of the derivative::

   flat_timing PASS setup WNS +29.8 ps (u_lane1/step_strip_buffer$_DFF_P_/QN to scan_out[7], 0 endpoints under 0),
   hold WNS +10.4 ps (disp_instr[5] to u_spine.u_dispatch.port_instr_q[5]$_DFFE_PP_/D, 0 endpoints under 0) at SS;
   hold WNS +5.8 ps (lsu_st_ready to u_spine.u_store.port_last_q$_DFFE_PP_/D, 0 endpoints under 0) at FF; ...
   clock_skew PASS clk skew 95.5 ps (limit 100), insertion 433.9 to 529.5 ps (limit 595) over 20991 registers
   flat_timing PASS setup WNS +23.9 ps (scan_in[0] to u_lane0/u_lane.initial_value[13]$_DFFE_PP_/SI, ...), ...
   hold WNS +5.0 ps (lsu_ld_data[219] to u_spine.u_load.beat_q[219]$_DFFE_PP_/D, 0 endpoints under 0) at FF; ...
   clock_skew PASS clk skew 85.2 ps (limit 100), insertion 463.8 to 549.0 ps (limit 595) over 21094 registers

The first two flat lines are the 32-register block at 1.0 GHz, the last two the derivative at 1.0 GHz.
Scan shift, reset_x, bound checks, the cell test, spares, the bank gate proof, hold buffers, SLVT share, idle power, tap spread and the floorplan checks passed for both blocks.

Release runs
------------

``make handoff`` and ``make VARIANT=r64 handoff`` built and read back every hand-off view of both blocks, and ``make release`` then ran the release runs of all eight configurations at 3abaf1c: SIGNOFF PASS in all eight, the record check included (excerpt ``runs/excerpts/release-1_7.txt``).
``make digests`` gave the digests in the release notes; those of both lanes equal release 1.6's, so the lanes' layouts are unchanged.
The derivative's top and the 32-register top, rebuilt in another build folder at a later commit with the flow of 3abaf1c, gave the same digests as the release's layouts, so the derivative's layout of 70df1fd is the one that 3abaf1c builds.
The whole sequence in that checkout, from ``make signoff`` at 70df1fd to ``make digests``, took from 04:48 to 08:21.

Not run
-------

``make signoff`` did not run in one pass at one commit, as set out above.
CI ran locally in clean clones with an empty home folder and passed, in 1,078 s at 70df1fd and in 767 s at d750d22; the commits after d750d22 change documents and records alone.
