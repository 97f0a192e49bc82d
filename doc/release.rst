Dittany-VRF releases
====================

Every release is rebuilt from its own commit, with an empty build folder, by the targets that its README names.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - rebuilt by
   * - 1.0
     - 527d03a
     - ``make signoff``, ``make handoff``, ``make release``
   * - 1.1
     - e485b42
     - ``make signoff``, ``make handoff``, ``make release``
   * - 1.2
     - 38f0067
     - ``make signoff``, ``make handoff``, ``make release``, ``make digests``
   * - 1.3
     - d6c5343
     - ``make signoff``, ``make handoff``, ``make release``, ``make digests``; ``make final-top-1.3`` builds the 1.2 layouts, checks their digests and makes the change in metal
   * - 1.4
     - 446979c
     - ``make signoff``, ``make handoff``, ``make release``, ``make digests``
   * - 1.5
     - c574ecb
     - ``make signoff``, ``make handoff``, ``make release``, ``make digests``
   * - 1.6
     - e46b562
     - ``make signoff``, ``make handoff``, ``make release``, ``make digests``
   * - 1.7
     - 3abaf1c
     - ``make signoff``, ``make handoff``, ``make release``, ``make digests``
   * - 1.8
     - 364a72b
     - ``make signoff``, ``make handoff``, ``make release``, ``make digests``

A checkout of an earlier commit needs the installed tools of its own tools/README.rst.
Releases 1.0 to 1.3 are built for 850 MHz alone.

Main after release 1.8
----------------------

Main carries the hand-off items of release 1.9 and the mends of three port-rule defects of the spine, and is not yet released.
The outlines, the pin tables, every limit and the lanes' layouts are those of release 1.8, and the function changes only where the Dittany-VRF interface now states it (sections Resets, Dispatch and Issue timing).
``make signoff`` on main's build at commit 46f3894 rebuilt the lanes, whose digests equal release 1.8's, and both tops from the mended spine, and all eight configurations gave SIGNOFF PASS there with every own check of ``make signoff`` passing for both blocks at both grades (run record Port rules of the spine and the flat port reference).
The release sequence has not run.

Content digests of those layouts from ``make digests``, time stamps left out.

::

    1dd31d2ec2aefc07bc27d83475bd35d9a96c5b391f6b1f09340b939c52cafb24  build/vrf_lane/final.def
    878fdd4c9e59574e319498647e529f7ceb6bc2e08c784b64e65f655b4bfd9a05  build/vrf_lane/final.gds
    b356662cb9104694821f980cf52429b27e26022d5d6f307f768c3af721f1fd6b  build/dittany_vrf/final.def
    81fef766f46389ce040667918b37cd8ec4f1d7951be351f30b6cda3df6eef7d6  build/dittany_vrf/final.gds
    772b9e1b4ff7c18a39c1274934129d9e27002685046ba39e5fa312648679f884  build/vrf_lane_r64/final.def
    8065b18c4d85f4e707cc6b88d5921dbec349aac1e2e8340a36b31aac5e180eaa  build/vrf_lane_r64/final.gds
    42c479520b530fd06b13ad52e5de15d4601fca3025421fb3d52a6bd187115875  build/dittany_vrf_r64/final.def
    ffd439f7003f8c5d605af71908cf5b033da28666e0734e7e7c386024e5624a64  build/dittany_vrf_r64/final.gds

Changes on main
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - change
     - why
   * - the load and store engines' clock gates also open while the port's ``rst_n`` is low
     - ``lsu_ld_ready`` and ``lsu_st_valid`` were cleared only at A + 1 from a start state with both engines idle, so a beat offered early was taken at A + 1
   * - the head ``TMMA`` issues into a free slot once it has no conflict, with its masks and transposed flag set at issue, and starts once the other slot is idle or late
     - a second ``TMMA`` held the queue head, and every ``LOAD`` and ``STORE`` behind it, until the first reached offset 52
   * - ``disp_ready`` counts an instruction taken at the edge as an entry, and the count is compared for both values of ``pop``
     - every ready cycle counted as an entry, so the ready fell every other cycle with one entry free
   * - the flat timing check reads both levels' parasitics before the constraints
     - the port references were chosen on cell delays alone; on the 32-register top of 46f3894 the new order moves the ports' flat hold at FF by up to 2.1 ps and their setup at SS by up to 7.7 ps, and no figure crosses a limit or target
   * - the top flow repairs setup to 40 ps at 1.0 GHz
     - the mended 32-register top gave +27.1 ps at 1.0 GHz with a margin of 0
   * - ``make check-reset_x`` adds 192 random two-state starts, and the bench checks ``disp_ready`` exactly and times a second and third ``TMMA`` with the ``LOAD`` and ``STORE`` behind them
     - each fails on the RTL of 903006b
   * - the load data bits take a hold repair target of their own (22 and 18 ps), and the trim times the shift mode against the flat reference at each corner
     - release 1.8 left the 32-register block at +0.3 ps of flat hold on ``lsu_ld_data`` (run record Load port hold and the trim's shift mode in release 1.9)
   * - ``make check-timing_classes``, ``make check-store_pointer`` and ``make check-lane_views`` in ``make signoff``; a bounded task in ``make check-store-port-proof``; ``make check-mutant-proofs`` reads its draw from the sign-off run
     - rows P3 to P5, N3, N7 and N10 of the design review

Against release 1.8
^^^^^^^^^^^^^^^^^^^

.. list-table:: Sign-off runs of 46f3894 on main's build and of 364a72b (1.8), and own checks in the same runs; 850 MHz / 1.0 GHz where they differ
   :header-rows: 1

   * - item
     - 32-register block, 1.8
     - 32-register block, 46f3894
     - derivative, 1.8
     - derivative, 46f3894
   * - lane setup at SS
     - +181.2 / +105.2 ps
     - +181.2 / +105.2 ps
     - +183.0 / +96.3 ps
     - +183.0 / +96.3 ps
   * - lane hold at SS, TT, FF
     - +43.2, +25.5, +12.2 ps
     - +43.2, +25.5, +12.2 ps
     - +52.8, +31.9, +18.2 ps
     - +52.8, +31.9, +18.2 ps
   * - top setup at SS
     - +190.0 / +55.2 ps
     - +167.2 / +34.2 ps
     - +179.2 / +42.0 ps
     - +150.7 / +44.8 ps
   * - top setup at TT, FF at 1.0 GHz
     - +153.3, +201.2 ps
     - +145.0, +195.3 ps
     - +145.8, +197.4 ps
     - +143.2, +193.3 ps
   * - top hold at SS, TT, FF
     - +37.9, +19.7, +7.5 ps
     - +36.7, +23.9, +12.0 ps
     - +37.2, +22.4, +10.7 ps
     - +35.9, +24.0, +12.3 ps
   * - flat setup at SS
     - +185.3 / +53.3 ps
     - +171.4 / +38.6 ps (``lsu_st_ready``)
     - +178.6 / +45.1 ps
     - +166.3 / +46.4 ps (``lsu_st_data[47]``)
   * - flat hold at SS, FF
     - +31.9, +0.3 ps
     - +25.5, +12.1 ps
     - +31.8, +8.0 ps
     - +24.0, +8.2 ps (``scan_in[21]``)
   * - flat hold at FF, load data, ``lsu_st_ready``
     - +0.3, +16.5 ps
     - +24.9, +15.1 ps
     - +10.3, +11.7 ps
     - +14.2, +14.1 ps
   * - flat ``clk`` skew, insertion at SS
     - 88.7 ps, 444.2 to 532.9 ps
     - 94.3 ps, 441.6 to 535.9 ps
     - 80.7 ps, 467.8 to 548.5 ps
     - 86.0 ps, 461.8 to 547.7 ps
   * - top ``clk`` skew, mean insertion, port skew
     - 42.6, 476.8, 31.5 ps
     - 46.9, 478.7, 27.2 ps
     - 36.7, 496.1, 22.9 ps
     - 40.3, 496.0, 27.4 ps
   * - tap arrival spread at SS
     - 0.6 ps
     - 1.2 ps
     - 0.6 ps
     - 2.1 ps
   * - hold buffers, lane and top
     - 1.1%, 3.0%
     - 1.1%, 2.5%
     - 1.4%, 2.3%
     - 1.4%, 2.7%
   * - SLVT share, lane and top
     - 0.0%, 4.1%
     - 0.0%, 3.7%
     - 0.0%, 2.4%
     - 0.0%, 3.5%
   * - lane power on the workload
     - 10.99 / 12.84 mW
     - 11.00 / 12.85 mW
     - 14.96 / 17.50 mW
     - 14.96 / 17.51 mW
   * - top power on the workload
     - 49.02 / 57.30 mW
     - 49.14 / 57.43 mW (+0.2%)
     - 65.18 / 76.31 mW
     - 65.75 / 76.97 mW (+0.9%)
   * - idle power of full load
     - 1.7%
     - 1.7%
     - 1.7%
     - 1.7%
   * - static IR drop, top
     - 0.86% / 1.00%
     - 0.86% / 1.00%
     - 1.43% / 1.67%
     - 1.43% / 1.67%
   * - top cells, cell area
     - 19,742, 2,750.7 um2
     - 19,439, 2,725.1 um2
     - 20,788, 2,909.8 um2
     - 21,055, 2,910.4 um2
   * - lane cells, cell area
     - 18,526, 3,281.3 um2
     - 18,526, 3,281.3 um2
     - 19,076, 3,329.7 um2
     - 19,076, 3,329.7 um2
   * - mutants caught, lane and top, all and control
     - 30/18, 28/17
     - 30/18, 28/17
     - 30/16, 26/20
     - 30/16, 26/20

The lanes are those of release 1.8, and their figures equal 1.8's but for lane power, which the changed workload moves by 0.01 mW.
The tops lost 22.8 and 28.5 ps of setup at 850 MHz and kept more than +150 ps.

Open, or noticed and left alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The 32-register top's 1.0 GHz setup is +34.2 ps, flat +38.6 ps, 21.0 and 14.7 ps below release 1.8, against release 1.9's allowance of 10 ps. Its worst paths run from ``lsu_st_ready`` and ``lsu_ld_valid`` through their hold delay. The setup margin of 40 ps won back 7.1 ps, and no further attempt was made.
- Flat ``clk`` skew is 94.3 and 86.0 ps, above release 1.8's 88.7 and 80.7 ps, which release 1.9 asks not to exceed. The lanes' banks arrive 2.6 and 6.0 ps earlier than in 1.8, and the spine's latest registers arrive 5.0 and 14.4 ps after the lanes' latest flops (535.9 against 530.9 ps, and 547.7 against 533.3 ps), because the tree stage aims the spine's mean at the lanes' on estimated wires and the spine comes out later once routed. Within one lane the earliest bank and the latest flop lie 88.0 ps (derivative 69.4 ps) apart, so clocking the spine's late registers earlier can win the derivative's target back, while the 32-register top then still stands at about 89 ps with this tap spread (1.2 ps). The port references follow the lanes' registers, which are most of the block's, so each ps that the spine's port registers move earlier costs a ps of input setup, and the derivative's 1.0 GHz setup (+44.8 ps) is then what pays. No attempt was made.
- The derivative's netlist selects 81 bits of ``lsu_st_data`` through two gates or more (16 on the layouts of 19bb0b0), against the interface's rule of one gate (row P6).
- The random two-state starts of ``make check-reset_x`` run with the block's own assertions off, and at the rate seen on 903006b the 192 starts would all miss the defect about once in a few thousand draws.
- The bench's exact ``disp_ready`` check sees a ``TMMA`` or a refused instruction issue only through its report or a younger instruction, and its full-queue side covers only queues held by a ``LOAD`` or a ``STORE``.
- ``make check-mutant-proofs`` fails on the draw of 46f3894: it proves survivors 16 and 1, leaves 13 and 7 undecided at 2,400 s, refuses control 4, and no longer refuses control 3 within its bound, whose search kept refining its abstraction without reaching a port (the same control was refused on the draw of 19bb0b0).
- The store port proof's bounded task covers one full-rate store.

Release 1.8
-----------

Release 1.8 restructures the store port for margin at 1.0 GHz and takes the store engine's kit cell out of the RTL (Dittany-VRF plan, section The store port of release 1.8).
The store engine keeps its beats in three entries and shows the entry of the beat moved last through one AND-OR gate per bit, so ``lsu_st_ready`` reaches 64 D pins and no clock gate, and an unbounded proof shows the engine equal to release 1.7's at its ports from a reset.
The functional modes time only the hold of the scan ports, which carry no data there (Dittany-VRF interface, section Scan), and row K1 of the design review closes.
The function, the outlines, the pin tables and every limit are those of release 1.7, and the bench of release 1.7 is locked.
A clean checkout of commit 364a72b with an empty build folder ran ``make signoff``, ``make handoff`` for both blocks, ``make release`` and ``make digests`` in one sequence (run record Sign-off runs of release 1.8).
The release runs of all eight configurations at 364a72b give SIGNOFF PASS at the release bars, the record check included, so release 1.8 replaces release 1.7.
The sequence took from 11:52 to 14:49.

Digests of release 1.8
^^^^^^^^^^^^^^^^^^^^^^

Content digests of the final layouts from ``make digests`` in that checkout, time stamps left out.

::

    1dd31d2ec2aefc07bc27d83475bd35d9a96c5b391f6b1f09340b939c52cafb24  build/vrf_lane/final.def
    878fdd4c9e59574e319498647e529f7ceb6bc2e08c784b64e65f655b4bfd9a05  build/vrf_lane/final.gds
    eff2a012195d054a799d215ec54a4fcd234f322bfc84ca4279f5fe8f8ea68d06  build/dittany_vrf/final.def
    efe1151f953d6fa81109b1503075f89f2e2143a7d06f58910c3684a69d61822f  build/dittany_vrf/final.gds
    772b9e1b4ff7c18a39c1274934129d9e27002685046ba39e5fa312648679f884  build/vrf_lane_r64/final.def
    8065b18c4d85f4e707cc6b88d5921dbec349aac1e2e8340a36b31aac5e180eaa  build/vrf_lane_r64/final.gds
    7a3ba3b9ec1179396a25981ba1cb63eb1d02c102fd6f836f5fd1c5f7df6dd36d  build/dittany_vrf_r64/final.def
    5ae3f8851423ba911060c52c901b1897aa960b005e8bb6c802459e4633ba6822  build/dittany_vrf_r64/final.gds

Changes
^^^^^^^

.. list-table::
   :header-rows: 1

   * - change
     - why
   * - the store engine keeps its beats in three entries taken in turn, and ``lsu_st_data`` shows the entry of the beat moved last through one AO222 per bit, selected by a one-hot pointer kept in 16 copies; the store port register, its clock gate and the kit AO21 cell go
     - ``lsu_st_ready`` reaches 64 D pins and no clock gate (Dittany-VRF plan, section The store port of release 1.8; rows M1 and M2 of the design review)
   * - every register that ``lsu_st_ready`` reaches takes one of two next states selected by the ready, on a clock gate of its own (``u_store_control_gate``), and the store's finish takes the wrapped move count
     - the ready enters those registers at their last gates, and one register fewer depends on it (run record Store port of release 1.8)
   * - the completion's store tag register loads at every edge
     - the finish enables no register, so synthesis can put no gate behind it (row M2)
   * - synthesis takes ``lsu_st_ready``, ``lsu_ld_valid`` and ``rst_n`` later than their budgets, from constraints that it alone reads
     - it keeps those inputs near their registers, where the layout's clock lead and hold delay would otherwise cost setup
   * - hold repair leaves the shared trunks of those ports alone, each port takes its own repair margin, and the eco stage takes out hold cells on their paths that the extracted wires show are not needed, in both modes
     - hold delay on the ports' short paths goes on each register's own branch, and no further than needed (row M3)
   * - a last spine delay cell that overshoots the lanes' mean by more than it stood short comes out again
     - the spine ended 13.1 ps late on one layout, and flat ``clk`` skew reached 108.2 ps
   * - the 32-register top's ``scan_en`` port buffer drives one buffer among the branches, as the derivative's since 1.7
     - 0.327 ns of slew at one branch buffer (limit 0.32 ns) on a 1.8 layout
   * - the functional modes of both levels time only the hold of the scan ports and pins, and the tops list the crossing from ``scan_in`` into the lanes' scan pins
     - the scan ports carry no data in the functional mode (Dittany-VRF interface, section Scan); row K1 closes (run record Scan ports in the functional mode)
   * - ``lsu_st_ready``'s minimum input delay shares the load port's line in both functional constraints, and the flat reference gives each port of a line its own repair margin
     - the review of release 1.7 asked for the merge
   * - ``make check-store-port-proof``: an unbounded proof that the store engine equals release 1.7's at its ports from a reset
     - row M4 (run record Store port proof of the three-entry engine)
   * - the hand-off adds ``budgets_shift.rpt``, the lane pins' slack in the shift mode
     - the integration notes give the lane's scan pins their own budgets in each mode (row N6)

Against release 1.7
^^^^^^^^^^^^^^^^^^^

.. list-table:: Sign-off runs of 364a72b and of 3abaf1c (1.7), and own checks in the same sequences; 850 MHz / 1.0 GHz where they differ
   :header-rows: 1

   * - item
     - 32-register block, 1.7
     - 32-register block, 1.8
     - derivative, 1.7
     - derivative, 1.8
   * - lane setup at SS
     - +184.3 / +108.3 ps
     - +181.2 / +105.2 ps
     - +183.7 / +94.5 ps
     - +183.0 / +96.3 ps
   * - lane hold at SS, TT, FF
     - +42.3, +25.3, +12.7 ps
     - +43.2, +25.5, +12.2 ps
     - +53.7, +32.3, +18.1 ps
     - +52.8, +31.9, +18.2 ps
   * - top setup at SS
     - +117.1 / +17.4 ps
     - +190.0 / +55.2 ps
     - +102.4 / +14.4 ps
     - +179.2 / +42.0 ps
   * - top setup at TT, FF at 1.0 GHz
     - +130.3, +185.9 ps
     - +153.3, +201.2 ps
     - +126.5, +184.7 ps
     - +145.8, +197.4 ps
   * - top hold at SS, TT, FF
     - +36.6, +24.6, +12.6 ps
     - +37.9, +19.7, +7.5 ps
     - +35.0, +19.8, +11.3 ps
     - +37.2, +22.4, +10.7 ps
   * - flat setup at SS
     - +117.8 / +29.8 ps (at ``scan_out[7]``)
     - +185.3 / +53.3 ps
     - +111.9 / +23.9 ps (from ``scan_in[0]``)
     - +178.6 / +45.1 ps
   * - flat hold at SS, FF
     - +10.4, +5.8 ps
     - +31.9, +0.3 ps (``lsu_ld_data[249]``)
     - +18.3, +5.0 ps
     - +31.8, +8.0 ps
   * - flat ``clk`` skew, insertion at SS
     - 95.5 ps, 433.9 to 529.5 ps
     - 88.7 ps, 444.2 to 532.9 ps
     - 85.2 ps, 463.8 to 549.0 ps
     - 80.7 ps, 467.8 to 548.5 ps
   * - top ``clk`` skew, mean insertion, port skew
     - 29.1, 484.1, 21.0 ps
     - 42.6, 476.8, 31.5 ps
     - 37.4, 489.9, 18.0 ps
     - 36.7, 496.1, 22.9 ps
   * - tap arrival spread at SS
     - 0.6 ps
     - 0.6 ps
     - 2.0 ps
     - 0.6 ps
   * - hold buffers, lane and top
     - 1.1%, 4.4%
     - 1.1%, 3.0%
     - 1.5%, 3.3%
     - 1.4%, 2.3%
   * - SLVT share, lane and top
     - 0.1%, 5.2%
     - 0.0%, 4.1%
     - 0.1%, 6.7%
     - 0.0%, 2.4%
   * - lane power on the workload
     - 10.98 / 12.83 mW
     - 10.99 / 12.84 mW
     - 14.97 / 17.52 mW
     - 14.96 / 17.50 mW
   * - top power on the workload
     - 48.65 / 56.86 mW
     - 49.02 / 57.30 mW (+0.8%)
     - 65.34 / 76.49 mW
     - 65.18 / 76.31 mW
   * - idle power of full load
     - 2.2%
     - 1.7%
     - 2.4%
     - 1.7%
   * - static IR drop, top
     - 0.86% / 1.00%
     - 0.86% / 1.00%
     - 1.43% / 1.68%
     - 1.43% / 1.67%
   * - top cells, cell area
     - 20,090, 2,683.0 um2
     - 19,742, 2,750.7 um2
     - 20,139, 2,774.8 um2
     - 20,788, 2,909.8 um2
   * - lane cells, cell area
     - 18,553, 3,278.5 um2
     - 18,526, 3,281.3 um2
     - 19,126, 3,339.7 um2
     - 19,076, 3,329.7 um2
   * - mutants caught, lane and top, all and control
     - 30/18, 28/17
     - 30/18, 28/17
     - 30/16, 26/20
     - 30/16, 26/20

The lanes were laid out again, because the scan pins' functional constraints changed, and their figures moved by at most 3.1 ps.
The store port's control registers are clocked 35 ps ahead of the spine's mean in the 32-register top, which with the three entries raised its port skew from 21.0 to 31.5 ps of the 50 ps limit at 1.0 GHz.
The 32-register top's cell area grew by 2.5% and the derivative's by 4.9%, from the third beat entry and its AND-OR gates, less the port register and its gate.

Open, or noticed and left alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Flat hold at FF of the 32-register block fell to +0.3 ps on ``lsu_ld_data``, below release 1.7's floor of +5.0 ps for every class of path other than the store port's. Its repair target was lowered from 13 to 10 ps of flat hold for the load port's setup, which the final layout does not need (+55.2 ps at 1.0 GHz). The limit is met; the target is missed, and raising the target again needs the top laid out and signed off again.
- Flat hold at FF on the store port's own paths is +23.2 ps (32 registers) and +12.1 ps (derivative) in the flow's flat reference on its extracted wires, above the +10 ps aimed at. ``make timing-classes`` gives the store port a class of its own (``lsu_st_ready``), with +16.5 and +11.7 ps of flat hold at FF on the sign-off runs of the 1.8 layouts, against +0.3 and +10.3 ps for the load data (``lsu_ld_data``).
- ``make timing-classes``, run in the release checkout after the sequence, failed its setup items because it still expected a timed path from ``scan_in`` in the functional mode, which release 1.8 removes. The check now holds a table of what each mode times, which calls setup from ``scan_in`` and to ``scan_out`` untimed in the functional modes and asks the timer for each. Run as an own check on the sign-off runs of the 1.8 layouts, it passes for both blocks at both grades, and the only release target of flat hold that it reports missed is the 32-register block's load data.
- Each release run, and each sign-off of the 1.8 layouts, ran in the sequence at 364a72b. The configurations did not all pass on main's build before it: the lanes and the 32-register top passed there at ca227a8, whose top then failed the flat ``clk`` skew (108.2 ps), and the fix of 364a72b and the derivative's last margin were checked only by ``--only slack,clocks,electrical`` runs before the sequence.
- The derivative's store control gate asks for a 20 ps lead, but the delay cell that the tree stage puts in front of it overshoots, so its registers sit at the spine's mean.
- The crossing from ``scan_in`` into the lanes' scan pins is listed with scheme ``other``, taken on its reason and not verified by the sign-off.
- ``make check-mutant-proofs`` names the survivors of release 1.7's draw. The 1.8 draw of the derivative's top has survivors 1, 7, 13 and 16, the first and last as before and 7 and 13 of the same kinds as 1.7's 6 and 12, and the proofs were not run again.
- Rows N7 (no check that the lane views keep the scan pins' arcs), N10 (no check counts the pointer copies), N3 (no finish mutant checked beyond the first store) and N4 (the trim's shift mode counts from the top's reference) of the design review stay open.
- The weaknesses of the reset-edge cases and the mutant proofs listed under release 1.7 stay as they are, because the bench is locked.
- The 32-register block's workload reaches bank addresses 0 to 47, as in every earlier release.

Release 1.7
-----------

Release 1.7 closes every handshake port of a clock domain at edge A, the first edge at which its reset is sampled low, so that the last transfer before a reset is the one at A and no port takes a transfer while the logic behind it is in reset (Dittany-VRF interface, section Resets).
It also closes the bench's open items of release 1.6: cases at the reset edge for each of the nine handshake outputs, the derivative's workload over every bank address, directed cases for the adder's second level at positions 3 to 18, and proofs for the derivative top's surviving mutants where they closed.
The outlines, the pin tables, the flow and every limit are those of release 1.6, and the bench is no longer locked.
A clean checkout of commit 70df1fd ran ``make signoff``, which stopped at the 32-register block's own checks (flat hold -0.1 ps at SS on one path); commit 3abaf1c adds one delay cell at that path in the top's eco stage and changes no other layout. In the same checkout the derivative's block then passed at 70df1fd, with its own checks, and at 3abaf1c the 32-register top's two configurations and the block's own checks passed, followed by ``make handoff`` for both blocks, ``make release`` and ``make digests`` (run record Sign-off runs of release 1.7).
The release runs of all eight configurations at 3abaf1c give SIGNOFF PASS at the release bars, the record check included.
The lanes' digests equal those of release 1.6.

Digests of release 1.7
^^^^^^^^^^^^^^^^^^^^^^

Content digests of the final layouts from ``make digests`` in that checkout, time stamps left out.

::

    83eba855bff2eebb39c103fc98e930c49403362f6d8d6752ec2785d6d453c314  build/vrf_lane/final.def
    8105efcf9700c2350ee7d12aab69692758b4b9938585cd17c0d4975209d7cf42  build/vrf_lane/final.gds
    77b1d57d9e55f5c2d5a78cbc03db37f03c79829841179a00246c19acb728cc55  build/dittany_vrf/final.def
    0908ffb6236de1453873581bc83254c40c05061cba7539ba7ffb147c00c7910c  build/dittany_vrf/final.gds
    495d8b791a9c420f8bf2b09be7855b937e2c727d3f0c152aef13574b5332b64b  build/vrf_lane_r64/final.def
    d8658cc54b2de30c4f823a99282168f08a725361860507c7e22e0a9902d67ca5  build/vrf_lane_r64/final.gds
    d900779ebef57af9a22d2177d2412cb49baba6461a747e2202b6caba1328c113  build/dittany_vrf_r64/final.def
    3f2565e61adda126a3f41f8a22dd257d7b76f6809fc9fa6cb7e62b47c74f2a83  build/dittany_vrf_r64/final.gds

Changes
^^^^^^^

.. list-table::
   :header-rows: 1

   * - change
     - why
   * - ``disp_ready``, ``lsu_ld_ready``, ``lsu_st_valid`` and ``cmpl_valid`` take the sampled ``rst_n``, and the AXI readies and response valids the sampled ``axi_rst_n``, into their synchronous reset
     - no port takes a transfer while the logic behind it is in reset; the last transfer before a reset is the one at edge A (rows K5 and L1 of the design review)
   * - the counters, ``STATUS.ERROR``, ``cmpl_error`` and ``cmpl_tag`` follow the completion that ``cmpl_valid`` shows
     - a completion released by the queue at edge A is never shown, so it must be neither counted nor flagged (rows L2 and L9)
   * - the store port's move and clock-gate enable take ``lsu_st_ready`` at their last gate, the enable through a kit AO21 cell kept by synthesis
     - the 1.0 GHz top's gate enable had -8.0 ps on the first 1.7 layout (run record Layout of release 1.7)
   * - the derivative top's ``scan_en`` port buffer drives one buffer among the branches
     - slew at two far branch buffers (0.367 ns against 0.32 ns) on one 1.7 layout
   * - the bench's reset model acts at edge A, and 51 reset-edge cases, one or more for each of the nine handshake outputs, run after the sweep in the reset_sweep run
     - rows L3 and L6; the cases fail on the RTL of release 1.6 (run record Reset edge cases)
   * - the derivative's workload draws its registers from all 64 and checks that every address of every bank is written and read
     - the workload reached bank addresses 0 to 47 alone (run record Derivative's workload over all 64 registers)
   * - the tiles run has a second-level adder case for positions 3 to 18 in every cell, and position 2 is proved redundant
     - row L5 (run record Second-level adder cases at positions 2 to 18)
   * - ``make check-reset_x`` judges the handshake outputs from the cycle after edge A and refuses a second bad input
     - row L8
   * - the interface's Resets section, its row under Requests that meet, the integration notes and the plan's reset logic state edge A
     - the function of release 1.7

Against release 1.6
^^^^^^^^^^^^^^^^^^^

.. list-table:: Sign-off runs and own checks; 850 MHz / 1.0 GHz where they differ
   :header-rows: 1

   * - item
     - 32-register top, 1.6
     - 32-register top, 1.7
     - derivative's top, 1.6
     - derivative's top, 1.7
   * - setup at SS
     - +106.4 / +3.1 ps
     - +117.1 / +17.4 ps
     - +121.8 / +19.3 ps
     - +102.4 / +14.4 ps
   * - flat setup at SS
     - +120.9 / +18.8 ps
     - +117.8 / +29.8 ps
     - +110.3 / +22.3 ps
     - +111.9 / +23.9 ps
   * - hold at FF, top and flat
     - +11.5, +11.5 ps
     - +12.6, +5.8 ps
     - +10.1, +10.1 ps
     - +11.3, +5.0 ps
   * - hold buffers of the top's cell area
     - 3.0%
     - 4.4%
     - 3.4%
     - 3.3%
   * - flat ``clk`` skew
     - 92.3 ps
     - 95.5 ps
     - 71.3 ps
     - 85.2 ps
   * - power on the workload
     - 48.57 / 56.76 mW
     - 48.65 / 56.86 mW
     - 69.33 / 81.19 mW
     - 65.34 / 76.49 mW (new workload)
   * - mutants caught, all and control
     - 27, 17
     - 28, 17
     - 26, 20
     - 26, 20

The lanes' layouts are those of release 1.6, rebuilt from the same inputs, and their sign-off figures are unchanged, apart from the derivative lane's power, which follows the new workload (14.97 / 17.52 mW against 16.05 / 18.79 mW).

Open, or noticed and left alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Mutants 12 and 6 of the derivative top's draw stay undecided by the proofs and remain survivors, as do the 32-register top's 6 and 12 of the same kinds, and a control caught by the bench was not refused by the same set-up (run record Mutant proofs of the derivative's top).
- ``make signoff`` did not run in one pass at one commit: the 32-register lane's runs and the derivative's block ran on the layouts of 70df1fd, which 3abaf1c builds from identical inputs, and the 32-register top's runs at 3abaf1c.
- The flat ``clk`` skew of the 32-register block is 95.5 ps of its 100 ps, and flat hold at FF is +5.8 ps and +5.0 ps, on the paths of ``lsu_st_ready`` and ``lsu_ld_data``, whose minimum input delay is zero while their maximum is 590 ps. The 32-register top's hold buffers rose to 4.4% of its cell area.
- The store engine instantiates a kit cell (AO21) in its RTL, so that synthesis keeps ``lsu_st_ready`` one gate from the store port gate's enable.
- The reset-edge cases meet each output at one kind of rise, with both resets at their minimum lengths; their cover points for the outputs that their own reset closes rest on a matching run without the reset; and the reads at A + 1 tell a counted completion apart only when A falls between two ``axi_clk`` edges (run record Testbench for release 1.7).
- The adder's second-level term at position 2 has no case, because it is always zero, which ``make check-adder_level2-proof`` proves.
- The 32-register block's workload reaches bank addresses 0 to 47, as in every earlier release.
- Row K1 of the design review stays open.

Release 1.6
-----------

Release 1.6 recovers the hold buffers of both blocks at their causes: scan chains ordered by clock-gate unit, delay cells for hold, and the load engine's registers clocked ahead of the mean (Dittany-VRF plan, section Hold-buffer recovery).
The function, the outlines, the pin tables and every limit are those of release 1.5, and the bench of release 1.5 is locked.
``make signoff`` in a clean checkout of commit a5df26e gave SIGNOFF PASS in seven configurations, and the derivative's top failed the port skew at 1.0 GHz; commit e46b562 changes the derivative's top alone, whose two configurations then passed in that checkout, followed by ``make handoff`` for both blocks, ``make release`` and ``make digests`` (run record Sign-off runs of release 1.6).
The release runs of all eight configurations at e46b562 give SIGNOFF PASS at the release bars, the record check included.
The eight configurations were therefore not signed off by one run of ``make signoff`` at one commit, but every layout that e46b562 builds is the one signed off.

Digests of release 1.6
^^^^^^^^^^^^^^^^^^^^^^

Content digests of the final layouts from ``make digests`` in that checkout, time stamps left out.

::

    83eba855bff2eebb39c103fc98e930c49403362f6d8d6752ec2785d6d453c314  build/vrf_lane/final.def
    8105efcf9700c2350ee7d12aab69692758b4b9938585cd17c0d4975209d7cf42  build/vrf_lane/final.gds
    0dc06d4238eec9100f76d40998fc5c523db0f195c00ec0c0f735b2ca5fe69109  build/dittany_vrf/final.def
    83ca40b56f5844c528152f165fd338ce9676e8b2aa8cf276a05653adbc65ca98  build/dittany_vrf/final.gds
    495d8b791a9c420f8bf2b09be7855b937e2c727d3f0c152aef13574b5332b64b  build/vrf_lane_r64/final.def
    d8658cc54b2de30c4f823a99282168f08a725361860507c7e22e0a9902d67ca5  build/vrf_lane_r64/final.gds
    77d16b3dda67bad837c4d4b92da04a8f4eec20350e5d62f61fd2aeacf2a1ad92  build/dittany_vrf_r64/final.def
    ee91b8d74ef6f42925459f5acecb138a22473b3432cdf01bc122fd6a29fe9a4c  build/dittany_vrf_r64/final.gds


Changes
^^^^^^^

.. list-table::
   :header-rows: 1

   * - change
     - why
   * - scan chains take their flops in units that share a clock gate
     - neighbours on a chain share a gated branch of the tree, so their links need no hold delay (SI hold buffers of the lane 1,085 to 137, of the top 559 to 103)
   * - hold repair may use the delay cells HB1xp67 to HB4xp67
     - the most delay for the area, for the derate between lanes and spine, which the H-tree's four taps keep (Dittany-VRF plan, section Hold-buffer recovery)
   * - the load and store engines have a clock gate each, and the load engine's registers are clocked about 30 ps ahead of the spine's mean
     - ``lsu_ld_data`` at a minimum input delay of zero needed hold delay on every bit while ``beat_q`` was clocked at the mean
   * - the flat reference takes a hold margin for each port pattern, and ``lsu_ld_*`` is repaired to the general margin
     - the load port's registers take their delay without cost to setup
   * - the 32-register top's hold margin is 13 ps, with the ``clk`` ports' raise of 13 ps; the lane's is 13 ps
     - hold at FF no lower than in release 1.5
   * - the 32-register top's ``scan_en`` branches take 8 buffers, as the derivative's
     - slew at two branch buffers (0.3248 ns against 0.32 ns) in the first sign-off of the 1.6 top
   * - the floorplan check follows every chain from ``scan_in`` to ``scan_out`` and names the spare flops off them
     - it counted a flop behind a buffer as unstitched and passed whatever that count was (run record Scan chains in the floorplan check)
   * - ``make check-bank_gate`` proves the gated 128 x 64 bank of the derivative as well as the 64 x 64 bank
     - the derivative's bank had no proof
   * - ``make mutant-terms`` reads the terms of the mutants from the mutated models
     - the mutant record rested on scripts that were not committed
   * - the interface states the one rule by which a refused instruction issues, the RTL's, and the plan refers to it
     - row R8 of the design review
   * - ``make signoff`` records its runs' figures, and ``make hold-buffer-classes`` reports both levels
     - ``make release`` holds its runs to the figures of the same checkout

Against release 1.5
^^^^^^^^^^^^^^^^^^^

.. list-table:: Sign-off runs and own checks; 850 MHz / 1.0 GHz where they differ; the derivative's top at e46b562
   :header-rows: 1

   * - item
     - 32 registers, 1.5
     - 32 registers, 1.6
     - 64 registers, 1.5
     - 64 registers, 1.6
   * - hold buffers, lane, top, flat
     - 4.3%, 6.8%, 4.7%
     - 1.1%, 3.0%, 1.4%
     - 4.4%, 6.2%, 4.7%
     - 1.5%, 3.4%, 1.8%
   * - lane setup at SS
     - +182.9 / +94.5 ps
     - +184.3 / +108.3 ps
     - +159.8 / +83.8 ps
     - +183.7 / +94.5 ps
   * - lane hold at SS, FF
     - +36.8, +12.3 ps
     - +42.3, +12.7 ps
     - +37.3, +12.5 ps
     - +53.7, +18.1 ps
   * - top setup at SS
     - +131.2 / +17.4 ps
     - +106.4 / +3.1 ps
     - +109.5 / +20.9 ps
     - +121.8 / +19.3 ps
   * - top hold at SS, FF
     - +38.5, +11.0 ps
     - +33.3, +11.5 ps
     - +31.1, +7.9 ps
     - +31.3, +10.1 ps
   * - flat setup at SS
     - +119.8 / +27.4 ps
     - +120.9 / +18.8 ps
     - +99.7 / +11.3 ps
     - +110.3 / +22.3 ps
   * - flat hold at SS, FF
     - +36.9, +11.0 ps
     - +24.7, +11.5 ps
     - +31.2, +4.4 ps
     - +21.1, +10.1 ps
   * - flat ``clk`` skew, insertion at SS
     - 77.7 ps, 440.7 to 518.5 ps
     - 92.3 ps, 440.6 to 532.9 ps
     - 66.7 ps, 493.2 to 560.0 ps
     - 71.3 ps, 461.0 to 532.3 ps
   * - port skew at SS, top
     - 13.4 ps
     - 32.9 ps
     - 18.1 ps
     - 20.1 ps (51.8 ps at a5df26e)
   * - tap spread at SS
     - 1.0 ps
     - 0.3 ps
     - 0.2 ps
     - 0.8 ps
   * - SLVT, lane, top, flat
     - 0.0%, 3.7%, 0.8%
     - 0.1%, 3.6%, 0.8%
     - 0.0%, 5.0%, 1.1%
     - 0.1%, 7.8%, 1.7%
   * - standard-cell power at TT, lane: clock, sequential, combinational
     - 1.495, 1.099, 1.268 mW
     - 1.522, 1.101, 1.230 mW
     - 1.707, 1.107, 1.313 mW
     - 1.699, 1.119, 1.300 mW
   * - standard-cell power at TT, top: clock, sequential, combinational
     - 1.456, 2.143, 1.073 mW
     - 1.508, 2.143, 0.981 mW
     - 1.780, 2.188, 1.166 mW
     - 1.810, 2.191, 1.113 mW
   * - power on the workload at TT, block
     - 48.65 / 56.85 mW
     - 48.57 / 56.76 mW
     - 69.38 / 81.25 mW
     - 69.33 / 81.19 mW
   * - idle power at TT, share of full load
     - 2.6% / 2.6%
     - 2.4% / 2.4%
     - 2.3% / 2.3%
     - 2.2% / 2.2%
   * - static drop, lane, top
     - 0.17% / 0.20%, 0.86% / 1.00%
     - 0.17% / 0.20%, 0.86% / 1.00%
     - 0.12% / 0.14%, 1.54% / 1.80%
     - 0.15% / 0.17%, 1.54% / 1.80%
   * - cells placed, cell area, lane
     - 19,738, 3,394.0 um2
     - 18,553, 3,278.5 um2
     - 20,052, 3,425.1 um2
     - 19,126, 3,339.7 um2
   * - cells placed, cell area, top
     - 20,262, 2,748.1 um2
     - 19,176, 2,624.6 um2
     - 21,076, 2,881.5 um2
     - 20,764, 2,807.7 um2
   * - mutants, lane, top
     - 30 and 18, 27 and 17
     - 30 and 18, 27 and 17
     - 30 and 16, 26 and 20
     - 30 and 16, 26 and 20

Targets not met, each after more than three attempts (run record Layout of release 1.6): setup at 1.0 GHz of at least +30 ps at the top and flat, whose best figure in the 32-register top was +36.5 ps on a layout that failed the port skew and is +3.1 ps on the signed-off one; a lower clock class of standard-cell power, which rose by 2 to 4% with the second gated tree and the longer spine root, while the total fell.
The derivative's top of release 1.5 had no scan flop off its chains: the old count read 285 flops behind repair buffers as unstitched (run record Scan chains in the floorplan check).
The open items of the locked bench stay: the derivative's workload never reaches bank addresses 64 to 127, the derivative top's survivors 1, 6, 13 and 15 are argued, not shown, to act on no port, and level-2 adder positions 2 to 18 have no directed case.

Release 1.5
-----------

Release 1.5 adds the 64-register derivative, ``vrf_lane_r64`` and ``dittany_vrf_r64``, beside the 32-register block, built from the same sources with the register count as the parameter ``REGISTERS``.
Both blocks are built from commit 0f47498, and the one layout of each of the four levels is signed off at 850 MHz and at 1.0 GHz.
The whole sign-off runs on those layouts, recorded with ``--record``, give SIGNOFF PASS in all eight configurations with their power goals met, and every own check passes at both grades for both blocks (run record Sign-off runs of release 1.5).
The runs were made on the layouts of commit 7f640f7, which 0f47498 does not change. The derivative's top failed its mutant bar there, 25 of 30 caught against 26, and passed in its runs on the bench of 0f47498, whose carry case gained a second round, while the 32-register block's design, bench, coverage and lane mutant checks passed again on that bench.
The release runs (``signoff run --release``) of all eight configurations at commit c574ecb, on the same layouts, give SIGNOFF PASS at the release bars, the record check included.
A clean checkout of c574ecb with an empty build folder rebuilt all four levels in 375 s, and ``make digests`` there gives the digests below, equal to those of the signed-off layouts.
``make signoff``, ``make handoff`` and ``make release`` ran on the main checkout's build of those layouts, not in one sequence in the clean checkout.
The 32-register block's layouts and figures are those of release 1.4 apart from the lane's four bank names.

Changes
^^^^^^^

.. list-table::
   :header-rows: 1

   * - change
     - why
   * - ``REGISTERS`` through the spine's units, the lane and the bank wrapper, and the levels ``vrf_lane_r64`` and ``dittany_vrf_r64``
     - the derivative for cores with 64 registers, with a hardened lane of its own name
   * - bits 27 to 29 of the instruction word are the high bits of ``vr``, ``va`` and ``vb`` on the derivative and must be zero in 32-register code
     - a field without its high bit would name the wrong register on the derivative (the design review, row H1)
   * - ``VREG_COUNT`` at 0x00C, 64 on the derivative, unlisted and zero on the 32-register block
     - ``ID`` has no free field (row H4)
   * - the bank wrapper chooses its bank in a block named ``g_regfile``
     - one path for both banks; the 32-register lane's four bank instances are renamed, and nothing else of its netlist changes
   * - the bench and reference model build for either count, with directed cases at registers 31, 32 and 63, groups 28 and 60, each high bit set, ``VREG_COUNT`` and the error cases over 64 registers
     - the derivative's function (run record Testbench for release 1.5)
   * - a tile case whose accumulators cross the edges at bits 30:29 = 01, and a second round over the level-2 bands of bits 19 to 30
     - lane mutant 29 of release 1.4 and the derivative top's mutant 26, which the bench never reached, are caught (run record Mutant survivors)
   * - the flow, own checks and hand-off build either block with ``VARIANT=r64``, and the derivative's settings change only what differs
     - one flow for both blocks
   * - the derivative's lane: bank pitch 36.72 um, M5 straps from 1.08 um, M5 kept 0.3 um off the banks' pin edge
     - the 128 x 64 bank's supply pins crowd its signal pins (run record Layout of the 64-register derivative)
   * - the derivative's top: scan_en branches of 8, 5 ps more hold margin on the ``clk`` ports, a bump phase of its own
     - slew on the scan_en trunk, hold at the load port, the new outline (the same record)

The derivative against the 32-register block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: From the sign-off runs of release 1.5 and the own checks on the same layouts; 850 MHz / 1.0 GHz where they differ
   :header-rows: 1

   * - item
     - 32 registers
     - 64 registers
   * - lane setup at SS
     - +182.9 / +94.5 ps
     - +159.8 / +83.8 ps
   * - lane hold at SS, FF
     - +36.8, +12.3 ps
     - +37.3, +12.5 ps
   * - top setup at SS
     - +131.2 / +17.4 ps
     - +109.5 / +20.9 ps
   * - top hold at SS, FF
     - +38.5, +11.0 ps
     - +31.1, +7.9 ps
   * - flat setup at SS
     - +119.8 / +27.4 ps
     - +99.7 / +11.3 ps
   * - flat hold at SS, FF
     - +36.9, +11.0 ps
     - +31.2, +4.4 ps
   * - flat ``clk`` skew, insertion at SS
     - 77.7 ps, 440.7 to 518.5 ps
     - 66.7 ps, 493.2 to 560.0 ps
   * - tap spread at SS
     - 1.0 ps
     - 0.2 ps
   * - hold buffers, lane, top, flat
     - 4.3%, 6.8%, 4.7%
     - 4.4%, 6.2%, 4.7%
   * - SLVT, lane, top, flat
     - 0.0%, 3.7%, 0.8%
     - 0.0%, 5.0%, 1.1%
   * - power on the workload at TT, lane
     - 10.99 / 12.84 mW
     - 16.06 / 18.80 mW
   * - power on the workload at TT, block
     - 48.65 / 56.85 mW
     - 69.38 / 81.25 mW
   * - idle power at TT, share of full load
     - 2.6% / 2.6%
     - 2.3% / 2.3%
   * - static drop, lane, top
     - 0.17% / 0.20%, 0.86% / 1.00%
     - 0.12% / 0.14%, 1.54% / 1.80%
   * - lane cells placed, cell area
     - 19,738, 3,394.0 um2
     - 20,052, 3,425.1 um2
   * - top cells placed, cell area
     - 20,262, 2,748.1 um2
     - 21,076, 2,881.5 um2
   * - lane die
     - 61.236 x 122.040 um, 7,473.2 um2
     - 53.082 x 147.960 um, 7,854.0 um2
   * - top die
     - 157.086 x 278.640 um, 43,770.4 um2
     - 140.778 x 332.640 um, 46,828.4 um2

The derivative draws more power for its banks alone, which count at twice the 64 x 64 figure, and its top's drop is higher because its die is 54 um taller with 12 ``VSS`` bumps over its core at its phase, against 15.
Its insertion is 41.5 ps longer, by the longer trunk and arms of the H-tree and the taller lane tree, as the plan estimated.

Digests of release 1.5
^^^^^^^^^^^^^^^^^^^^^^

Content digests of the final layouts from ``make digests``, time stamps left out.
The 32-register top's DEF is that of release 1.4 byte for byte, and the lane's DEF differs from it in the four bank instance names and the order of eight clock gate lines alone, so both GDS streams differ too.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/vrf_lane/final.def``
     - ``cde70941c60d1444e3826e7b9a7cf8634f23571dfaa37f4c0bd93ca3e675aed1``
   * - ``build/vrf_lane/final.gds``
     - ``727da15e8d387d20dbf70a20069750e011738ae4ace329e288b165233d073e94``
   * - ``build/dittany_vrf/final.def``
     - ``b851c2cc647a09ad941f5d58aa245535bf5be99cf9f65fe49c0d4ed5c8591bfc``
   * - ``build/dittany_vrf/final.gds``
     - ``c7621e2202bfc8bcc128df4a2a76635b1a855043d437778e57da10d81136c2c7``
   * - ``build/vrf_lane_r64/final.def``
     - ``80aa2d8e25454032b3720670eefd2f69e381bfea68ddc789b69ba6820cb37af7``
   * - ``build/vrf_lane_r64/final.gds``
     - ``06bce435881cda966e6418374dc4273805d0990fce041f542049806ec46085f7``
   * - ``build/dittany_vrf_r64/final.def``
     - ``e584ede7f848e4836e874eebf2cbc553d0a23c879d9857f89df26d514e9ff7cc``
   * - ``build/dittany_vrf_r64/final.gds``
     - ``3f64168561b263e75cb234b59ce956de36acda0154bc8e4da147c0815f308a98``

Open, or noticed and left alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The derivative's top catches exactly the bar, 26 of 30 mutants of the all draw; the four survivors act on no port, which was reasoned from the RTL and not proved (run record Mutant survivors).
- The whole sequence of ``make signoff``, ``make handoff``, ``make release`` and ``make digests`` was not run in one clean checkout; the clean checkout rebuilt the layouts and their digests, and the sign-off and release runs read the main checkout's identical build.
- The derivative's thinnest margins are its top's setup at 1.0 GHz, +20.9 ps (flat +11.3 ps), its flat hold at FF, +4.4 ps, and its top's drop at 1.0 GHz, 1.80% of 2%.
- The derivative's workload never reaches bank addresses 64 to 127, so its power counts the lower half of each bank, at the bound of twice the 64 x 64 figure.
- The bank-gate proof covers the 64 x 64 bank only; the 128 x 64 branch of the bank wrapper is not proved.
- The refused-instruction issue rule of the plan (queue count and instructions in flight) is stricter than the interface's (a free completion entry); both blocks share it, and neither document was changed (the design review, row R8).
- ``tests/cases/mac_generate_stuck.patch``, the copy of lane mutant 29 that ``make check-mac-test`` uses, is not the drawn mutant; the figure of 10,939 failing steps recorded in release 1.4 comes from the patch (run record Mutant survivors).

Release 1.4
-----------

Release 1.4 of Dittany-VRF is built from commit 446979c.
It adds a 1.0 GHz grade: both levels are built again from their RTL for 1.0 GHz, in the outline and with the pins of release 1.3, and the one layout of each level is signed off against the specification's 850 MHz limits and against the grade's limits.
The function is that of release 1.3, whose patch is now part of the RTL, with its four registers in the scan chains, and ``ID`` still reads 0x44560204.
A clean checkout of commit 446979c, with an empty build folder, ran ``make signoff``, ``make handoff``, ``make release`` and ``make digests``, and ``vrf_lane``, ``vrf_lane_1ghz``, ``dittany_vrf`` and ``dittany_vrf_1ghz`` give SIGNOFF PASS at the release bars, with the power goals of both grades met.
Every own check passes on the same layouts at both grades, and signoff/pending is empty.
The runs are recorded in run record Release runs of release 1.4, the shortfall of release 1.3 at 1.0 GHz in run record Setup shortfall of the 1.3 layouts at 1.0 GHz and the retiming in run record Retiming and layout for 1.0 GHz.

Changes
^^^^^^^

.. list-table::
   :header-rows: 1

   * - change
     - why
   * - the load port register loads at every edge at which ``lsu_ld_ready`` is high
     - ``lsu_ld_valid`` drove the enables of 256 multiplexers, -107.3 ps at 1.0 GHz on the 1.3 layout
   * - the store port register is clocked through a gate of its own on the free spine clock, enabled by the move term and the unit's enable
     - ``lsu_st_ready`` drove the enables of 256 multiplexers, and the path moved by about 30 ps from one layout to the next
   * - a radix-4 Booth multiplier with the product held in carry-save form and a row of full adders ahead of the prefix adder
     - the multiplier's carry chain and operand fan-out, -40.8 ps at 1.0 GHz on the 1.3 layout
   * - lane port budgets at 1.0 GHz of 395 ps (lane side) and 470 ps (spine side), ``clk_en`` 495 and 370 ps
     - the split of the 1.3 link paths (the Dittany-VRF plan, The 1.0 GHz grade)
   * - both levels take their pins from tables of the 1.3 layouts, and the top keeps the 1.3 outline
     - the pin placer put 741 of the top's pins elsewhere once the netlist changed
   * - the spine takes what the wider lanes leave, 33.534 um
     - the lanes start at 54% utilization, so the lane grew from 57.996 to 61.236 um
   * - hold repair adds no margin of its own on the ``clk`` port inputs
     - its flat reference is already about 24 ps early at FF, and the extra buffers cost the load and store port paths their setup
   * - the lane's ``scan_en`` branches take 8 loads, not 16
     - the wider lane left 0.396 ns of slew on the trunk, against 0.32 ns
   * - the bump array keeps the phase of release 1.2
     - the integrator's placement of the block stays as it was

Release 1.4 against 1.3
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: 1.3 from its release run at 850 MHz and from the timing-only run of its layouts at 1.0 GHz (run record Setup shortfall of the 1.3 layouts at 1.0 GHz, sign-off parasitics); 1.4 from its release run
   :header-rows: 1

   * - item
     - 1.3, 850 MHz
     - 1.3, 1.0 GHz
     - 1.4, 850 MHz
     - 1.4, 1.0 GHz
   * - lane setup at SS
     - +145.1 ps
     - -31.6 ps (flat, inside the lanes)
     - +182.9 ps
     - +94.5 ps
   * - lane hold at SS and FF
     - +34.3, +9.8 ps
     - the same
     - +36.8, +12.3 ps
     - the same
   * - top setup at SS
     - +67.1 ps
     - not run
     - +131.2 ps
     - +17.5 ps
   * - top hold at SS and FF
     - +36.4, +11.1 ps
     - the same
     - +38.5, +11.0 ps
     - the same
   * - flat setup at SS
     - +71.8 ps
     - -104.2 ps, at the load and store port registers
     - +119.8 ps
     - +27.4 ps
   * - flat hold at SS and FF
     - +34.5, +6.8 ps
     - the same
     - +36.9, +11.0 ps
     - the same
   * - ``clk`` skew, flat, and insertion
     - 80.4 ps, 422.4 to 502.8 ps
     - the same
     - 77.7 ps, 440.7 to 518.5 ps
     - the same
   * - hold buffers, lane and top
     - 3.5%, 7.1%
     - the same
     - 4.3%, 6.8%
     - the same
   * - SLVT share, lane and top
     - 0.1%, 1.3%
     - the same
     - 0.0%, 3.7%
     - the same
   * - power at TT on the workload, lane and top
     - 10.81, 48.15 mW
     - not run
     - 10.99, 48.65 mW
     - 12.84, 56.85 mW
   * - idle power, share of full load
     - 2.8%
     - not run
     - 2.6% (0.961 of 36.789 mW)
     - 2.6% (1.122 of 43.258 mW)
   * - standard-cell area, lane and top
     - 3,115.5, 2,739.7 um2
     - the same
     - 3,394.0, 2,748.1 um2
     - the same
   * - placed cells, lane and top
     - 17,242 and 19,445 besides the spares
     - the same
     - 19,342 and 19,888 besides the spares
     - the same
   * - registers, lane and top
     - 4,256, 3,352 with the four spare flops that the change took
     - the same
     - 4,463, 3,352
     - the same
   * - die area, lane and top
     - 7,077.8, 43,770.4 um2
     - the same
     - 7,473.2, 43,770.4 um2
     - the same

The top's worst setup at 1.0 GHz lies on the store port's control registers behind ``lsu_st_ready``, and the flat one on the path from that port to the store port's gate enable.
The top's hold buffers serve mostly the load port register's data inputs (631 buffers, 2.1% of the top's cell area) and the spine input registers behind the lane up-links (426, 1.3%): the first take a port whose minimum delay is 0 from the clock's mean, and the second a lane register launched ahead of the spine's registers, which are clocked at the lanes' mean.

Spare cells
^^^^^^^^^^^

No spare is taken.
The lane holds 36 sets (360 cells and 36 ties), 1.86% of its 19,342 other standard cells, and the top 34 sets (340 and 34), 1.71% of its 19,888, both counted on the final layouts by ``make check-spares``.

Digests of release 1.4
^^^^^^^^^^^^^^^^^^^^^^

Content digests of the final layouts from ``make digests``, time stamps left out:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/vrf_lane/final.def``
     - ``2f70fff83f07f61d37d1c2c19ca4397882ca3fa0b896053d732b1811b8eab351``
   * - ``build/vrf_lane/final.gds``
     - ``0a50f76fd095c18212dfe8e68b20789a4d2aae585281f62b1640d33f7797c89d``
   * - ``build/dittany_vrf/final.def``
     - ``b851c2cc647a09ad941f5d58aa245535bf5be99cf9f65fe49c0d4ed5c8591bfc``
   * - ``build/dittany_vrf/final.gds``
     - ``ecdc892262b1502d0f7c86a029922d9996099b0e84df7851316c8ef7bc9e6d25``

Testbench
^^^^^^^^^

The testbench is the locked bench of release 1.3 (the 1.2 bench with its 1.3 patch), unchanged, with its twelve runs in every design description.
It passes on the RTL, on the synthesized netlists and on the routed netlists at both grades, with 100% of lines and branches covered, and the mutant draws catch 96.7% in the lane and 90.0% at the top.

Open, or noticed and left alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Nothing is open against a limit or a goal at either grade.
- The top's setup at 1.0 GHz has 17.5 ps, the thinnest margin of the release, on a path whose slack moved by about 30 ps from one layout to the next during the work.
- The clear of ``STATUS.ERROR`` still crosses as a pulse one ``axi_clk`` cycle long, as in release 1.3, and the plan's other crossings are levels or toggles.
- The static drop counts each bank at the limits' 1.2 or 1.412 mW; at the schedule's bound a bank draws 1.68 mW at 1.0 GHz, and no drop was run at that figure (the design review, row F5).
- The multiplier's carry-save form rests on the equivalence of the lane's netlist with its RTL and on the bench; an exhaustive simulation of one cell over all operand pairs was run while the change was made, outside the project, and is not part of it.
- The mutant draws catch 27 of 30 at the top as in release 1.3; no test was added for the survivors (run record Mutant survivors).

Release 1.3
-----------

Release 1.3 of Dittany-VRF is built from commit d6c5343.
It adds two requested changes of the control registers (Dittany-VRF interface, Control registers):

- ``STATUS`` bit 1 ``ERROR``, sticky, set at the ``clk`` edge that reports a completion with ``cmpl_error`` whether ``COUNT_EN`` is set or not, cleared by a write of one to it, cleared by ``rst_n`` and kept by ``axi_rst_n``;
- the revision in ``ID`` bits 15:8, 0x02 from this release on, so ``ID`` reads 0x44560204.

The change is made in the metal layers alone on the released 1.2 layouts, from 27 spare cells of the top's south band (the Dittany-VRF plan, Release 1.3 change in metal; run record Release 1.3 change in metal).
No cell of either level was added, removed, resized or moved, fill and taps are unchanged, and the lane is not changed at all.
A clean checkout of commit d6c5343, with an empty build folder, ran ``make signoff``, ``make handoff``, ``make release`` and ``make digests``, and both levels give SIGNOFF PASS at the release bars, with the power goals of release 1.2 met.
Every own check passes on the same layouts, the spare check and the base-layer checks among them, and signoff/pending is empty.
The runs are recorded in run record Release runs of release 1.3.

The base
^^^^^^^^

The frozen sources in rtl/ and tb/ and the flow rebuild the 1.2 layouts, and ``make final-top-1.3`` checks their content digests against the table of release 1.2 before it changes anything (``make check-base_digests``).
In the release run all four matched:

.. list-table:: Digests of the rebuilt 1.2 base, as checked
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

The change
^^^^^^^^^^

The RTL of the change (``eco/rtl.patch``) adds four registers: ``write_clear_q``, the port register of ``s_axi_wdata[1]``; ``error_clear_seen`` and ``error_flag`` in the ``clk`` domain; and ``error_seen_q``, the read sample.
The patch list ``eco/status_error.tsv`` builds them from spare flops and builds the clear decode, the flag's next state and the read data terms from spare gates and existing nets of the read mux, the ``CTRL`` decode and the completion port register.
The stage ``flow/dittany_vrf/metal_change.tcl`` makes the connections on the rebuilt 1.2 database and routes the changed nets by incremental global and detailed routing.
The router cannot hold the wires of other nets, and it moved neighbours in its search windows, so 866 of the top's 20,465 nets are wired differently from 1.2, every cell fixed.

The patched top netlist is proved equal to the 1.3 RTL synthesized alone (sign-off, equiv) and to the 1.3 RTL (rtl).
The same two proofs fail on the unchanged 1.2 netlist, on read data bits 1, 8 and 9, with the four new registers unpartnered (run record Release 1.3 change in metal).
The sign-off's frozen check holds the 1.3 layout to the 1.2 one (base layers, placement, pins, pin order and outline): 0 cells added, removed, resized or moved.
The own check ``base_layers`` finds the 352,968 components and the 18 GDS layers below M1 equal to 1.2's, and ``base_digests`` finds the lane's files and the base's unchanged.
The bench runs its new cases on the RTL and, in the sign-off's gate-level runs, on the synthesized and the patched netlists.
The scan chains are those of 1.2, and the shift check passes through all 25 of them on the 1.3 netlist.

Spare cells used and left
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - set
     - used
     - free
     - cells used
   * - 0_1
     - 9
     - 1
     - flop (``error_clear_seen``), nor2, nand2, aoi22, ao22, oai22, buf, inv_a, inv_b
   * - 0_2
     - 9
     - 1
     - flop (``write_clear_q``), nand2, oai22, aoi22, nor2, ao22, buf, xor2, inv_b
   * - 0_3
     - 5
     - 5
     - flop (``error_seen_q``), nor2, aoi22, ao22, oai22
   * - 1_4
     - 4
     - 6
     - flop (``error_flag``), aoi22, ao22, inv_a
   * - the other 30 sets of the top
     - 0
     - 300
     -
   * - each lane's 27 sets
     - 0
     - 270
     -

The top's spares are 1.75% of its 19,445 other standard cells, and the lane's 1.57% of 17,242, both counted on the final layouts by ``make check-spares`` with ties, fill and taps left out.
This is the one denominator for both levels; the 1.79% of the plan (earlier cell count) and the 1.72% of the 1.2 README (spares counted in the denominator) are replaced by it.

Release 1.3 against 1.2
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: The top; 1.2 from a sign-off run (slack, clocks, power) on the rebuilt 1.2 layout and from the 1.2 release record for the own checks, 1.3 from the release run
   :header-rows: 1

   * - item
     - 1.2
     - 1.3
   * - setup at SS, functional mode
     - +67.2 ps
     - +67.1 ps
   * - setup at FF, functional mode
     - +308.1 ps
     - +308.1 ps
   * - hold at SS, both modes
     - +38.8 ps
     - +36.4 ps
   * - hold at FF, both modes
     - +11.4 ps
     - +11.1 ps
   * - setup at SS, shift mode
     - +7481.2 ps
     - +7481.1 ps
   * - flat setup at SS, flat hold at SS and FF
     - +71.8, +34.5, +10.0 ps
     - +71.8, +34.5, +6.8 ps
   * - ``clk`` skew at the top's registers, flat
     - 28.1 ps, 80.3 ps
     - 28.1 ps, 80.4 ps
   * - insertion delay, flat ``clk``
     - 422.4 to 502.7 ps
     - 422.4 to 502.8 ps
   * - hold buffers, share of cell area
     - 7.1%
     - 7.1%
   * - power at TT on the workload (goal 70.0 mW)
     - 48.14 mW
     - 48.15 mW
   * - idle power, share of full load
     - 2.8% (0.994 of 35.644 mW)
     - 2.8% (1.002 of 35.652 mW)
   * - nets that the stage routed (71), wire and vias
     - 269.6 um, 781 vias (44 nets)
     - 932.1 um, 941 vias
   * - nets wired differently from 1.2 (866), wire and vias
     - 5,800.7 um, 9,527 vias (839 nets)
     - 6,828.6 um, 9,764 vias

The worst flat hold at FF is now the new path from ``write_addr_q[4]`` through the clear decode to ``error_clear_seen``, +6.8 ps, and the top's worst hold at SS the new path from ``error_flag`` to ``error_seen_q``, +36.4 ps.

Digests of release 1.3
^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Content digests (SHA-256), ``make digests``
   :header-rows: 1

   * - file
     - digest
   * - ``build/vrf_lane/final.def``
     - ``6ab3e823d43d35ed0b7b1588b0097875fa444149256e4f81058963a16ad9b308`` (as 1.2)
   * - ``build/vrf_lane/final.gds``
     - ``f304a9f5d8e7f3afb5031c95ba2ea5efcba585ee0af5d867f1bce59b49a2aa64`` (as 1.2)
   * - ``build/dittany_vrf_1_3/final.def``
     - ``ed8d632eaceae4348ecebdb9f4d97b83b63698ac910bec0db9702767139b09c7``
   * - ``build/dittany_vrf_1_3/final.gds``
     - ``f5f060a5903d888ced84fc854b3e2870ba0bdfa7a3ba9a12096306c1064fe9b1``

Testbench changes
^^^^^^^^^^^^^^^^^

The 1.3 testbench is the frozen 1.2 testbench with ``eco/tb.patch`` applied.
Two existing lines change and every other change is an addition, so every check of the 1.2 testbench still runs.
The design description of the change (``designs/dittany_vrf_1_3.json``) lists ``+test=status`` as a twelfth run.
Line numbers are those of the 1.2 files in tb/.

.. list-table::
   :header-rows: 1

   * - file and line
     - change
     - reason
   * - vrf_model.sv 20
     - ``ID_VALUE`` changed from 0x44560104 to 0x44560204
     - ``ID`` bits 15:8 hold the revision, 0x02 from release 1.3 on (Dittany-VRF interface, Control registers)
   * - vrf_model.sv after 245
     - class ``error_flag_model`` added
     - reference model of ``STATUS.ERROR``, kept as the values the bit may hold, because a clearing write taken where ``axi_rst_n`` acts may or may not act (Dittany-VRF interface, Resets)
   * - dittany_vrf_tb.sv after 246
     - state of ``STATUS.ERROR`` and of the writes to ``STATUS`` added
     - used by the lines below
   * - dittany_vrf_tb.sv after 421
     - ``update_error`` called at every ``clk`` edge
     - the bit is set at the edge at which a refused instruction is reported, whether ``COUNT_EN`` is set or not
   * - dittany_vrf_tb.sv after 598
     - function ``update_error`` added
     - steps the reference model with the edge's ``rst_n``, clearing write and refused completion, and counts the reads of ``STATUS`` taken at an edge that sets the bit
   * - dittany_vrf_tb.sv after 861
     - a write to ``STATUS`` records the edge that takes it and its bit 1
     - a write of one to bit 1 clears the bit at that edge, and a write of zero leaves it
   * - dittany_vrf_tb.sv after 896
     - reads of ``STATUS`` taken at the edge of a write to it are counted
     - the ``status`` run must meet that case
   * - dittany_vrf_tb.sv after 918
     - a read captures the reference bit together with the counters and ``CTRL``
     - a read returns the bit as set or cleared at the ``clk`` edges before the ``axi_clk`` edge that takes it
   * - dittany_vrf_tb.sv 942
     - bits 31:2 must read zero instead of bits 31:1, and two added lines check bit 1 against the reference model
     - ``STATUS`` bit 1 is ``ERROR`` from release 1.3 on
   * - dittany_vrf_tb.sv after 1707
     - ``refuse_kind``, ``meet_status_write`` and ``test_status`` added
     - the ``status`` run
   * - dittany_vrf_tb.sv after 1985
     - ``+test=status`` selects ``test_status``
     - the ``status`` run

The check of bit 1 applies to every read of ``STATUS`` in every run.
The 1.3 design description lists ``+test=status`` as a twelfth run.

The 12 runs pass on the RTL, on the synthesized netlist and on the patched netlist, coverage is 100% of lines and of branches, and the configured mutant draw catches 27 of 30 and 17 of 20.
That draw places no mutant on the new lines, so CI also runs the draws of seeds 2 and 4, which place one each there (``error_seen_q`` stuck at 1, ``error_clear_seen`` stuck at 0), both caught by the ``status`` run, and which pass both bars (29 of 30 and 18 of 20, 27 of 30 and 18 of 20).

Open, or noticed and left alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Nothing is open against a limit or a goal, and the whole change was made in metal.
The items of release 1.2 below still stand, and the change adds these:

- The clear request crosses from ``axi_clk`` to ``clk`` as a pulse one ``axi_clk`` cycle long, which the ``clk`` side takes only at the edge that takes the write, where the plan's other crossings are levels or toggles. A toggle needed three more flops than the spares within reach (the Dittany-VRF plan, Release 1.3 change in metal). The assertion ``clear_request_length`` holds the request to two ``clk`` edges in every bench run.
- The four new flops are plain flops outside the scan chains. Scan tests neither them nor their logic, and the shift mode leaves ``ERROR`` arbitrary until ``rst_n``.
- The flat hold at FF fell from +10.0 to +6.8 ps on the new path into ``error_clear_seen``; no spare was spent on it.
- The router moved the wires of 866 nets, not only the 54 whose pins changed, because it cannot hold its neighbours' wires. Four clock leaves were routed again whole.
- The top's worst hold at SS is now the new path from ``error_flag`` to ``error_seen_q``, +36.4 ps against +38.8 ps on a scan link in 1.2; at FF the worst path is that of 1.2, 0.2 ps tighter.
- The branch of ``s_axi_wdata[1]`` runs out to set 0_1, 20 um west, for its hold delay, and ``error_clear`` runs 56.5 um from set 0_1 to set 1_4.
- Another mutant draw (seed 3) catches 25 of 30, under the bar; its survivors lie in 1.2 logic, power-saving enables and a lane step counter of the kinds that run record Mutant survivors gives, and no test was added for them.
- The bench's reset cases do not require a clearing write or a read to land exactly at the edge where a reset acts; the reference model judges whatever lands there.

Release 1.2
-----------

Release 1.2 of Dittany-VRF is built from commit 38f0067.
It keeps the function, the rate and the outlines of release 1.1.
Each bank port is now clocked through a gate of its own, enabled by that port's enable register, so a port is clocked only in the cycles that read or write it, and the block's power on the workload falls from 96.5 to 48.1 mW.
Both levels carry spare cells, 27 sets in each lane and 34 in the spine and its south band, so that the next release can be a change in the metal layers of this one.
A clean checkout of that commit, with an empty build folder, ran ``make signoff``, ``make handoff``, ``make release`` and ``make digests``, and both levels give SIGNOFF PASS at the release bars, with the power goals of this release met.
Every own check passes on the same layouts, and signoff/pending is empty.
The runs are recorded in run record Release runs at commit 38f0067, and the work behind the release in run record Bank clock gates and spare cells (release 1.2) and run record Spare cells in both levels.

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

A change that takes a spare must first clear dont_touch on the spare cell and on its tie net, because the database refuses to rewire either while it is set (the Dittany-VRF plan, section Spare cells).

Open, or noticed and left alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Nothing is open against a limit or a goal.
The following stand as written in the records:

- The spare cells serve no function until a change connects them, which the requirements' rule that every cell serves the function does not foresee, and a spare flop taken into use is a plain flop outside the scan chains (the design review, row B5).
- The bank ports are clocked about 50 ps ahead of the flops for their 50 ps input hold, so they are the earliest sinks of ``clk`` and set the flat skew, 80.3 ps against 57.9 ps in 1.1; the flops alone lie within 30.0 ps.
- The top's hold buffers rose from 4.7% to 7.1% of its cell area, mostly on the spine registers that capture the lanes' outputs, because the spine's tree follows the lane view's latest register, which moved 11 ps later at FF. Building the spine to the lanes' mean arrival was not tried.
- Most of the lane's hold buffers serve scan links between flops under different clock gates, as in 1.1; stitching the chains by gate group was not tried.
- The proof of the gated bank has no delays and models the wrapper's ICGx2, not the SLVT ICGx5 that the tree stage puts in its place; sign-off's equivalence check covers the routed lane against the RTL.
- Bank contents are not kept across a scan load, as in 1.1.
- The DRC deck checks a sample of windows, 36 of the lane's 78 and 90 of the top's 448.
- Power, drop and the bank timing arcs rest on the banks' typical view, so those figures are estimates.
- The static drop depends on the block's phase on the core's bump array (the Dittany-VRF integration notes, Power).

Release 1.1
-----------

Release 1.1 of Dittany-VRF is built from commit e485b42.
It keeps the function and the rate of release 1.0 and recovers power and area in the lanes.
Synthesis turns the lane registers' enables into 588 clock gates behind each lane's own gate, and the lane and top outlines are derived again from the smaller lane at 54% start utilization.
A clean checkout of that commit, with an empty build folder, ran ``make signoff``, ``make handoff`` and ``make release``, and both levels give SIGNOFF PASS at the release bars, with the power goals of this release met.
Every own check passes on the same layouts, and signoff/pending is empty.
The runs are recorded in run record Release runs at commit e485b42, and the work behind the release in run record Gates behind the lane gate and the smaller outlines (release 1.1).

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
- The static drop now depends on where the block sits on the core's bump array. The block must be placed at the phase given in the Dittany-VRF integration notes (Power).
- The DRC deck checks a sample of windows, 36 of the lane's 78 and 90 of the top's 448.
- Power, drop and the bank timing arcs rest on the banks' typical view, so those figures are estimates.
- Seven mutant survivors remain in sign-off's counts, each caught by the bound checks on the RTL outside sign-off (run record Mutant survivors).
- The counters run of the testbench failed in the simulator on the lane assertion ``strip_landing``, which compared words that a run of unloaded registers leaves unknown. The assertion now compares with ``===``, and the run passes in both simulators (run record Counters run: strip_landing fails in the four-state simulator). The testbench still gives different stimulus for one seed in the two simulators, because it depends on the order in which a call's arguments are evaluated, and it is locked.

Release 1.0
-----------

Release 1.0 of Dittany-VRF is built from commit 527d03a.
A clean checkout of that commit, with an empty build folder, ran ``make signoff``, ``make handoff`` and ``make release``, and both levels, ``vrf_lane`` and ``dittany_vrf``, give SIGNOFF PASS at the release bars of the sign-off command.
Every own check of the project passes on the same layouts, and signoff/pending is empty.
The runs are recorded in run record Release runs at commit 527d03a.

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

The hand-off views, their corners and their use are given in the Dittany-VRF integration notes.

Limitations
^^^^^^^^^^^

Nothing is open against a limit.
The following stand as written in the records:

- The DRC deck checks a sample of windows, 36 of the lane's 91 and 101 of the top's 504.
- Power, drop and the bank timing arcs rest on the banks' typical view, so those figures are estimates.
- The top's setup margin of +27.4 ps lies on the ``scan_in`` ports into the lanes; the functional paths have more.
- The lane's registers are gated only at the lane clock pin (run record Lane clock gates behind the lane gate and the failed proof).
- Seven mutant survivors remain in sign-off's counts, each caught by the bound checks on the RTL outside sign-off (run record Mutant survivors).
- The counters run of the testbench fails in the simulator outside sign-off on the lane assertion ``strip_landing``, and passes in sign-off's; the cause is not traced (run record Mutant survivors).
