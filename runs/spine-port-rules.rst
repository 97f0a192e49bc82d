Port rules of the spine and the flat port reference
===================================================

Three defects of the spine broke rules of the Dittany-VRF interface on the RTL of commit 903006b, and the flat timing check chose its port references before it read the parasitics.
This record gives the cause, the mend and the test of each, and the layout and sign-off runs of both tops that followed.

Handshake outputs at A + 1
--------------------------

The Dittany-VRF interface, section Resets, has ``lsu_ld_ready`` and ``lsu_st_valid`` low in the cycle after edge A from any start state.
Both registers take the port's ``rst_n`` into their synchronous reset, but they sit behind the load engine's and the store engine's clock gates, whose enable was the reset register or a busy load-store slot.
From a power-up or scan state with the reset register at 1 and both engines idle, the gates were closed at edge A, so the clear acted only at A + 1 and a beat offered early was taken there.
In every state that a reset reaches, the engines are busy while those outputs are high, which is why no traffic of the bench showed it, and the four-state start of ``make check-reset_x`` passes an unknown gate enable through edge A.

The load-store enable now also holds the gates open while the port's ``rst_n`` is low.
``disp_ready`` and ``cmpl_valid`` are on the free clock, and the AXI4-Lite slave's handshake registers are on ``axi_clk`` with no gate in the RTL.

``make check-reset_x`` keeps its four-state start and adds 192 starts from random two-state values (16 copies of the block in each of 12 seeded runs), with ``rst_n`` high for 0 to 6 cycles before it falls, ``lsu_ld_valid`` and ``lsu_st_ready`` high throughout.
On the RTL of 903006b it fails 8 of 192 starts of the 32-register block and 10 of the derivative's, each in the cycle after edge A:

::

    power_up start 0: lsu_ld_ready is 1 after edge A (1.176 ns), expected 0
    power_up start 9: lsu_st_valid is 1 after edge A (3.528 ns), expected 0

A run also fails if no start had a handshake output high before A, so a random start that did not act cannot pass.
``make check-reset_x-test`` refuses a third patch (``tests/cases/reset_x_gates_closed_at_a.patch``), which puts the old enable back.
The random start turns the block's own assertions off, because before the reset they judge states that only a reset makes reachable.
At the rate seen on 903006b (4 to 5% of starts), all 192 starts would miss the defect about once in a few thousand draws; the seeds are fixed, so the check is repeatable.

A second TMMA at the queue head
-------------------------------

The interface, section Dispatch, issues the head when the scoreboard finds no conflict and a slot of its kind is free, two for ``TMMA``.
The scoreboard let no ``TMMA`` issue until every busy context was late (offset 52), so a second ``TMMA`` held the head for up to 64 cycles, with every ``LOAD`` and ``STORE`` behind it.

The head ``TMMA`` now issues into a free context once it has no conflict.
Its read masks, group write mask and transposed flag are set at issue, and the context waits until the other one is idle or late before it starts, so a second ``TMMA`` starts exactly where it started before and only its issue, and what is behind it, moves earlier.
At most one context waits, and only while the other runs, so two starts never meet (assertion ``start_alone``).
The sequencer's contexts count on the running contexts alone.

The bench's ``phases`` run adds the interface's case in two forms (two groups, and one group as ``TMMA`` then ``TMMA.T``), a third ``TMMA`` behind two, and a stream of 12 ``TMMA`` with two ``LOAD`` each.
On 903006b with the later dispatch mend, it fails with

::

    second TMMA, two groups: instruction 5 taken at edge 2299, 67 edges after the first, not back to back
    first beat of the LOAD behind it taken 66 cycles after the LOAD, bound 7
    grouped stream: last of 12 TMMA reported 906 cycles after the first was taken, bound 801

and on the mended RTL the ``LOAD``'s first beat comes 3 cycles after its take and the stream takes 791 cycles, 64.00 a ``TMMA`` in the steady state.
No existing check encoded the old rule, so none changed.

``disp_ready`` with one entry free
----------------------------------

The dispatch queue counted every ready cycle as a taken entry, whether ``disp_valid`` was high or not, so with three entries used ``disp_ready`` fell every other cycle.
Only a take is now counted.
The ready's path then ran from the scoreboard's conflict logic through ``pop``, the next count and an adder, so the count is compared for both values of ``pop`` and ``pop`` selects at the end.

The bench's check of ``disp_ready`` is now exact: the ready must be high whenever at most three taken instructions can be unissued, and low when four cannot have issued.
The old check let a low ready through when the block had held no more than three instructions over the last three cycles.
On 903006b the whole bench fails at its first such cycle (``disp_ready low with at most 3 instructions taken and not issued``), and the ``hazards`` run's case behind a held ``STORE`` finds the ready low in 12 of 24 cycles.
A copy whose ready leaves the take out fails the full-queue side (``disp_ready high with 4 instructions taken that cannot have issued``).

The flat port reference
-----------------------

The constraints place each port reference at the register nearest the mean clock arrival at the moment they are read.
``scripts/flat_design.tcl`` read them before the parasitics, so that choice saw cell delays without the clock wires, and the flat port figures of ``check_flat``, ``timing_classes``, ``shortfall`` and ``check_idle_power`` counted from it.
The parasitics of both levels are now read first.

On the 32-register top of 46f3894, ``make check-timing_classes`` at 850 MHz was run in a copy of the tree with the old order on the same sign-off netlists and parasitics, beside the run of ``make signoff`` with the new one.
The classes inside the block are equal, and every port class moves by a few ps; none crosses its target.

.. list-table:: Flat port figures of the 32-register top at 850 MHz, old order against new (ps)
   :header-rows: 1

   * - class
     - setup at SS, old / new
     - hold at FF, old / new
   * - ``lsu_ld_data``
     - +225.3 / +224.6
     - +26.9 / +24.9
   * - ``lsu_ld_valid``
     - +240.3 / +239.7
     - +25.6 / +23.6
   * - ``lsu_st_ready``
     - +215.2 / +214.6
     - +17.1 / +15.1
   * - ``disp_in``
     - +240.9 / +240.3
     - +23.9 / +21.8
   * - ``rst_n``
     - +172.0 / +171.4
     - +20.8 / +18.7
   * - ``scan_in``
     - untimed
     - +18.4 / +16.3
   * - ``lsu_out``
     - +216.2 / +214.9
     - +22.8 / +23.2
   * - ``axi_in``
     - +960.0 / +958.7
     - +23.3 / +24.1
   * - ``axi_out``
     - +1169.2 / +1161.5
     - +43.2 / +42.1

The inputs of ``clk`` lose 2.0 to 2.1 ps of hold at FF, so their reference now lies about 2 ps earlier there than the one chosen without wires, and their setup at SS loses 0.6 ps.
The shift mode's hold items move alike.

Layout of both tops
-------------------

The mends lie in the spine, so the lanes were rebuilt from their unchanged sources and match release 1.8's digests, and both tops were laid out again.
With the flow's setup repair margin of 0, the 32-register top's 1.0 GHz setup in sign-off fell from +48.3 to +27.1 ps (the slack check alone, on the new RTL), on ``lsu_ld_valid`` to the load engine's ``taken_q``, which the flow had left at +29.4 ps in its own view because nothing asked for more.
The top flow now repairs setup to 40 ps at placement, after the tree and on the global routes.

.. list-table:: Setup at SS, 1.0 GHz, slack check of sign-off alone
   :header-rows: 1

   * - layout
     - 32-register top
     - derivative's top
   * - RTL of 903006b, margin 0
     - +48.3 ps (``lsu_ld_data[50]``)
     - +41.1 ps (``lsu_st_ready``)
   * - mended RTL, margin 0
     - +27.1 ps (``lsu_ld_valid`` to ``taken_q[3]``)
     - +62.3 ps (``lsu_ld_valid`` to ``taken_q[3]``)
   * - mended RTL and dispatch compare, margin 40
     - +34.2 ps (``lsu_st_ready`` to ``filled_q[5]``)
     - +44.8 ps (``lsu_ld_data[225]``)

Sign-off at 46f3894
-------------------

``make signoff`` ran on main's build at commit 46f3894 from 03:20 to 05:27: the whole sign-off of each of the eight configurations with ``--record``, lane before top, and ``make -k checks checks-1ghz check-floorplan-lane check-floorplan-top`` for each block.
The lanes' layouts were rebuilt on this machine from their sources and equal release 1.8's digests, and both tops were laid out from the mended spine with the setup margin of 40 ps.
Every configuration gave SIGNOFF PASS, and every own check of ``make signoff`` passed at both grades, among them the 192 random starts of ``reset_x`` on each block (runs/excerpts/signoff-46f3894.txt).
``make check-store-port-proof`` passed in 766 s on the same tree, and ``make check-mutant-proofs`` failed (run record Mutant proofs of the derivative's top, section Draw of 46f3894).

.. list-table:: Tops, release 1.8 against 46f3894 (ps)
   :header-rows: 1

   * - item
     - 32 registers, 1.8
     - 32 registers, 46f3894
     - derivative, 1.8
     - derivative, 46f3894
   * - setup at SS, 850 MHz / 1.0 GHz
     - +190.0 / +55.2
     - +167.2 / +34.2
     - +179.2 / +42.0
     - +150.7 / +44.8
   * - flat setup at SS, 850 MHz / 1.0 GHz
     - +185.3 / +53.3
     - +171.4 / +38.6
     - +178.6 / +45.1
     - +166.3 / +46.4
   * - hold at FF, top / flat
     - +7.5 / +0.3
     - +12.0 / +12.1
     - +10.7 / +8.0
     - +12.3 / +8.2
   * - flat hold at FF, load data / ``lsu_st_ready``
     - +0.3 / +16.5
     - +24.9 / +15.1
     - +10.3 / +11.7
     - +14.2 / +14.1
   * - flat ``clk`` skew
     - 88.7
     - 94.3
     - 80.7
     - 86.0

Release 1.9 asks for 1.0 GHz setup no more than 10 ps below release 1.8 at each top and flat, and for flat ``clk`` skew no higher than release 1.8's.
The 32-register top misses the first by 11.0 ps at the top and 4.7 ps flat, and both blocks miss the second, by 5.6 and 5.3 ps.
The banks, the earliest sinks, arrive 2.6 and 6.0 ps earlier than in 1.8, and the taps 5.6 to 6.4 ps (derivative 2.2 to 4.4 ps) earlier than on the layouts of 19bb0b0, while the spine's latest registers moved by 3.0 and -0.8 ps.
The spine's latest registers (the reset distribution and the counters at 535.9 ps, the scoreboard at 547.7 ps) arrive 5.0 and 14.4 ps after the lanes' latest flops, since the tree stage aims the spine's mean at the lanes' on estimated wires and the routed spine comes out later.
Within one lane the earliest bank and the latest flop lie 88.0 ps (derivative 69.4 ps) apart, so an earlier spine can win the derivative's skew back, and leaves the 32-register top near 89 ps at its tap spread of 1.2 ps.
Neither miss was attempted again.
``make handoff`` and the release sequence were not run on these layouts.

Store pointer check at 46f3894
------------------------------

``make check-store_pointer`` of the sign-off at 46f3894 read both final netlists of each top, the layout's and the sign-off's, and gave the same table for both.
In the 32-register top every copy selects its 16 bits through one gate.
In the derivative's top the copies of slices 0, 2, 4, 6 and 7 select all 16 of their bits through two gates or more, and copy 13 one bit, 81 bits in all, where the same check on the layouts of 19bb0b0 counted the 16 bits of slice 2 alone (run record Sign-off runs before release 1.9, whose excerpt holds its verdict line); copies 0 and 4 now drive 7 next-state inputs where the others drive 6.
Both tops were synthesized and laid out again from the mended spine, with the setup margin of 40 ps, and the gates that synthesis and the layout's repair chose for these selects changed with them; no step of the flow asks for one gate a bit.

::

    build/signoff/dittany_vrf_r64/layout/final.v
    copy registers selects bits 2+ gates next state scan other
       0         3      48   16       16          7    3     0
       1         3      48   16        0          6    3     0
       2         3      48   16       16          6    3     0
       3         3      48   16        0          6    3     0
       4         3      48   16       16          7    3     0
       5         3      48   16        0          6    3     0
       6         3      48   16       16          6    3     0
       7         3      48   16       16          6    3     0
       8         3      48   16        0          6    3     0
      ...
      13         3      48   16        1          6    3     0
      ...
    store_pointer PASS ... 81 bits selected through two gates or more

The check passes, since it counts these bits and does not refuse them; the interface's Ports section and design review row P6 state the exception.
