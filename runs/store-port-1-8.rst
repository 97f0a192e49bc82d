Store port of release 1.8
=========================

Release 1.7 held +17.4 ps of setup at 1.0 GHz at the 32-register top only through a kit AO21 cell in the store engine's RTL, which put ``lsu_st_ready`` on the last input of the enable of the store port register's clock gate.
That gate is clocked from the root of the spine's tree, about 130 ps ahead of the port reference, and its enable check takes 65 ps.
Release 1.8 takes the ready off every clock gate.
The structure and its settings are given in the Dittany-VRF plan, section The store port of release 1.8.
All figures below are the 1.0 GHz grade at SS, setup against the top's own port reference unless flat is named, from the sign-off command's ``--only slack,clocks,electrical`` runs or from the flow's own timing on extracted wires (``final.log``), on the layouts of the commit named.

Forms tried
-----------

The first form put the port register behind 16 clock gates of 16 flops each, with the enable written as logic (``port_armed && (!lsu_st_valid || lsu_st_ready)``) and no kit cell.
It was laid out on the lanes and constraints of release 1.7, in a checkout of its own, and failed sign-off at the top::

   fail setup/func/SS: -0.006318 ns (at least 0), lsu_st_ready to u_spine.u_store.g_port[1].u_port_gate.u_icg/ENA; 14 of 7669 endpoints miss

The clones' clock pins hang on a leaf of the spine's root tree (``clkbuf_leaf_8_clk_spine``) at 392 ps, still about 110 ps ahead of the reference, and the enable check takes 67 ps, so moving the gates to the leaves bought only the delay of the subtree that 1.7's single gate drove.

The second form is the one laid out for release 1.8: three entries and a one-hot pointer in 16 copies.
Its first build (commit fad8ef6) passed sign-off with +4.8 ps at the 32-register top and +8.4 ps at the derivative's.
The thinnest path ran six gates deep from ``lsu_st_ready`` through the move into a store control register, with 85 ps of hold cells, one of them on the trunk that every path from the port shares::

   lsu_st_ready (in)  input287 BUFx3 17.2  INVx1 13.2  AO21x2 27.5  INVx2 8.5  hold6044 HB2xp67 49.1
   AND2x2 24.0  rebuffer3377 BUFx6f 21.0  AND3x2 29.6  INVx2 9.4  OAI22x1 14.9  hold6033 HB1xp67 36.1
   u_spine.u_store.port_last_q/D   slack +4.8

Hold at FF against the flat reference sets the floor of every path from the port, and setup at SS against the top's reference its ceiling.
The two references lie about 30 ps apart at SS and 10 ps at FF, and each picosecond of hold delay at FF costs two to three picoseconds at SS, so the spread between the shortest and the longest path from the port into one register, and any hold delay beyond what the shortest needs, go straight off the setup slack.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - 32-register top, flow (top reference) / sign-off setup (ps)
     - derivative's top, flow / sign-off setup (ps)
   * - fad8ef6
     - three entries, pointer copies, no port gate
     - +2.2 / +4.8
     - +4.1 / +8.4
   * - (working copy)
     - synthesis takes ``lsu_st_ready`` 160 ps later; hold repair leaves its shared trunk alone
     - -1.0 / not run
     - not laid out
   * - (working copy)
     - registers behind the ready take two next states selected by the ready last; the flat reference split by port margin
     - +7.6 / not run
     - not laid out
   * - a347af5
     - the control registers' own clock gate with a lead; the eco stage takes out unneeded hold cells; synthesis takes ``lsu_ld_valid`` and ``rst_n`` later too
     - +26.4 / +23.8, shift-mode hold failed at ``u_reset.rst_n_q`` after the trim
     - +34.7 / not run
   * - (working copy)
     - the trim checks the shift mode too; a trunk net that a register takes directly stays open to repair; ready repaired to the general margin of 13 ps of flat hold, the load port to 10 ps
     - +19.9 / +19.7
     - +25.8 / +27.6
   * - ca227a8
     - the finish from the wrapped move count, so ``port_last_q`` goes; the derivative's control gate asked for a 20 ps lead, and a port margin of -6 ps for the ready, which sets its repair target to 4 ps of flat hold
     - +47.0 / +45.9 (whole run on main's build), but flat ``clk`` skew 108.2 ps against the limit of 100 ps
     - +42.9 / not run
   * - (trials, not committed)
     - the derivative's margin for the ready at +6, 0 and +3 ps
     - 
     - +23.8, +57.5, +37.9 in the flow, with 13.9, 8.3 and 12.1 ps of flat hold on the ready's paths; +3 was kept
   * - 364a72b
     - a last spine delay cell that overshoots the target by more than the mean stood short comes out again; the derivative's margin for the ready at +3 ps (13 ps of flat hold)
     - +52.7 / +55.2
     - +37.9 / +42.0

In the 32-register top of ca227a8 the spine's delay chain ended 13.1 ps past the lanes' mean, after a fifth cell that the loop added 10.7 ps short of it, and the spine's registers behind inferred gates came last at 551.3 ps, against the banks' read clocks at 443.1 ps.
With the fifth cell out, the spine's mean lies 11.3 ps short of the lanes', and the flat skew estimate from the flow's own extraction falls to 89.9 ps.

Raising the synthesis delay of ``lsu_st_ready`` to 900 ps gave +33.9 ps in the flow at the 32-register top and -0.6 ps at the derivative's, where one register's hold and setup could no longer both be met, and 850 ps was kept.
Sixteen copies of the pointer were kept against four, which moved the thinnest path to the dispatch port (+2.9 ps in the flow) through the layout's changes elsewhere.

What the ready reaches
----------------------

.. list-table:: Pins that ``lsu_st_ready`` reaches (all D pins), worst and best slack over each group in ps: setup at placement (ideal clocks), setup at SS and hold at FF after the eco stage (built tree, extracted wires), all against the top's own port reference, layouts of commit 364a72b
   :header-rows: 1

   * - registers
     - pins
     - 32-register top: placed setup
     - final setup
     - final hold
     - derivative: placed setup
     - final setup
     - final hold
   * - ``u_store.shown_q``
     - 48
     - +93.3 to +153.5
     - +61.2 to +88.9
     - +30.4 to +51.5
     - +119.3 to +172.4
     - +38.9 to +83.5
     - +19.6 to +38.8
   * - ``u_scoreboard.store_busy``
     - 1
     - +98.3
     - +77.0
     - +55.5
     - +100.0
     - +77.0
     - +54.6
   * - ``u_completion.finished_q``
     - 1
     - +111.5
     - +82.8
     - +43.7
     - +136.0
     - +112.5
     - +39.8
   * - ``u_store.moved_q``
     - 3
     - +120.5 to +176.8
     - +70.3 to +82.5
     - +33.7 to +41.7
     - +82.4 to +137.6
     - +54.8 to +84.4
     - +22.7 to +24.6
   * - ``u_store.drain_entry_q``
     - 2
     - +139.7 to +140.3
     - +77.2 to +77.4
     - +35.8 to +35.9
     - +138.4 to +145.3
     - +67.9 to +68.0
     - +27.6 to +28.1
   * - ``u_store.reserved_q``
     - 2
     - +149.2 to +169.9
     - +65.3 to +81.5
     - +36.3 to +47.7
     - +130.0 to +137.9
     - +62.9 to +83.5
     - +25.1 to +30.5
   * - ``u_store.filled_q``
     - 6
     - +151.2 to +206.3
     - +50.5 to +81.9
     - +31.8 to +48.7
     - +104.8 to +136.5
     - +57.7 to +68.5
     - +24.5 to +41.3
   * - ``u_store.lsu_st_valid``
     - 1
     - +236.2
     - +114.9
     - +29.0
     - +242.6
     - +93.6
     - +29.9
