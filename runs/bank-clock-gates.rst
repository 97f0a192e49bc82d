Bank clock gates and spare cells (release 1.2)
==============================================

In release 1.1 both clock pins of every bank run in each cycle of a running lane, whether the bank is read or written or not.
Release 1.2 clocks each bank port through a gate of its own, enabled by that port's enable register, and adds spare cells to both levels so that a later release can be a change in metal alone.

Power before the change
-----------------------

The figures come from the lane sign-off of release 1.1 (the release run of commit e485b42): its power/instances.tsv, its workload activity and the register file's Liberty view as the sign-off read it, by ``scripts/bank_power.py``.
Each clock pin of the register file takes 1.345 pJ a rising and a falling edge, so a pin toggled at the workload's bank clock rate (1,279 transitions per us, the lane clock gate being open in 75.2% of the cycles) draws 1.720 mW.
The other pins draw about 2 uW a bank, because the view gives their edges 0.013 pJ or nothing.

.. list-table:: One bank on the workload at TT, release 1.1 (the four banks agree to 0.1 uW)
   :header-rows: 1

   * - pin class
     - transitions per us
     - high
     - power
   * - ``rclk``
     - 1,279.0
     -
     - 1.720 mW
   * - ``wclk``
     - 1,279.0
     -
     - 1.720 mW
   * - ``ren_in``
     - 95.4
     - 11.08% of the time
     - 1.2 uW
   * - ``wen_in``
     - 66.4 to 71.3
     - 8.43% of the time
     - 0.9 uW
   * - address, data and mask pins
     - up to 4,227 for the 64 write data pins
     -
     - 0.0 uW
   * - leakage by the view
     -
     -
     - 0.129 mW
   * - the specification's own figure
     -
     -
     - 1.2 mW

A bank thus draws 4.79 mW, 3.44 of it on its clock pins, and the four banks 19.11 of the lane's 22.91 mW.
Each enable is a register output that holds for whole cycles, so the time it is high is the share of cycles in which its port works: 11.08% reads and 8.43% writes, against the schedule's bound of 8 reads and 2 writes in 16 cycles.
A gated port is clocked only in those cycles, so ``rclk`` would draw 0.254 mW and ``wclk`` 0.193 mW, and the eight ports 11.98 mW less.
The expected lane power is then 10.93 mW, against the goal of 16.0, before the gates' own power (a gate's clock pin toggles at the lane's clock rate, about 0.4 uW for each ICGx1 behind the lane gate in 1.1).
The top drew 96.45 mW, of which 91.63 were the lanes' and 4.83 the spine's, so the expected top power is 4 x 10.93 + 4.83 = 48.5 mW, against the goal of 70.0.
