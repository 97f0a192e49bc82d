Sign-off runs of release 1.6
============================

A clean checkout of commit a5df26e with an empty build folder ran ``make signoff``: it built the four levels for 1.0 GHz, ran the whole sign-off of each configuration with ``--record``, the lanes ahead of their tops and the 32-register block first, and the own checks of each block at both grades.
Two earlier starts of the same sequence had stopped: at commit 6920fbc, before the last layout changes, it was stopped by hand, and at commit fb1521b the lane's spares check failed (run record Layout of release 1.6).

.. list-table:: Commit a5df26e, ``make signoff``
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold at SS, FF
     - power at TT
     - mutants, all and control
   * - ``vrf_lane``
     - SIGNOFF PASS
     - +184.3 ps
     - +42.3, +12.7 ps
     - 10.985 mW
     - 30, 18
   * - ``vrf_lane_1ghz``
     - SIGNOFF PASS
     - +108.3 ps
     - +42.3, +12.7 ps
     - 12.830 mW
     - 30, 18
   * - ``dittany_vrf``
     - SIGNOFF PASS
     - +106.4 ps
     - +33.3, +11.5 ps
     - 48.571 mW
     - 27, 17
   * - ``dittany_vrf_1ghz``
     - SIGNOFF PASS
     - +3.1 ps
     - +33.3, +11.5 ps
     - 56.764 mW
     - 27, 17
   * - ``vrf_lane_r64``
     - SIGNOFF PASS
     - +183.7 ps
     - +53.7, +18.1 ps
     - 16.054 mW
     - 30, 16
   * - ``vrf_lane_r64_1ghz``
     - SIGNOFF PASS
     - +94.5 ps
     - +53.7, +18.1 ps
     - 18.794 mW
     - 30, 16
   * - ``dittany_vrf_r64``
     - SIGNOFF PASS
     - +119.0 ps
     - +25.2, +9.0 ps
     - 69.296 mW
     - 26, 20
   * - ``dittany_vrf_r64_1ghz``
     - SIGNOFF FAIL, clocks
     - +21.5 ps
     - +25.2, +9.0 ps
     - 81.147 mW
     - 26, 20

The derivative's top failed one item at 1.0 GHz::

    fail port_skew/func/SS/clk: 0.05181 ns (at most 0.05), u_spine.u_load.taken_q[1]$_DFFE_PP_/CLK at 0.422,
    mean 0.4739; 7 of 583 port registers over

Its load engine's gate had been moved for 35 ps ahead of the spine's mean, as in the 32-register top, where the worst port register lies 32.9 ps from the mean.
The derivative's spine is clocked later against its port registers, so the same lead took the load engine's control registers past the window, while its data registers stayed inside.
``make signoff`` stopped there, before the derivative's own checks.
Commit e46b562 sets the derivative's lead to 20 ps; its top, rebuilt alone and run with ``--only slack,clocks,electrical`` at 1.0 GHz, passes with a port skew of 20.1 ps, setup +19.3 ps at SS and hold +10.1 ps at FF, and its hold buffers take 3.37% of its cells.
The lanes and the 32-register top are unchanged by that commit.

The own checks of the 32-register block at a5df26e, from the same sequence:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat_timing``
     - setup +120.9 ps (850 MHz) and +18.8 ps (1.0 GHz, ``lsu_st_ready`` to ``u_store.moved_q[2]``) at SS; hold +24.7 ps at SS and +11.5 ps at FF; the shift mode passes at both corners
   * - ``clock_skew``
     - ``clk`` 92.3 ps, insertion 440.6 to 532.9 ps over 20,991 registers; ``axi_clk`` 24.6 ps, 478.4 to 503.0 ps
   * - ``tap_spread``
     - 0.3 ps
   * - ``hold_buffers``
     - lane 1.1% (470 buffers), top 3.0% (1,257), flat 1.4%
   * - ``slvt_share``
     - lane 0.1%, top 3.6%, flat 0.8%
   * - ``idle_power``
     - 2.4% of full load at both grades
   * - ``spares``
     - lane 1.98% of 18,157 cells, sets within 0.83 um of the plan; top 1.81% of 18,802, within 0.87 um
   * - ``scan_shift``, ``reset_x``, ``bound_checks``, ``mac``, ``bank_gate``
     - pass; ``bank_gate`` proves both bank sizes in 53 s
   * - floorplan checks of both levels
     - pass, every scan flop on a chain

Commit e46b562
--------------

The same checkout was brought to e46b562, which rebuilt the derivative's top alone, and ran its two configurations with ``--record``, the derivative's own checks and floorplan checks, and ``make handoff`` for both blocks.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold at SS, FF
     - power at TT
     - port skew at SS
   * - ``dittany_vrf_r64``
     - SIGNOFF PASS
     - +121.8 ps
     - +31.3, +10.1 ps
     - 69.329 mW
     - 20.1 ps
   * - ``dittany_vrf_r64_1ghz``
     - SIGNOFF PASS
     - +19.3 ps
     - +31.3, +10.1 ps
     - 81.185 mW
     - 20.1 ps

The derivative's own checks all pass: flat setup +110.3 ps (850 MHz) and +22.3 ps (1.0 GHz), flat hold +21.1 ps at SS and +10.1 ps at FF, ``clk`` skew 71.3 ps with insertion 461.0 to 532.3 ps, tap spread 0.8 ps, hold buffers 1.5% (lane), 3.4% (top) and 1.8% (flat), SLVT 0.1%, 7.8% and 1.7%, idle power 2.2% at both grades, spares 1.76% (lane) and 1.82% (top), every scan flop on a chain (chains of 886 to 904 flops in the lane, 792 to 807 and 229 at the top), and the scan shift, reset, bound, multiply-accumulate and bank-gate checks.
Both hand-offs were built and read back.

The release runs (``make release``, ``signoff run --release``) of all eight configurations at e46b562 then gave SIGNOFF PASS at the release bars, the record check included, and ``make digests`` wrote the digests that the release notes give (excerpts/release-1_6.txt).
