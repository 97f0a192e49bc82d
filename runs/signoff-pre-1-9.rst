Sign-off runs before release 1.9
================================

Release 1.9 asks that each of the eight configurations pass on main's build at the release commit before the release sequence starts.
Main's build was started from copies of the release 1.8 build folders of all four levels, so that only the stages whose inputs changed ran again.
At commit 19bb0b0 (the flow as of 8e53997, with the own checks of release 1.9 merged), ``make final-lane final-top`` of each block rebuilt the lane views from their new constraints, byte for byte equal to release 1.8's, and ran the tops' clock tree, routing and eco stages again, since the flat reference procedure had changed since the layouts of run record Load port hold and the trim's shift mode in release 1.9; their eco databases came out byte for byte equal, so the final stages did not run again, and the lanes' layouts were not touched.
Then each configuration ran its whole sign-off (``signoff run -j 8``, without ``--record``), lane before top, and ``make checks checks-1ghz check-floorplan-lane check-floorplan-top`` ran for each block, from 16:00 to 18:08.
The verdicts and own check lines are in runs/excerpts/signoff-pre-1_9.txt.

All eight configurations gave SIGNOFF PASS, and every own check of both blocks passed at both grades, the new ``timing_classes``, ``store_pointer`` and ``lane_views`` included.
The lanes' figures equal release 1.8's in every item.

.. list-table:: Tops, release 1.8 sequence against these runs
   :header-rows: 1

   * - item
     - 32 registers, 1.8
     - 32 registers, now
     - derivative, 1.8
     - derivative, now
   * - setup at SS, 850 MHz / 1.0 GHz (ps)
     - +190.0 / +55.2
     - +189.9 / +48.3
     - +179.2 / +42.0
     - +181.2 / +41.1
   * - flat setup at SS, 850 MHz / 1.0 GHz (ps)
     - +185.3 / +53.3
     - +185.8 / +47.9
     - +178.6 / +45.1
     - +180.8 / +44.3
   * - hold at FF, top / flat (ps)
     - +7.5 / +0.3
     - +10.5 / +7.7
     - +10.7 / +8.0
     - +11.3 / +8.9
   * - flat hold at FF, load data / ``lsu_st_ready`` (ps)
     - +0.3 / +16.5
     - +13.1 / +16.8
     - +10.3 / +11.7
     - +16.2 / +10.6
   * - flat ``clk`` skew (ps)
     - 88.7
     - 88.6
     - 80.7
     - 80.8
   * - port skew at 1.0 GHz (ps)
     - 31.5
     - 32.0
     - 22.9
     - 23.0
   * - hold buffers, top
     - 3.0%
     - 3.2%
     - 2.3%
     - 2.4%
   * - power on the workload, 850 MHz / 1.0 GHz (mW)
     - 49.02 / 57.30
     - 49.02 / 57.29
     - 65.18 / 76.31
     - 65.18 / 76.31
   * - mutants caught, all and control
     - 28, 17
     - 28, 17
     - 26, 20
     - 26, 20

The derivative's flat ``clk`` skew is 80.77 ps against 80.72 ps in release 1.8, so release 1.9's target of at most release 1.8's figure is missed by 0.05 ps.
Its earliest sinks are the lanes' bank clocks (465.9 ps, 1.8: 467.8 ps) and its latest the spine's crossbar and lane control registers (546.7 ps, 1.8: 548.5 ps), so the whole tree arrives about 1.8 ps earlier than in release 1.8 and the two ends moved by nearly the same amount.
The change comes from the top's wiring near the tree after the new hold cells, not from the tree's settings, and no attempt was made to win back the 0.05 ps.

The derivative top's mutant draw equals release 1.8's, apart from the bench run that first caught mutant 25, so its survivors are again 16, 1, 13 and 7.

Checks outside ``make signoff``
-------------------------------

On the same build and sources (commit 72d17f7):

- ``make check-store-port-proof`` passed in 317 s (k-induction at depth 32, ten covers, the late copy refused, the bounded task of one full-rate store clean to depth 88), and ``check-store-port-proof-test`` refused the engine that finishes one move early at ``finish_equal`` in step 67.
- ``make check-mutant-proofs`` on this build's draw failed, as it must while survivors stay undecided: 16 and 1 proved, 13 undecided in round 5 with 16 assertions open at frame 13, 7 out of time in round 6, both at the 2,400 s bound; controls 3 and 4 refused (``disp_ready_equal`` in step 31, ``axi_read_equal`` in step 1).
- ``check-timing_classes-test``, ``check-store_pointer-test`` and ``check-lane_views-test`` of both blocks refused their bad inputs, as they must.
- ``signoff lock`` passed with the bench of release 1.7.
- ``make handoff`` of both blocks read back 29 of 29 files each, the new ``lane_views`` read-back of the hand-off's lane views included.

The local CI (``.ci/run`` in a clean clone of ba27801 with an empty home folder) passed in 813 s.
