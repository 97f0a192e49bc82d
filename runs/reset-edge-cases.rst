Reset edge cases
================

The Dittany-VRF interface (section Resets) was rewritten for release 1.7.
Edge A is the first edge of a domain's clock at which its reset is sampled low, and the transfer at edge A is now the last one that a port of that domain can make.
Every handshake output of the domain must be low in the cycle after A.

.. list-table::
   :header-rows: 1

   * - domain
     - outputs low after edge A
   * - ``clk``, reset ``rst_n``
     - ``disp_ready``, ``lsu_ld_ready``, ``lsu_st_valid``, ``cmpl_valid``
   * - ``axi_clk``, reset ``axi_rst_n``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``

Release 1.6 closes these outputs one edge later, after A + 1, and discards what it takes at A + 1.
The bench run ``reset_edge`` places edge A on the edge at which each of the nine outputs would rise.
Its cases were written from the interface alone, before the RTL of either release was read, and the run was then made on the release 1.6 RTL (commit 8a500c1) to see it fail.

The run
-------

Each case applies both resets, waits 12 cycles, and starts its stimulus at an edge S of a chosen ``axi_clk`` phase.
It runs the stimulus once without a further reset and takes the first edge after S at which its output rises.
It then applies both resets again, runs the same stimulus from a new S of the same phase, and places edge A of the case's resets on that edge.
The same stimulus gives the same rise because the bench's knobs are quiet and the design's timing does not depend on the data.
Offers on a reset port stay valid until the reset ends and are then dropped, so that a port which takes a transfer during the reset is seen to.

A case counts as a hit when the transfers up to the rise are those of the run without the reset, the output was low on the sample before it, each reset landed on its planned edge A, and the reset of the output's own domain landed exactly on the rise.
Where only the other domain is reset, the output must rise at that edge as it did without the reset.
The bench prints each case with its edges and fails a case that missed.
It fails any transfer in a reset domain from A + 1 to Z, and any output of the table that is high after A.
With ``rst_n`` alone on a ``clk`` output, ``STATUS`` or a counter is read at the first ``axi_clk`` edge after A (A + 1 when A falls between two ``axi_clk`` edges, A + 2 when it falls on one), followed by the other counters, and every register is read again after Z.
Each read is checked against the reference model.

.. list-table:: rise edges without a reset, at both register counts
   :header-rows: 1

   * - output
     - stimulus
     - rises at
     - cases
   * - ``disp_ready``
     - a ``LOAD`` whose beats are held 40 cycles, four ``STORE`` of its register behind it, and a fifth waiting
     - S + 62
     - 0 to 4
   * - ``lsu_ld_ready``
     - a ``LOAD`` with its first beat on offer
     - S + 4
     - 5 to 9
   * - ``lsu_st_valid``
     - a ``STORE``
     - S + 12
     - 10 to 14
   * - ``cmpl_valid``
     - a refused word
     - S + 6
     - 15 to 20
   * - ``cmpl_valid``
     - a ``LOAD`` reported
     - S + 25
     - 21 to 25
   * - ``s_axi_awready``
     - a refused word, then a write of ``STATUS`` clearing ``ERROR``, its address two cycles ahead
     - S + 31
     - 26 to 30
   * - ``s_axi_wready``
     - the same with the data two cycles ahead
     - S + 31
     - 31 to 35
   * - ``s_axi_arready``
     - two reads, the second on offer when the first's response is taken
     - S + 7
     - 36 to 40
   * - ``s_axi_bvalid``
     - the write of ``STATUS`` with address and data together
     - S + 29
     - 41 to 45
   * - ``s_axi_rvalid``
     - a read of ``STATUS``
     - S + 5
     - 46 to 50

For each ``clk`` output, ``rst_n`` alone and both resets are each placed with ``rst_n``'s edge A on an ``axi_clk`` edge and on the edge between two, and ``axi_rst_n`` alone is placed once.
For each AXI output, ``axi_rst_n`` alone is placed once, and both resets and ``rst_n`` alone are each placed with ``rst_n``'s edge A on the rise and one ``clk`` edge later.
The refused word has a third ``rst_n`` case whose first read is ``ERROR_COUNT`` in place of ``STATUS``.

Release 1.6
-----------

The run was built in Verilator from commit 08e04fa, with the release 1.6 RTL, at both register counts, with the Verilator options of the sign-off's bench build.
Both runs stop at the bench's limit of 25 errors, during case 2.
The first lines of the 32-register run::

   ERROR cycle 667 (784.392 ns): output high after edge A of rst_n: disp_ready 1 cmpl_valid 0 lsu_ld_ready 0 lsu_st_valid 0
   ERROR cycle 667 (784.392 ns): AXI handshake output high after edge A of axi_rst_n
   ERROR cycle 1277 (1501.752 ns): STORE v21 (tag 49) taken at edge 1278, after edge A of rst_n
   ERROR cycle 1359 (1598.184 ns): reset_edge case 0: 1 transfers taken after edge A while its reset was low
   reset_edge case 0: disp_ready rises at S + 62 without a reset; rst_n A S + 62 (axi_clk edge), axi_rst_n A none; hit
   stopping after 25 errors
   BENCH FAIL

The derivative's run gives the same lines 640 cycles later, because its whole-file load before the first case is twice as long.
The first two lines come from the resets before each pass: ``disp_ready`` and ``s_axi_arready`` are high while the block is idle, and release 1.6 keeps them high in the cycle after A.
Every reset of the run fails in this way.

To see every case, a scratch copy of the bench with the error limit raised to 100,000 was built at both counts and not committed.
It ran to its end with 380 errors at each count, and all 51 cases hit their edge.
Apart from the idle outputs above, the cases failed as follows, identically at both counts.

.. list-table::
   :header-rows: 1

   * - cases
     - output, resets
     - failures on release 1.6
   * - 0 to 3
     - ``disp_ready``, ``rst_n`` or both
     - the waiting ``STORE`` is taken at A + 1
   * - 5 to 8
     - ``lsu_ld_ready``, ``rst_n`` or both
     - the first load beat is taken at A + 1
   * - 10 to 13
     - ``lsu_st_valid``, ``rst_n`` or both
     - the first store beat is taken at A + 1
   * - 15, 18, 19, 21, 23, 24
     - ``cmpl_valid``, ``rst_n`` or both
     - the completion is shown in the cycle after A
   * - 16
     - ``cmpl_valid`` (refused), ``rst_n``, between ``axi_clk`` edges
     - as above, and ``STATUS read 00000003, expected ERROR 0`` at A + 1
   * - 17
     - the same, ``ERROR_COUNT`` read first
     - as above, and ``counter at 01c read 1, expected 0..0`` at A + 1
   * - 22
     - ``cmpl_valid`` (``LOAD``), ``rst_n``, between ``axi_clk`` edges
     - as above, and ``counter at 014 read 1, expected 0..0`` at A + 1
   * - 26, 31
     - ``s_axi_awready``, ``s_axi_wready``, ``axi_rst_n``
     - the write is taken at A + 1, and ``STATUS read 00000000, expected ERROR 1`` after Z
   * - 27, 28, 32, 33
     - the same, both resets
     - the write is taken at A + 1 (``rst_n`` clears ``ERROR`` in any case)
   * - 36 to 38
     - ``s_axi_arready``, ``axi_rst_n`` or both
     - the second read is taken at A + 1
   * - 41 to 43
     - ``s_axi_bvalid``, ``axi_rst_n`` or both
     - the write response is taken at A + 1
   * - 46 to 48
     - ``s_axi_rvalid``, ``axi_rst_n`` or both
     - the read response is taken at A + 1
   * - 4, 9, 14, 20, 25
     - ``clk`` outputs, ``axi_rst_n`` alone
     - none (the output rises at A, as it must)
   * - 29, 30, 34, 35, 39, 40, 44, 45, 49, 50
     - AXI outputs, ``rst_n`` alone
     - none (the output rises at A, as it must)

Cases 15, 18, 19, 21, 23 and 24 read their first register at A + 2, after the counters and ``ERROR`` are cleared at A + 1, so they show the completion but not its count.
The write at edge A in case 41 clears ``ERROR`` on release 1.6 as the interface now requires, so only its response fails.

The other runs of the bench, with the reset model now acting at edge A, were made on the same builds.

.. list-table::
   :header-rows: 1

   * - run
     - 32 registers
     - 64 registers
   * - workload, isa, tiles, hazards, phases, completions, random with seed 1
     - pass
     - pass
   * - counters
     - 3 errors
     - 3 errors
   * - reset_sweep, status
     - 25 errors (limit)
     - 25 errors (limit)
   * - reset_traffic
     - 7 errors
     - 5 errors
   * - random with seed 2
     - pass
     - 3 errors

The random run with seed 2 passes at 32 registers because its resets are drawn at random and none of them meets a high output there.

A placement check
-----------------

A scratch copy of the bench that places the own domain's edge A one edge after the rise (``clk`` outputs) or one ``axi_clk`` cycle after it (AXI outputs) was run once, at 32 registers, on the RTL of commit d3e85fb (which closes the outputs at edge A), and not committed.
All 36 cases that reset the output's own domain missed, for example ``reset_edge case 0 missed its edge: ... own A at S + 63, rise at S + 62``, and the 15 cases that reset only the other domain hit, because the copy moves no other edge.

Release 1.7 RTL
---------------

The RTL that closes the handshake outputs at edge A (commit cf66d1e) was then merged with the bench (merge commit 8189bb1).
On the merge, the sign-off's bench check of both lane configurations (``signoff run signoff/vrf_lane.toml --only design,bench`` and the same with ``signoff/vrf_lane_r64.toml``) passed its twelve runs, each ending in BENCH PASS.
The reset_edge run was not among them, because the designs list twelve runs, the most that the design check allows.
It was run with the sign-off's own build and command line at both counts, and in the team's simulator.
The cases were then folded into the reset_sweep run, after its sweep (commit a813f5a), and the sign-off's bench check passed all twelve runs at both counts with ``reset_edge: 51 of 51 cases placed edge A on the rise of their output`` in the reset_sweep log.

.. list-table::
   :header-rows: 1

   * - run
     - 32 registers
     - 64 registers
   * - sign-off design and bench, twelve runs
     - 12 of 12, 1.34 s of simulation
     - 12 of 12, 1.81 s of simulation
   * - reset_edge, sign-off's Verilator build
     - BENCH PASS, 51 of 51 hits, 16,690 cycles, 0.17 s
     - BENCH PASS, 51 of 51 hits, 18,482 cycles, 0.24 s
   * - reset_edge, the team's simulator
     - BENCH PASS, 51 of 51 hits, 16,690 cycles
     - BENCH PASS, 51 of 51 hits, 18,482 cycles
   * - sign-off coverage of the lane, twelve runs
     - 100% of 117 lines, 100% of 41 branches
     - 100% of 117 lines, 100% of 41 branches

Every rise edge is the same as on release 1.6, so the outputs rise where they did and only their reset changed.
No case failed, and no transfer was taken in a reset domain from A + 1 to Z.
Mutants, gate-level runs and the top configuration's coverage, which holds the spine's reset logic, were not run.
