Testbench for release 1.7
=========================

The testbench and the reference model follow the reset rule of the Dittany-VRF interface (section Resets) as rewritten for release 1.7.
Edge A is the first edge of a domain's clock at which its reset is sampled low, and the transfer at edge A is the last one that a port of that domain can make.
The bench applies its reset model at edge A, where release 1.6 applied it at A + 1, and it fails every handshake output of the domain that is high in the cycle after A and every transfer taken from A + 1 while the reset is low.
It builds for either block as before, sets no parameter of the design and reaches nothing inside it.

The reset-edge cases, in ``tests/cases/reset_edge_cases.svh``, run after the sweep in the reset_sweep run, because the sign-off's design check allows twelve runs at most and the designs list twelve.
``+test=reset_edge`` runs them alone.

Reset model
-----------

At edge A of ``rst_n`` the model discards every instruction that has not been reported, and the registers that those instructions write become unknown.
The counters and ``STATUS.ERROR`` are cleared at A + 1, as before.
A completion that the design shows in the cycle after A fails, and the model neither counts it nor sets ``ERROR`` for it.
At edge A of ``axi_rst_n`` the outstanding responses are dropped and ``CTRL`` returns to 1 at A + 1.
A write taken at edge A changes ``CTRL`` or clears ``ERROR`` as it asks, so the model now holds one value of each where it held both values for a write taken at A or A + 1.

Offers that a reset meets are requeued at edge A and offered again at once, as they were at A + 1.
A load beat on offer at edge A stays on offer, unchanged, until ``rst_n`` is sampled high again.
In the ``reset_edge`` run every offer is held through the reset in this way and dropped when the reset ends.

Changed outcomes of release 1.6 cases
-------------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - release 1.6
     - release 1.7
   * - an instruction, load beat or store beat taken at A + 1 of ``rst_n`` (reset_sweep, reset_traffic, counters, status, random with seed 2)
     - taken, then discarded
     - fails
   * - an AXI request or response taken at A + 1 of ``axi_rst_n`` (same runs)
     - taken, then discarded
     - fails
   * - handshake outputs in the cycle after A
     - free
     - must be low
   * - a write of ``CTRL`` taken at edge A of ``axi_rst_n`` (reset_sweep, AXI write and read, and ``COUNT_EN`` across ``axi_rst_n``)
     - either value
     - the value written
   * - a write of ``STATUS`` clearing ``ERROR`` taken at edge A of ``axi_rst_n`` (status, clearing write around edge A)
     - either value
     - cleared
   * - a completion shown in the cycle after A (reset_sweep counter reads, status reads across ``rst_n``)
     - counted and flagged until A + 1
     - fails, neither counted nor flagged
   * - ``rst_after``, ``sweep_dispatch`` and the completions sweep of reset_sweep
     - delay or offset names A + 1
     - names A, one edge later in the stimulus, so that each sweep keeps its offsets from the last open edge
   * - transfers met by a reset in reset_sweep
     - counted at A + 1, AXI ones within two edges before it
     - counted at A, AXI ones at A alone
   * - a load beat on offer when ``rst_n`` falls
     - withdrawn at A + 1
     - held until the reset ends

The reset_edge run
------------------

Each of the 51 cases applies both resets, runs a deterministic stimulus from an edge S once without a further reset and records the edge at which its output rises, then applies both resets again and runs the same stimulus with edge A placed on that edge.
A case hits when the transfers up to the rise match, the output was low before it, each reset landed on its planned edge and the output's own domain was reset exactly at the rise.
With only the other domain's reset, the output must rise at that edge as it did without the reset.
The run fails a case that misses and any transfer in a reset domain from A + 1 to Z.
With ``rst_n`` alone on a ``clk`` output it reads ``STATUS`` or a counter at the first ``axi_clk`` edge after A, then the other counters, and every register after Z, all against the model.
The cases, their rise edges and the failures on release 1.6 are in run record Reset edge cases.

Changes by hunk
---------------

The lines are those of release 1.6 (``git diff 8a500c1 -- tb``).

.. list-table:: tb/dittany_vrf_tb.sv
   :header-rows: 1

   * - hunk
     - change
     - reason
     - check added or kept
   * - 122
     - ``hold_offers``, the held load beat, the transfer trace and the output watcher
     - offers that stay valid through a reset, and the reset_edge cover point
     - a transfer during a reset shows
   * - 257, 2028, 2063, 2246
     - comments and messages name edge A
     - the reset acts at A
     - kept
   * - 436, 660, 738, 774
     - outputs sampled and transfers noted while a case is traced
     - reset_edge cover point
     - added
   * - 459
     - reset model at the first edge that samples a reset low; held offers dropped when the reset ends
     - edge A
     - every reset of every run
   * - 488, 501
     - ``clk`` and AXI reset models at edge A; load beat held; hit counts at A alone
     - edge A
     - reset_sweep hit counts
   * - 526
     - ``clk`` outputs low from the cycle after A
     - outputs closed after A
     - every reset
   * - 560
     - a completion shown after A fails and is not counted
     - suppressed completions
     - every reset
   * - 594, 624
     - a write of ``CTRL`` or ``STATUS`` taken at A acts as asked
     - writes at A are certain
     - reset_sweep, status
   * - 710, 721, 760
     - instruction, load beat or store beat taken after A fails
     - no transfer at A + 1 or later
     - every reset
   * - 796, 815, 836
     - AXI outputs low from the cycle after A; the held-response checks end at A
     - outputs closed after A
     - every reset
   * - 828, 852, 882, 923
     - AXI request or response taken after A fails
     - no transfer at A + 1 or later
     - every reset
   * - 2092, 2184
     - ``sweep_dispatch``, ``rst_after`` and the completions sweep place A where they placed A + 1
     - sweeps keep their offsets from the last open edge
     - reset_sweep, counters, status
   * - 2306, 2369
     - ``test_reset_edge`` and its cases
     - the new run
     - added

.. list-table:: tb/vrf_model.sv
   :header-rows: 1

   * - hunk
     - change
     - reason
     - check added or kept
   * - 214
     - counter range explained by the stall count alone
     - ``COUNT_EN`` is certain around ``axi_rst_n``
     - kept
   * - 236, 267
     - ``STATUS.ERROR`` step without an uncertain clear
     - a clearing write at A clears
     - status run
   * - 282
     - comment names edge A
     - as above
     - kept

Runs
----

Each run used ``-j 4``.
The release 1.6 column is the release 1.6 bench on the release 1.6 RTL (commit 8a500c1, into ``build/signoff/base32`` and ``base64``), and the release 1.7 column is this bench at merge commit 8189bb1, with the RTL of commit cf66d1e, which closes the outputs at edge A (into ``b32`` and ``b64``).
The reset_edge lines are that run on the sign-off's own Verilator build of the same commit, with the sign-off's command line.

.. list-table::
   :header-rows: 1

   * - configuration
     - release 1.6
     - release 1.7, twelve runs
     - reset_edge
     - simulation, twelve runs
   * - lane, 32 registers
     - 12 of 12
     - 12 of 12
     - pass, 51 of 51 hits, 16,690 cycles, 0.17 s
     - 1.29 s (1.6), 1.34 s (1.7)
   * - lane, 64 registers
     - 12 of 12
     - 12 of 12
     - pass, 51 of 51 hits, 18,482 cycles, 0.24 s
     - 2.98 s (1.6), 1.81 s (1.7)

All thirteen runs take about 1.5 s at 32 registers and 2.1 s at 64, far below the 40 s that sign-off allows.
The team's simulator ran reset_edge on the same sources at both counts and gave the same hits and cycle counts.
The sign-off's coverage check of both lane configurations (``--only coverage``, into ``c32`` and ``c64``) passes with 100% of lines (117) and 100% of branches (41), from the twelve runs of the designs.

.. list-table:: transfers at edge A in reset_sweep
   :header-rows: 1

   * - count
     - 1.6, 32 registers
     - 1.7, 32 registers
     - 1.6, 64 registers
     - 1.7, 64 registers
   * - dispatch, load beat, store beat
     - 5, 10, 3
     - 8, 9, 4
     - 5, 9, 3
     - 8, 10, 5
   * - AXI write, read, response
     - 8, 6, 10
     - 3, 2, 12
     - 8, 6, 10
     - 3, 3, 13
   * - counter read, ``CTRL`` write
     - 10, 8
     - 8, 3
     - 8, 8
     - 10, 3

The 1.6 counts are at A + 1, the AXI ones at A or A + 1, and the 1.7 counts at edge A alone.
Run lengths changed in counters, random, reset_sweep, reset_traffic and status (status from 7,231 to 8,023 cycles at 32 registers, reset_traffic from 12,976 to 13,996 at 64), all within their watchdogs.

Inputs that must fail
---------------------

The release 1.6 RTL is the bad input of the new reset model: counters, reset_sweep, reset_traffic, status and reset_edge fail at both register counts, and random with seed 2 at 64 registers (run record Reset edge cases).
A scratch copy of the bench that places edge A one edge past the rise missed all 36 cases that reset the output's own domain.

Open items and weaknesses
-------------------------

- With ``+test=reset_edge`` as a thirteenth entry the design check failed (``fail bench/runs: 13 runs (at most 12)``), so the cases were folded into the reset_sweep run, which now takes both. Sign-off's bench, coverage, mutant and gate-level checks therefore run them, in the release 1.7 sign-off runs (run record Sign-off runs of release 1.7).
- The cover point of a case whose own domain is reset rests on the run without the reset: on a design that meets the rule the output stays low, so the rise is shown by the matching transfers and the same start state, not seen.
- Only the placement 1 cases with ``rst_n`` alone read a register at A + 1. Placement 0 reads at A + 2, after the counters and ``ERROR`` are cleared, so those cases cannot tell whether a completion shown at A was counted.
- Each output is met at one kind of rise: ``disp_ready`` from a full queue (not its rise after Z), ``lsu_st_valid`` at the first beat of a ``STORE`` (not between beats), ``cmpl_valid`` for a refused word and a ``LOAD``, ``s_axi_arready`` after a read response, and the write readies with the two valids two cycles apart.
- Both resets are held for their minimum lengths in reset_edge.
- ``STALL_COUNT`` stays a range in the model and is not predicted.
- Only reset_edge was run in the team's simulator. The other twelve runs were made in Verilator alone.
