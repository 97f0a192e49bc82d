Load port hold and the trim's shift mode in release 1.9
=======================================================

Release 1.8 signed off the 32-register block with +0.3 ps of flat hold at FF, from ``lsu_ld_data[249]`` to ``u_spine.u_load.beat_q[249]``, below the +5.0 ps that release 1.7 held on every class.
The top had repaired the ``lsu_ld_`` ports to 10 ps against the flow's flat reference, and the trim could not take them below 13 ps, so the loss lay after the repair.
This record measures that loss on the 1.8 layouts, gives the load data bits a repair target of their own, and changes the trim so that it times the shift mode against the flat reference at each corner.

Where the hold went
-------------------

Each of the 256 data bits was timed for hold at FF three ways on the release 1.8 layouts (commit 364a72b): in the flow against its flat reference on global-route estimates (the ``global_route.odb`` routed again) and on the extracted final wires, and in the flat check's own set-up on the sign-off netlists and parasitics with the 850 MHz functional constraints.
The change from one to the next is taken bit by bit.

.. list-table:: Hold of the load data bits at FF (ps), release 1.8 layouts
   :header-rows: 1

   * - block
     - global routes, worst
     - global routes to extracted, median / 5th percentile
     - extracted, worst
     - flow's flat reference to sign-off's, median (range)
     - sign-off flat, worst
   * - 32 registers
     - +6.4
     - -0.3 / -3.7
     - +7.4
     - -6.6 (-8.7 to -4.4)
     - +0.3
   * - derivative
     - +9.8
     - -1.4 / -3.9
     - +9.1
     - +1.5 (-1.2 to +3.8)
     - +10.3

The first loss is the usual spread between global-route estimates and extracted wires, up to 4 ps on a bit in twenty, and it hits both blocks alike.
The second is the launch of the port.
The flow refers the ports to a top register whose arrival lies close to its estimate of the flat mean, which counts every lane register at its tap's arrival plus the tree latency of the lane's view.
At FF that estimate lies at 250.2 ps in the 32-register top and 259.6 ps in the derivative, while the flat check launches the ports at 240.2 and 254.7 ps, so the 32-register top loses 10.0 ps at the launch and the derivative 4.9 ps.
The rest of the gap (to the medians of -6.6 and +1.5 ps) is on the capture side, where the beat registers' clock comes out later in the flat check than in the flow; this record did not split it further.
In the 32-register top the two losses met on bit 249, which the repair had left at +8.9 ps on global routes.

The fix
-------

The load data bits reach only their beat registers, so they get a repair target of their own, set from the worst of both losses with 10 ps left at sign-off: 22 ps in the 32-register top (10 + 3.7 + 8.7) and 18 ps in the derivative (10 + 3.9 + 1.2, rounded up with the same allowance).
``lsu_ld_valid`` keeps the margin that it had (10 and 12 ps), with its hold delay on its own branches, and ``lsu_st_ready`` keeps 13 ps.
The flow's flat reference already split a constraint line whose ports take different margins, so the load port line now splits three ways (``input_hold_port_margins`` in each top's settings).

The plan gave the data bits some 340 ps of setup at 1.0 GHz, so that their hold delay would cost nothing.
That is not what sign-off finds: the bits' flat setup at 1.0 GHz was +76.6 ps in the 32-register top and +81.1 ps in the derivative in 1.8, and the hold delay now costs about 2.2 ps of setup for each picosecond of hold, as on the other port paths.
In the 32-register top the data bits are now the worst 1.0 GHz path at the top (``lsu_ld_data[50]``, +48.3 ps).

The trim's shift mode
---------------------

The eco stage's trim takes out a hold cell on the ports' paths when the worst hold slack through it, less the cell's delay, stays above the hold margin and a 3 ps guard.
It took that slack over both corners in one session, with the functional mode against the flow's flat reference and the shift mode against the top's own reference.
The shift items of the flat check count from the flat mean, which on the 1.8 route database of the 32-register top lies 14.7 ps ahead of the top's reference at SS and 3.3 ps at FF, so one guard could not cover both corners.
The trim now reads the shift constraints through the same flat reference procedure, with no port margin, so each corner's slack is counted from the flat reference at that corner.

On the 1.8 route database of the 32-register top, 19 of the 370 hold cells on those paths (input buffers that repair sized to HB2xp67 among them) have a negative excess in the shift mode at SS against the flat reference while the top's reference gave them a positive one, for example::

   input227 (lsu_ld_data[47] to beat_q[47])   shift, SS: top's reference +6.8 ps, flat reference -7.9 ps

The new trim keeps such a cell for the shift mode at SS alone.
The old one kept these only because the functional mode at FF needed them as well, so on that database both trims pick the same cells.
On the new layouts the trims differ in one cell: in the derivative ``hold7071`` (``rst_n`` to ``u_reset.rst_n_q``) stays, whose excess in the shift mode at FF is -2.05 ps against the flat reference and +0.58 ps against the top's.
The 32-register top takes out 5 cells (1.8: 7) and the derivative 11 (1.8: 14).

Results
-------

Both tops were laid out again from the floorplan stage (synthesis unchanged) with the settings of commit 8e53997, at 8 threads, and read with the sign-off command's ``--only slack,clocks,electrical`` runs at 1.0 GHz and with ``make check-flat_timing`` and ``make check-timing_classes`` on those runs' netlists and parasitics, the lanes' from the 1.8 sign-off runs (the lanes are unchanged).

.. list-table:: 1.0 GHz, release 1.8 against commit 8e53997 (ps)
   :header-rows: 1

   * - item
     - 32 registers, 1.8
     - 32 registers, now
     - derivative, 1.8
     - derivative, now
   * - flat hold at FF, load data
     - +0.3
     - +13.1
     - +10.3
     - +16.2
   * - flat hold at FF, ``lsu_ld_valid``
     - +11.0
     - +10.6
     - +23.2
     - +19.3
   * - flat hold at FF, ``lsu_st_ready``
     - +16.5
     - +16.8
     - +11.7
     - +10.6
   * - flat hold at FF, worst of any class
     - +0.3
     - +7.7 (``scan_in``)
     - +8.0
     - +8.9 (``scan_in``)
   * - flat setup at SS, ``lsu_st_ready``
     - +53.3
     - +52.1
     - +45.1
     - +44.3
   * - flat setup at SS, load data
     - +76.6
     - +47.9
     - +81.1
     - +61.3
   * - top setup at SS (sign-off)
     - +55.2
     - +48.3
     - +42.0
     - +41.1
   * - top hold at FF (sign-off)
     - +7.5
     - +10.5
     - +10.7
     - +11.3

The 1.8 class figures are ``make timing-classes`` on the 1.8 sign-off runs.
Both tops meet the release's targets on these runs: at least +10 ps of flat hold on the load data and the store port's paths, +5 ps on every other class, and 1.0 GHz setup no more than 10 ps below 1.8.
The 32-register top's setup stands 6.9 ps below 1.8's, most of the allowance, because of the data bits' hold delay.
The 850 MHz grade, the lanes and the whole sign-off are in the run record of the release's sign-off runs.
