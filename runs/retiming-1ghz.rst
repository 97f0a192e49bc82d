Retiming and layout for 1.0 GHz
===============================

The 1.3 RTL with the load port change, synthesized and laid out for 1.0 GHz, left both levels within a few picoseconds of the clock after routing, and the lane grew out of the outline.
The runs below took the multiplier's product path and the port paths into margin, kept both outlines and every pin of release 1.3, and cleared one slew fault that the wider lane brought.
Slack is the flow's own figure after routing, at SS with propagated clocks and extracted wires.
At the top the first figure counts the ports from the top's own registers, as the top's sign-off does, and the second from the flat mean, as flat timing does.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - lane
     - top
     - what it showed
   * - A
     - the 1.3 RTL, the load port register's enable from ``lsu_ld_ready``, constraints for 1.0 GHz
     - +22.8 ps, at ``u_mac.product``
     - -0.1 ps flat, at ``lsu_st_data``
     - the lane die grew from 57.996 to 59.130 um, and with it the top die, to 159.354 um
   * - B
     - multiplier variants, lane placement only (table below)
     - +54.4 to +135.9 ps placed
     -
     - a carry-save product takes the product path off the critical list
   * - C
     - the store buffer and port register on three shared slots
     -
     - -4.1 ps flat, at ``moved_q``
     - ``lsu_st_ready`` paths carried up to 140 ps of hold buffers, while a one-corner session at FF gave them +48 to +75 ps of hold
   * - D
     - no hold margin of its own on the port inputs
     -
     - +5.0 ps flat
     -
   * - E
     - the multiplier of variant E0, the top die fixed at 157.086 um
     - -11.4 ps, at the lane clock gate's enable
     -
     - every other lane port path had 125 ps or more
   * - F
     - ``clk_en`` given 470 ps of input delay
     - +72.6 ps
     - +12.4 ps flat, spine 33.534 um
     - 741 of the top's 755 pins and 352 of the lane's 353 lay elsewhere than in 1.3, and the whole lane sign-off failed slew on the ``scan_en`` branches (0.396 ns against 0.32)
   * - G
     - the store port back to its register, pins from the 1.3 tables, ``scan_en`` branches of 8, clk port inputs raised by the general hold margin in repair
     - +87.0 ps
     - +35.6 ps own, +25.2 ps flat; hold +3.4 ps on ``s_axi_awaddr`` into ``write_addr_q``
     - the ``axi_clk`` ports have no offset between the two references
   * - H
     - the ``axi_clk`` inputs keep their 10 ps hold margin
     - +87.0 ps
     - +39.8 ps own, +30.3 ps flat; hold +10.2 ps
     - the lane went to sign-off and passed at both grades
   * - I
     - pin shapes drawn by the database, since the pin placer made the 37 nm M3 pins 38 nm high
     - unchanged
     - +11.0 ps own, -2.2 ps flat, at ``lsu_st_data``
     - the store port path moves by 30 ps from one layout to the next, with two hold buffers on the ready net
   * - J
     - the store port register clocked through a gate of its own, enabled by the move term
     - unchanged
     - +66.3 ps own, +53.6 ps flat, at the load port's ``taken_q``; hold +9.7 ps
     - the top's registers spread 51.3 ps, the store port flops last at 516 ps; its sign-off at 850 MHz passed every check but levels, the flat skew was 94.7 ps
   * - K
     - the store port gate on the free spine clock, with the unit's enable in its own
     - unchanged
     - +32.3 ps own, +19.0 ps flat, at the store's control registers; hold +11.5 ps
     - the top's registers spread 19.5 ps

Multiplier
----------

The lane's worst path in run A ran from an operand register through the 8 x 8 multiplier into the product register.
About 170 ps of it fanned the operand bit out to the four cells of its row or column, and about 130 ps was the product's carry chain.
The variants were judged at placement with ideal clocks, in a separate build of the lane alone.

.. list-table::
   :header-rows: 1

   * - variant
     - placed worst (ps)
     - registers
     - placed area (um2, banks included)
   * - 1.3 RTL
     - +54.4, product
     - 4,256
     - 3,980
   * - operand copies for each cell, one flag per cell
     - +95.6, accumulate
     - 4,463
     - 4,087
   * - carry-save product, three-input add ahead of the prefix adder, operand copies
     - +98.4, accumulate
     - 4,639
     - 4,220
   * - as above, carry-select upper half
     - +51.0
     - 4,639
     - 4,144
   * - E0: carry-save product, two flags a cell, no operand copies
     - +98.2, accumulate
     - 4,463
     - 4,122
   * - H: E0 with both addends compressed and operand copies
     - +135.9, accumulate
     - 4,655
     - 4,326

Synthesis varied by about 25 ps from one variant to the next on identical accumulate logic, so only differences above that counted.
E0 was taken because the lane must start at 54% utilization, so every square micron of cells widens the lane, and the top keeps its outline, so the spine loses twice that width.
Variant H would have left the spine about 31 um.
E0 widened the lane by 2.1 um over run A's synthesis alone, and after routing in run H the lane's worst path, the accumulate into ``writeback`` and ``u_mac.accumulator``, had 87.0 ps.

Port paths
----------

The load and store port registers' paths start 590 ps into the cycle and have 375 ps less the setup time and the clock's on-chip variation, about 263 ps in run C.
In run C the path from ``lsu_st_ready`` to ``moved_q[0]`` took 279 ps, of which hold buffers took 115 ps.
A one-corner session at FF, as sign-off times hold, gave the load and store port registers +48 to +75 ps of hold, where the flow's two-corner session showed about 24 ps less.
The flow refers its port delays to a register near the flat mean arrival, whose early arrival at FF lies ahead of the top's own reference, and it added a margin of 10 ps for the minimum input delays and 10 ps of general hold margin on top.
Run D dropped the first, and run G raised the ``clk`` ports' minimum delays by the second in repair.
The ``axi_clk`` domain has no lane registers, so its two references agree, and run G left its inputs at +3.4 ps of hold. Run H gave them back their margin.

The store port register takes its enable from ``lsu_st_ready`` again in run G, because a select of three slots at the port breaks the interface rule that every port is registered (design review, row F2).
Its path had about 40 ps to spare in run H and missed by 2.2 ps in run I, whose only change was 1 nm on the height of 380 pins.
``lsu_st_ready`` drove the enables of 256 multiplexers through a buffer tree, and hold repair put two buffers (58 ps at SS) on the shared part of the net for the few short paths to the store's control registers.
In run J the register's clock passes a gate of its own, whose enable is the move term, so the port reaches one enable pin and the data registers need no multiplexer.
That gate sat behind the load-store gate, and the tree builder hung it on a leaf of that gate's tree without counting the delay behind it, so its flops came 36 ps after the spine's mean and the flat skew rose to 94.7 ps.
A stronger gate (ICGx5, SLVT) and a clock pin moved up to the load-store gate's own net each left the flops at 527 ps.
In run K the gate stands on the free spine clock with the unit's enable and'ed into its own, a gate of the same depth as the unit's, and the spine's registers spread 19.5 ps.

``clk_en`` is captured by the lane's clock gate, whose clock is taken at the lane pin about 245 ps ahead of the lane's registers, so the lane side of that path is about 340 ps and 395 ps left 11.4 ps too little in run E.
The spine side took 324 ps in the 1.3 layouts, and 370 ps of the cycle are now given to it.

Outline, pins and scan enable
-----------------------------

The lane's width follows its cells at 54% utilization, so it grew from 57.996 um in 1.3 to 61.236 um.
The top keeps the 1.3 outline, 157.086 x 278.640 um, and the spine is what the lanes leave, 33.534 um against 40 um, with no overflow at global routing and no router violation.
The pin placer put 741 of the top's pins and 352 of the lane's on other tracks than in 1.3, because it places them by the netlist it is given.
Both levels now take their pins from tables written from the 1.3 final layouts (``flow/pins/``, by ``scripts/pin_table.py``), a lane's with x counted from its east edge, and the floorplan check compares every pin with its row.
The wider lane lengthened the ``scan_en`` port buffer's net to its 14 branch buffers until their inputs saw 0.396 ns of slew at SS.
Eight loads to a branch give four branches on that net and a tree one level deeper.

Not run
-------

The multiplier variants were not routed, apart from variant H's lane once (+82.3 ps, at the clock gate's enable).
Runs A to J were not repeated, so the spread from one layout to the next is known from runs H and I alone.
The flow's own figures are not sign-off figures. The sign-off runs of the layout of run H are recorded in their own run record.
