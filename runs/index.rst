Runs
====

Each run that decided something has a record beside this table.
Slack is at SS with 5% OCV and the specification's uncertainty; until the clock tree is built it is taken with ideal clocks.
Area is the standard-cell area in um2 with taps, ties and repair buffers, banks and lanes not counted.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - ``vrf_lane``
     - synthesis with inferred clock gates
     - +2 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 2,472
     - lane-clock-gates.rst
   * - 2
     - ``vrf_lane``
     - placement
     - +76.2
     - 0
     - not timed
     - none (global placement estimate 1.03 at the top 1%)
     - not routed
     - 3,649
     - lane-first-synthesis.rst
   * - 3
     - ``vrf_lane``
     - sign-off, whole run
     - +90.7
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 3,549
     - lane-back-end.rst
   * - 4
     - ``dittany_vrf``
     - sign-off, whole run 2
     - +92.4
     - 0
     - +4.8 (FF)
     - 0
     - 0 router, 40 drc (rule M4.W.3 inside lane 0)
     - 2,557
     - top-back-end.rst
   * - 5
     - ``vrf_lane``
     - GDS, bank vias mended
     - +77.2 (finish)
     - 0
     - +11.4 (finish)
     - 0
     - 0 (rule M4.W.3 over the whole lane)
     - 3,549
     - lane-bank-vias.rst
   * - 6
     - ``vrf_lane``
     - sign-off, whole run, SIGNOFF PASS
     - +90.7
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 3,549
     - signoff-6721cd3.rst
   * - 7
     - ``dittany_vrf``
     - sign-off, whole run, SIGNOFF FAIL (gatesim, ir, drc)
     - +110.9
     - 0
     - +6.4 (FF)
     - 0
     - 0 router, 1 drc (V0.M1.AUX.3)
     - 2,639
     - signoff-6721cd3.rst
   * - 8
     - ``dittany_vrf``
     - power and drop checks, four trial grids
     - 
     - 
     - 
     - 
     - 
     - 
     - ir-drop.rst
   * - 9
     - ``vrf_lane``
     - sign-off, whole run, SIGNOFF PASS
     - +105.4
     - 0
     - +15.2 (FF)
     - 0
     - 0
     - 3,548
     - signoff-89aab45.rst
   * - 10
     - ``dittany_vrf``
     - sign-off, whole run, SIGNOFF OPEN (gatesim, drc)
     - +98.1
     - 0
     - +3.9 (FF)
     - 0
     - 0 router, 1 drc (V0.M1.AUX.3)
     - 2,669
     - signoff-89aab45.rst
   * - 11
     - ``vrf_lane``
     - synthesis with gates behind the lane gate, equivalence of six pairs of netlist and reference
     - +4 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 3,386
     - lane-clock-gating.rst
   * - 12
     - ``vrf_lane``
     - sign-off, whole run, SIGNOFF PASS (signals from M2, planned ``scan_en`` tree)
     - +87.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 3,524
     - routing-from-m2.rst
   * - 13
     - ``dittany_vrf``
     - gate-level simulation alone, lane netlist as the lane model, layouts of 89aab45
     - 
     - 
     - 
     - 
     - 
     - 
     - top-gatesim.rst
   * - 14
     - ``dittany_vrf``
     - sign-off, whole run, SIGNOFF FAIL (crossings: a misplaced configuration key; record)
     - +29.0
     - 0
     - +7.6 (FF)
     - 0
     - 0 router, 0 drc
     - 2,632
     - flat-hold.rst
   * - 15
     - ``dittany_vrf``
     - sign-off, whole run with ``--record``, SIGNOFF PASS (flat port references, input hold margin)
     - +27.4
     - 0
     - +7.2 (FF)
     - 0
     - 0 router, 0 drc
     - 2,658
     - flat-hold.rst, scan-enable-tree.rst
   * - 16
     - ``vrf_lane``
     - sign-off, whole run with ``--record``, SIGNOFF PASS, same lane as run 12
     - +87.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 3,524
     - routing-from-m2.rst
   * - 17
     - ``vrf_lane``
     - clean checkout: make signoff, make release; SIGNOFF PASS at the release bars
     - +87.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 3,524
     - signoff-527d03a.rst
   * - 18
     - ``dittany_vrf``
     - clean checkout: make signoff, make handoff, make release; SIGNOFF PASS at the release bars
     - +27.4
     - 0
     - +7.2 (FF)
     - 0
     - 0 router, 0 drc
     - 2,658
     - signoff-527d03a.rst
   * - 19
     - ``vrf_lane``
     - clock tree with gates behind the lane gate; stopped at the hold buffer limit (banks on gated leaves)
     - +93.2
     - 0
     - -137.0
     - not routed
     - not routed
     - not reached
     - lane-gates-1-1.rst
   * - 20
     - ``vrf_lane``
     - sign-off, whole run, gates behind the lane gate, core at 54%; SIGNOFF PASS
     - +85.7
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 3,109
     - lane-gates-1-1.rst
   * - 21
     - ``dittany_vrf``
     - sign-off, whole run, gates behind the spine's gates too; SIGNOFF FAIL (ir, 2.14% VSS)
     - +82.8
     - 0
     - +10.7 (FF)
     - 0
     - 0 router, 0 drc
     - 2,720
     - lane-gates-1-1.rst
   * - 22
     - ``dittany_vrf``
     - sign-off, whole run, spine gates outside its RTL gates, bump array at the best phase; SIGNOFF PASS
     - +58.0
     - 0
     - +8.4 (FF)
     - 0
     - 0 router, 0 drc
     - 2,664
     - lane-gates-1-1.rst
   * - 23
     - ``vrf_lane``
     - clean checkout of e485b42: make signoff, make release; SIGNOFF PASS at the release bars
     - +85.7
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 3,109
     - signoff-e485b42.rst
   * - 24
     - ``dittany_vrf``
     - clean checkout of e485b42: make signoff, make handoff, make release; SIGNOFF PASS at the release bars
     - +58.0
     - 0
     - +8.4 (FF)
     - 0
     - 0 router, 0 drc
     - 2,664
     - signoff-e485b42.rst
   * - 25
     - ``vrf_lane``
     - final layout with 27 spare sets; equivalence, own check spares, sign-off placement, structure, equiv, routing, constrained, clocks and electrical
     - +90.7 (finish)
     - 0
     - +13.0 (finish)
     - 0
     - 0 router, drc not run
     - 3,149
     - spares.rst
   * - 26
     - ``dittany_vrf``
     - final layout on the lane of run 25, without spares of its own
     - +52.8, +41.7 (final)
     - 0
     - +7.1 (final)
     - 0
     - 0 router, drc not run
     - 2,694
     - spares.rst
   * - 27
     - ``dittany_vrf``
     - final layout on the lane of run 25 with 34 spare sets; equivalence, own check spares
     - +50.0, +39.7 (final)
     - 0
     - +3.9 (final)
     - 0
     - 0 router, drc not run
     - 2,656
     - spares.rst
   * - 28
     - ``vrf_lane``
     - bank port gates (ICGx2) on the parent of the nearest leaf; clock tree stage
     - +125.2 (tree)
     - 0
     - +10.0 (tree)
     - 0
     - not routed
     -
     - bank-clock-gates.rst
   * - 29
     - ``vrf_lane``
     - ICGx5 gates hung by arrival, 30 ps ahead; whole sign-off, all but the record pass
     - +149.5
     - 0
     - +12.4 (FF)
     - 0
     - 0 router, 0 drc
     - 3,112
     - bank-clock-gates.rst
   * - 30
     - ``vrf_lane``
     - RVT gates 45 ps ahead; the tree stage stops, a port 21 ps off its target
     -
     -
     -
     -
     -
     -
     - bank-clock-gates.rst
   * - 31
     - ``vrf_lane``
     - SLVT ICGx5 55 ps ahead, spare cells; whole sign-off with ``--record``, SIGNOFF PASS at 10.81 mW
     - +145.1
     - 0
     - +9.8 (FF)
     - 0
     - 0 router, 0 drc
     - 3,116
     - bank-clock-gates.rst
   * - 32
     - ``dittany_vrf``
     - lane of run 31, spare cells in the spine; whole sign-off with ``--record``, SIGNOFF PASS at 48.14 mW
     - +67.2
     - 0
     - +11.4 (FF)
     - 0
     - 0 router, 0 drc
     - 2,740
     - bank-clock-gates.rst
   * - 33
     - ``vrf_lane``
     - clean checkout of 38f0067: make signoff, make handoff, make release, make digests; SIGNOFF PASS at the release bars
     - +145.1
     - 0
     - +9.8 (FF)
     - 0
     - 0 router, 0 drc
     - 3,116
     - signoff-38f0067.rst
   * - 34
     - ``dittany_vrf``
     - the same clean checkout; SIGNOFF PASS at the release bars; a second clean checkout gives the same layout digests
     - +67.2
     - 0
     - +11.4 (FF)
     - 0
     - 0 router, 0 drc
     - 2,740
     - signoff-38f0067.rst
   * - 35
     - ``dittany_vrf`` 1.3
     - metal change A, three delay cells on ``s_axi_wdata[1]``; routed clean at the third call
     - +68.5 (stage)
     - 0
     - -41.0 (FF, port register of ``s_axi_wdata[1]``)
     - 0
     - 0 router
     - 2,740
     - metal-change-1-3.rst
   * - 36
     - ``dittany_vrf`` 1.3
     - metal change B, six delay cells by way of set 0_1; stopped with 5 router violations
     - not timed
     - not timed
     - not timed
     - 0
     - 5 router
     - 2,740
     - metal-change-1-3.rst
   * - 37
     - ``dittany_vrf`` 1.3
     - metal change C, B with the violations' nets routed again; stopped with 3 router violations
     - not timed
     - not timed
     - not timed
     - 0
     - 3 router
     - 2,740
     - metal-change-1-3.rst
   * - 38
     - ``dittany_vrf`` 1.3
     - metal change D, the constant high from set 0_2; routed clean at the fourth call; whole sign-off with ``--record``, SIGNOFF PASS
     - +67.1
     - 0
     - +11.1 (FF)
     - 0
     - 0 router, 0 drc
     - 2,740
     - metal-change-1-3.rst
   * - 39
     - both levels, 1.3
     - clean checkout of d6c5343: ``make signoff``, ``make handoff``, ``make release``, ``make digests``; SIGNOFF PASS at the release bars, every own check, the 1.2 base digests as released, the 1.3 top's digests as in run 38
     - +67.1
     - 0
     - +11.1 (FF)
     - 0
     - 0 router, 0 drc
     - 2,740
     - signoff-release-1-3.rst
   * - 40
     - both levels, 1.3
     - flat timing of the routed 1.3 layouts with the 1.0 GHz constraints, before any change; setup fails in three classes
     - -107.3 (1.0 GHz)
     - not recorded
     - +6.8 (FF)
     - 0
     - 0 router
     - 2,740
     - shortfall-1ghz.rst
   * - 41
     - both levels
     - run A: the 1.3 RTL with the load port change, built for 1.0 GHz; the lane grew out of the outline
     - -0.1 (top, flat)
     - -0.1
     - +10.5 (FF)
     - 0
     - 0 router
     - not recorded
     - retiming-1ghz.rst
   * - 42
     - ``vrf_lane``
     - run B: multiplier variants, placement only
     - +54.4 to +135.9 (placed)
     - 0
     - not timed
     - not routed
     - not routed
     - 3,044 to 3,390
     - retiming-1ghz.rst
   * - 43
     - ``dittany_vrf``
     - runs C and D: store slots, then no hold margin of its own on the port inputs
     - -4.1, then +5.0 (flat)
     - -6.3, then 0
     - +9.5 (FF)
     - 0
     - 0 router
     - not recorded
     - retiming-1ghz.rst
   * - 44
     - both levels
     - runs E and F: multiplier E0 and the fixed outline, then ``clk_en`` at 470 ps; pins moved, ``scan_en`` slew failed in the lane's sign-off
     - -11.4, then +72.6 (lane); +12.4 (top, flat)
     - 0
     - +9.5 (FF)
     - 0
     - 0 router
     - 3,428 (lane)
     - retiming-1ghz.rst
   * - 45
     - both levels
     - runs G and H: the store port register back, pins from the 1.3 tables, ``scan_en`` branches of 8, port hold margins by clock
     - +87.0 (lane); +39.8 own, +30.3 flat (top)
     - 0
     - +10.2 (FF)
     - 0
     - 0 router
     - 3,428 (lane), 2,774 (top)
     - retiming-1ghz.rst
   * - 46
     - ``dittany_vrf``
     - runs I and J: pin shapes drawn exactly, then the store port register on a gate of its own
     - -2.2 flat, then +66.3 own, +53.6 flat
     - not recorded, then 0
     - +9.7 (FF)
     - 0
     - 0 router
     - 2,738
     - retiming-1ghz.rst
   * - 47
     - both levels, both grades
     - run K to sign-off: the whole runs of the four configurations with ``--record``, the own checks at both grades and ``make handoff``; SIGNOFF PASS in all four
     - +182.9 / +94.5 (lane), +131.2 / +17.5 (top), 850 MHz / 1.0 GHz
     - 0
     - +11.0 (FF)
     - 0
     - 0 router, 0 drc
     - 3,394 (lane), 2,748 (top)
     - signoff-release-1-4.rst
   * - 48
     - both levels, both grades
     - clean checkout of 446979c: ``make signoff``, ``make handoff``, ``make release``, ``make digests``; SIGNOFF PASS at the release bars in all four configurations, every own check at both grades, the layouts of run 47
     - +182.9 / +94.5 (lane), +131.2 / +17.5 (top), 850 MHz / 1.0 GHz
     - 0
     - +11.0 (FF)
     - 0
     - 0 router, 0 drc
     - 3,394 (lane), 2,748 (top)
     - signoff-release-1-4.rst
   * - 49
     - ``vrf_lane_r64``
     - three layouts to GDS at 1.0 GHz: straps at 2.7 um (8 router faults), at 1.08 um (14), and with M5 kept off the banks' pin edge (0)
     - +76.7, +85.9, +81.9
     - 0
     - +12.6, +12.3, +13.3
     - 0
     - 8, 14, 0 router
     - 3,413 to 3,425
     - derivative-layout.rst
   * - 50
     - ``dittany_vrf_r64``
     - to GDS and partial sign-off at 1.0 GHz: scan_en branches of 20 (slew 0.423 ns), then of 8 (hold -0.7 ps at FF), then 5 ps more hold margin on the ``clk`` ports
     - +13.3, +22.0, +24.8 (flow); +20.9 (sign-off)
     - 0
     - +11.2, +1.6, +11.0 (flow); -0.7, +7.9 (sign-off FF)
     - 0
     - 0 router
     - 2,881
     - derivative-layout.rst
   * - 51
     - ``vrf_lane``, ``dittany_vrf``
     - power and drop at 1.0 GHz with the banks at the schedule's bound of 1.68 mW, outside sign-off
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 3,394 (lane), 2,748 (top)
     - schedule-bound.rst
   * - 52
     - all four levels, both grades
     - whole sign-off of the eight configurations with ``--record`` on the layouts of 7f640f7, own checks and hand-off of both blocks; six PASS, the derivative's top FAIL on mutants alone (25 of 30)
     - +182.9 / +94.5, +131.2 / +17.4 (32 registers); +159.8 / +83.8, +109.5 / +20.9 (64)
     - 0
     - +11.0 (FF, 32), +7.9 (FF, 64)
     - 0
     - 0 router, 0 drc
     - 3,394, 2,748, 3,425, 2,881
     - signoff-release-1-5.rst
   * - 53
     - ``dittany_vrf_r64``, both grades
     - whole sign-off again with ``--record`` on the same layouts, with the second round of the carry case (0f47498): SIGNOFF PASS, mutants 26 of 30, 20 of 20
     - +109.5 / +20.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 router, 0 drc
     - 2,881
     - signoff-release-1-5.rst
   * - 54
     - all four levels, both grades
     - release runs (``--release``) of the eight configurations at c574ecb: SIGNOFF PASS in all eight; clean checkout of c574ecb rebuilt the four levels with equal digests
     - as run 52
     - 0
     - as run 52
     - 0
     - 0 router, 0 drc
     - 3,394, 2,748, 3,425, 2,881
     - signoff-release-1-5.rst
   * - 55
     - all four levels
     - floorplan check's ``scan_chains`` item, now following every chain from ``scan_in`` to ``scan_out``, on the placed and scan-stage DEFs of the 1.5 layouts: every scan flop on a chain at all four levels
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - scan-chain-check.rst
   * - 56
     - all four levels
     - hold buffers by class on the 1.5 layouts, and the worst path of each large class at FF with both clock arrivals
     - not run
     - not run
     - +24.6 (``beat_q``), +12.3 (``down_link``), FF
     - 0
     - 0
     - 3,394, 2,748, 3,425, 2,881
     - hold-classes-1-5.rst
   * - 57
     - ``vrf_lane``, ``dittany_vrf``, ``dittany_vrf_r64``
     - 1.6 layout trials: chains by gate unit, delay cells for hold, the load gate ahead of the mean, hold margins, seven trials on the ``lsu_st_ready`` paths, judged on the flow's view and ``--only slack,clocks,electrical``
     - +36.5 to -13.5 (1.0 GHz, top)
     - 0
     - +4.1 to +13.8 (FF, top)
     - 0
     - 0 router
     - 3,278 (lane), 2,624 to 2,664 (top)
     - layout-1-6.rst
   * - 58
     - all four levels, both grades
     - ``make signoff`` in a clean checkout of a5df26e: SIGNOFF PASS in seven configurations, the derivative's top at 1.0 GHz failed the port skew (51.8 ps against 50 ps)
     - +184.3 / +108.3 (lane), +106.4 / +3.1 (top), +119.0 / +21.5 (derivative's top)
     - 0
     - +12.7, +11.5, +18.1, +9.0 (FF)
     - 0
     - 0 router, 0 drc
     - 3,279, 2,625, 3,340, 2,790
     - signoff-release-1-6.rst
   * - 59
     - ``dittany_vrf_r64``, both grades
     - the same checkout at e46b562 (derivative's load-engine lead 20 ps): whole sign-off with ``--record``, SIGNOFF PASS at both grades, own checks and hand-offs pass
     - +121.8 / +19.3
     - 0
     - +10.1 (FF)
     - 0
     - 0 router, 0 drc
     - 2,808
     - signoff-release-1-6.rst
   * - 60
     - all four levels, both grades
     - release runs (``--release``) of the eight configurations at e46b562 in the same checkout: SIGNOFF PASS in all eight; ``make digests``
     - as runs 58 and 59
     - 0
     - as runs 58 and 59
     - 0
     - 0 router, 0 drc
     - 3,279, 2,625, 3,340, 2,808
     - signoff-release-1-6.rst
   * - 61
     - both blocks, RTL and testbench
     - reset-edge cases on the RTL of release 1.6: every case that resets its output's own domain fails at both register counts; on the 1.7 RTL all 51 hit and pass
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - reset-edge-cases.rst
   * - 62
     - both blocks, testbench
     - derivative's workload over all 64 registers (512 of 512 bank words written and read, 64 cycles a tile) and the adder's second-level case (1,024 of 1,024 cell and position pairs), with their bad inputs refused
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - derivative-workload.rst, adder-level2-cases.rst
   * - 63
     - ``dittany_vrf_r64``, RTL model of sign-off
     - formal proofs that the derivative top's surviving mutants change no port: 15 proved, 1 proved after a first reset, 13 and 6 undecided at the bound (release 1.6 mutant folder)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - mutant-proofs.rst
   * - 64
     - ``dittany_vrf``, ``dittany_vrf_r64``, 1.0 GHz
     - top layouts of the 1.7 RTL from d3e85fb to 70df1fd, the flow's timing and sign-off's slack, clocks and electrical checks; store port gate enable through a kit AO21, derivative's ``scan_en`` port buffer driving one buffer
     - +17.4 / +14.4 (sign-off, at cf66d1e and 70df1fd)
     - 0
     - +12.6, +11.3 (FF)
     - 0
     - not run
     - 2,683, 2,775
     - layout-1-7.rst
   * - 65
     - all four levels, both grades
     - clean checkout of 70df1fd, ``make signoff``: the 32-register lane and top SIGNOFF PASS at both grades; the block's flat timing check fails (hold -0.1 ps at SS, ``rst_n`` to ``cmpl_valid``)
     - +184.3 / +108.3, +117.1 / +17.4
     - 0
     - +12.7, +12.6 (FF); flat -0.1 (SS)
     - 0
     - 0 router, 0 drc
     - 3,279, 2,683
     - signoff-release-1-7.rst
   * - 66
     - ``vrf_lane_r64``, ``dittany_vrf_r64``, both grades
     - the same checkout, ``make VARIANT=r64 signoff-block`` on the 70df1fd layouts: SIGNOFF PASS in four configurations, own checks pass
     - +183.7 / +94.5, +102.4 / +14.4
     - 0
     - +18.1, +11.3 (FF); flat +5.0
     - 0
     - 0 router, 0 drc
     - 3,340, 2,775
     - signoff-release-1-7.rst
   * - 67
     - ``dittany_vrf``, both grades
     - the same checkout at 3abaf1c (a delay cell ahead of ``cmpl_valid``'s D in the eco stage): SIGNOFF PASS at both grades, own checks of the block pass, hand-offs of both blocks
     - +117.1 / +17.4
     - 0
     - +12.6 (FF); flat +10.4 (SS), +5.8 (FF)
     - 0
     - 0 router, 0 drc
     - 2,683
     - signoff-release-1-7.rst
   * - 68
     - all four levels, both grades
     - release runs (``--release``) of the eight configurations at 3abaf1c in the same checkout, after both hand-offs: SIGNOFF PASS in all eight; ``make digests``, the lanes' equal to release 1.6's
     - as runs 65 to 67
     - 0
     - as runs 65 to 67
     - 0
     - 0 router, 0 drc
     - 3,279, 2,683, 3,340, 2,775
     - signoff-release-1-7.rst
   * - 69
     - store engine, RTL
     - unbounded proof that the three-entry store engine of fad8ef6 equals release 1.7's at every port from a reset: closed by k-induction with a lemma in 330 s, ten covers reached, a late copy refused
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - store-port-proof.rst
   * - 70
     - ``dittany_vrf``, 1.0 GHz, in a checkout of its own
     - store port register behind 16 clock gates at the leaves, enable written as logic, on the lanes and constraints of release 1.7: ``--only slack`` fails at the gates' enables
     - -6.3
     - 14 endpoints
     - +13.0 (FF)
     - 0
     - not checked
     - not measured
     - store-port-1-8.rst
   * - 71
     - both tops, 1.0 GHz
     - three entries and pointer copies at fad8ef6 to the changes of 364a72b, each laid out and read at the flow's timing, some with ``--only slack,clocks,electrical``
     - +4.8 / +8.4 at fad8ef6 to +55.2 / +42.0 at 364a72b
     - 0
     - see the record
     - 0
     - not checked
     - 2,751, 2,910 at 364a72b
     - store-port-1-8.rst
   * - 72
     - all four levels, both grades
     - functional setup of the scan ports and pins taken out, hold kept; the tops' crossing check lists ``scan_in`` into the lanes' scan pins
     - as run 73
     - 0
     - as run 73
     - 0
     - 0 router, 0 drc
     - as run 73
     - scan-ports-1-8.rst
   * - 73
     - all four levels, both grades
     - a clean checkout of 364a72b: ``make signoff`` (SIGNOFF PASS in all eight configurations with ``--record``, every own check of both blocks at both grades), both hand-offs, ``make release`` and ``make digests``
     - +105.2, +55.2, +96.3, +42.0 (1.0 GHz); flat +53.3, +45.1
     - 0
     - +12.2, +7.5, +18.2, +10.7 (FF); flat +0.3, +8.0 (FF)
     - 0
     - 0 router, 0 drc
     - 3,281, 2,751, 3,330, 2,910
     - signoff-release-1-8.rst
   * - 74
     - both tops, 1.0 GHz
     - load data bits repaired to 22 and 18 ps of flat hold, the trim's shift mode against the flat reference; laid out at 8e53997 and read with ``--only slack,clocks,electrical``, ``make check-flat_timing`` and ``make check-timing_classes``
     - +48.3 / +41.1; flat +47.9 / +44.3
     - 0
     - +10.5 / +11.3 (FF); flat +7.7, +8.9; load data +13.1, +16.2 (FF)
     - 0
     - not checked
     - 2,750, 2,912
     - load-port-hold-1-9.rst
   * - 75
     - all four levels, both grades
     - main's build at 19bb0b0: whole sign-off of all eight configurations without ``--record`` (SIGNOFF PASS in each) and every own check of both blocks at both grades
     - +105.2, +48.3, +96.3, +41.1 (1.0 GHz); flat +47.9, +44.3
     - 0
     - +12.2, +10.5, +18.2, +11.3 (FF); flat +7.7, +8.9 (FF)
     - 0
     - 0 router, 0 drc
     - 3,281, 2,750, 3,330, 2,912
     - signoff-pre-1-9.rst
   * - 76
     - all four levels, both grades
     - main's build at 46f3894: lanes rebuilt (release 1.8's digests), both tops laid out from the mended spine with a setup margin of 40 ps, ``make signoff`` (SIGNOFF PASS in each of the eight configurations) and every own check of both blocks at both grades
     - +105.2, +34.2, +96.3, +44.8 (1.0 GHz); flat +38.6, +46.4
     - 0
     - +12.2, +12.0, +18.2, +12.3 (FF); flat +12.1, +8.2 (FF)
     - 0
     - 0 router, 0 drc
     - 3,281, 2,725, 3,330, 2,910
     - spine-port-rules.rst
