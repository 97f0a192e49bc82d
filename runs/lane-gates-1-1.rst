Gates behind the lane gate and the smaller outlines (release 1.1)
================================================================

In release 1.0 every lane flop was clocked in every cycle while its lane ran, and registers with an enable held their value through multiplexers.
Synthesis now turns those enables into ICGx1 gates behind the lane's own gate at its clock pin, 588 gates for 4,032 of the 4,256 lane flops, with ``scan_en`` as every gate's test enable.
The function and the rate are unchanged (the lane netlist is proved equal to the RTL), the lane core is derived again at 54%, and the top follows it.

Runs
----

Every run below is on 8 threads from the committed scripts, and the sign-off runs are whole runs of the command.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - lane, first back end
     - gates behind the lane gate; banks hung on a copy of the nearest leaf buffer as before
     - the clock tree stage stopped at the hold buffer limit (RSZ-0060), 930 endpoints, bank inputs at -137 ps
   * - lane, second back end
     - leaf candidates limited to the bank's own clock net
     - still 928 endpoints; banks on a BUFx3 copy of a weak leaf 30 um away, clocked 200 ps after their address registers
   * - lane, third back end
     - each bank on a BUFx12f of its own, fed by the parent of the nearest leaf that drives free flops or gates
     - 969 hold buffers, routed, setup +73 ps; sign-off power 22.91 mW
   * - top with the lane-only setting
     - new lane views, top outline from them
     - right lanes one site off the mirror (a floor of an exact site multiple); fixed with a tolerance; spine alone 5.03 mW
   * - top with gates behind the spine's gates
     - 391 spine gates for 2,602 bits
     - spine 4.19 mW, but flat ``clk`` skew 116.7 ps, then 88.3 ps with the gated trees built level by level, and hold buffers at 11.7% of the top's cells; the setting was dropped for the spine
   * - top, whole sign-off with the first bump array
     - bump array centred on VDD as in 1.0
     - IR drop 2.14% on VSS (limit 2%): only two VSS columns fit over the narrower die
   * - top, bump array centred on the core
     - rails alternating every half pitch from the core's middle
     - 2.07% on VSS at the centre of lane 1
   * - top, bump array at the best phase
     - phase by query, each lane centre within 19 um of a bump of each rail
     - 1.66% VDD, 1.78% VSS
   * - both levels, whole sign-off and own checks
     - the settings above
     - SIGNOFF PASS at both levels; every own check passes

The first hold failure came from the banks' clock.
The flow takes the banks' clock pins off the tree before it is built and hangs each bank on a copy of the nearest leaf buffer afterwards.
With the gates in, the nearest leaf could sit behind a gate, which would clock a bank by another register's enable, and the leaves left on the free branch were weak buffers far from the banks.
A bank's two clock pins load 50 fF, so the copy of a BUFx3 took 151 ps to drive them.

The drop at the top is highest where a lane's current enters the grid, in the middle of the lane.
The top's die is 15 um narrower, and the array of 1.0, with a VDD bump at the die's centre, left two VSS columns over it instead of four.

Lane clock tree
---------------

Arrival at SS by the flow's timer on the final lane, by sink class:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - arrival (ps)
   * - clock pins of the gates
     - 588
     - 160.9 to 183.2, mean 173.9
   * - bank clock pins
     - 8
     - 186.7 to 195.3
   * - flops behind a gate
     - 4,032
     - 220.5 to 245.5, mean 233.5
   * - free flops
     - 224
     - 215.2 to 240.6, mean 234.8

The tree builder puts a BUFx2 or BUFx3 behind every gate and balances the gated branches against the free ones.
The worst gate enable has 700 ps of setup slack at SS and 63 ps of hold slack at FF.

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.0
     - lane 1.1
     - top 1.0
     - top 1.1
   * - synthesized cells, as sign-off counts them
     - 21,320
     - 13,715
     - 11,753
     - 11,688
   * - flops
     - 4,256
     - 4,256
     - 3,348
     - 3,348
   * - clock gates
     - 1
     - 589
     - 86
     - 86
   * - standard-cell area (um2)
     - 3,523.9
     - 3,108.5
     - 2,658.1
     - 2,664.2
   * - die area (um2)
     - 8,000.5
     - 7,077.8
     - 47,983.5
     - 43,770.4
   * - power on the workload at TT (mW)
     - 25.58
     - 22.91 (goal 23.0)
     - 107.58
     - 96.45 (goal 97.0)
   * - standard-cell power, full load and idle, at TT (mW)
     -
     -
     - 48.473, 0.916 (1.9%)
     - 36.242, 0.891 (2.5%)
   * - insertion delay and skew, ``clk``, SS
     - 220 ps mean, 12 ps
     - 260 ps mean, 19 ps
     - flat 426.1 to 456.5 ps, 30.4 ps
     - flat 429.0 to 486.8 ps, 57.9 ps
   * - setup slack, SS
     - +87.9 ps
     - +85.7 ps
     - +27.4 ps, flat +41.5 ps
     - +58.0 ps, flat +58.1 ps
   * - hold slack, SS and FF
     - +32.0 ps, +8.2 ps
     - +35.3 ps, +12.5 ps
     - +27.9 ps, +7.2 ps; flat +24.5 ps, +7.2 ps
     - +35.8 ps, +8.4 ps; flat +35.4 ps, +8.5 ps
   * - hold buffers, share of cell area
     - 1.8%
     - 4.1%
     - 3.8%, flat 2.1%
     - 4.7%, flat 4.2%
   * - static IR drop
     - 0.46% VDD, 0.35% VSS
     - 0.46% VDD, 0.35% VSS
     - 1.73% VDD, 1.83% VSS
     - 1.66% VDD, 1.78% VSS

The 1.0 figures are those of the release runs of commit 527d03a (the lane's arrival and skew from its sign-off clocks check); the 1.1 figures come from the whole sign-off runs recorded in runs/signoff.csv and the own checks on the same layouts.
The lane's power is 19.11 mW of banks and 3.80 mW of standard cells, against 6.47 mW of standard cells in 1.0; its sequential power fell from 3.36 to 0.98 mW.
The top counts each lane at its own run's 22.91 mW.

Not done, or left open
----------------------

- The power goals are met with little room, 0.4% in the lane and 0.6% at the top. The banks' clock pins draw 18.3 of the lane's 22.9 mW, because both bank clocks run in every cycle of a running lane. Gating each bank's read and write clocks by its own enables would take most of that off, but changes the lane's RTL and its clock structure again, and was not tried.
- The spine keeps its gates outside its two RTL gates; the run with gates behind them is above.
- The lane's hold buffers rose from 1.8% to 4.1% of its cell area (1,562 buffers). Where they sit was not broken down.
- The bump array's phase is a choice of the block: the core must place the block on its array at that phase (doc/integration.rst).
- The flat ``clk`` skew is 57.9 ps against 30.4 ps in 1.0, within the 100 ps limit.
