Setup shortfall of the 1.3 layouts at 1.0 GHz
=============================================

A timing-only run of the routed release 1.3 layouts with the 1.0 GHz constraints (clk 1.000 ns, axi_clk 2.000 ns), before any change.
The layouts are those of commit 40f3d30 (release 1.3, built from the sources of d6c5343), rebuilt with ``make THREADS=8 final-lane final-top-1.3`` in a worktree of that commit.
Their DEF digests equal the release 1.3 table of ``doc/release.rst``: lane ``6ab3e823...``, top ``ed8d632e...``.
Nothing in the design or the flow was changed. No sign-off bar applies here: this run only reports, by class of path.

At 1.0 GHz, SS, setup fails in three classes, 916 of 44,801 timed endpoints in all:

- ``lsu_in``, from the load/store ports into the load and store engines: -107.3 ps, 528 endpoints.
- ``spine_internal``, clk register to register in the spine: -105.0 ps, 160 endpoints.
- ``lane_internal``, register to register inside a lane: -40.8 ps, 228 endpoints (57 in each of the four lanes).

Every other class passes. The closest to zero are ``scan_in`` (+7.8 ps), ``scan_out`` (+17.5 ps), paths into the banks (+37.3 ps) and ``lsu_out`` (+42.2 ps).
The lane links pass with room to spare: +248.9 ps into the lanes and +312.7 ps out of them.
Hold at FF passes in every class, and it is the same at both frequencies, to the tenth of a picosecond.

Method
------

``scripts/shortfall.tcl`` loads both levels flat, in the same way as ``scripts/check_flat.tcl`` (it sources ``scripts/flat_design.tcl``): the top netlist, the lane netlist four times with ``read_spef -path``, and the banks derated by 10% each way.
It fails if the netlists do not come from the given layouts, if any driver that has loads is left without parasitics, if any endpoint is untimed or any port has no delay, if any class has no timed path, if any query cannot be run, or if any endpoint falls into no class.
There is one corner per session: SS for setup, FF for hold.

Classes go by the startpoint and the endpoint, in this order:

1. A path from an input port is in its port's group. A path to an output port is in that port's group.
2. A path that ends at a bank (``fakeregfile_64x64``) is ``bank_in``. A path that starts at a bank is ``bank_out``.
3. The remaining paths go by where the path starts and ends (``u_lane0`` to ``u_lane3``, or the spine) and by their clocks. The classes are ``lane_internal``, ``spine_internal``, ``spine_to_lane``, ``lane_to_spine``, ``axi_internal``, ``clk_to_axi`` and ``axi_to_clk``.
4. Clock-gate enables count as registers where they stand. Scan inputs (SI) of scan flops are endpoints as well, since the functional mode times them.

Each endpoint counts once, in the class of its worst path (the *endpoints* column).
A class's worst slack and its *under 0* count come from a query of that class alone, so a class also shows paths whose endpoints have a worse path in another class.
That is why ``bank_out`` and ``axi_to_clk`` have few or no endpoints of their own.

Parasitics: the build folders have no SPEF for each corner (only the top's ``final.spef``, and none for the lane), so both levels were extracted as ``flow/handoff/extract.tcl`` does, into a scratch folder.
That extraction reproduces the 850 MHz flat figure to within 3 ps: +68.7 ps, against +71.8 ps signed off.
The sign-off's own parasitics of the same layouts (``build/signoff/{vrf_lane,dittany_vrf_1_3}/parasitics``, read only) give exactly the signed-off figures with the same script:

- flat +71.8 ps;
- lane internal +144.4 ps (sign-off about +145.1 ps);
- flat hold at FF +6.8 ps, on ``axi_to_clk``.

So the script matches sign-off, and the gap comes from the parasitics.
The likely cause is that the sign-off extraction sets the via resistances itself before it extracts, while the hand-off extraction takes them from the LEF. That cause was not isolated.
The table gives both sets of figures at 1.0 GHz. The hand-off extraction is about 9 ps more pessimistic inside the lanes and 1 to 4 ps elsewhere.
The top's own +67.1 ps comes from the top's sign-off session with the lanes as views, which this flat run does not repeat.

Results
-------

Setup at SS and hold at FF, in ps. The first five figures use the hand-off extraction; the last two use the sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - setup 850 MHz
     - setup 1.0 GHz
     - under 0 at 1.0 GHz
     - hold FF 1.0 GHz
     - setup 1.0 GHz, sign-off parasitics
     - under 0, sign-off parasitics
   * - lane_internal
     - 35580
     - +135.2
     - **-40.8**
     - 228
     - +10.3
     - -31.6
     - 156
   * - spine_internal
     - 5641
     - +71.0
     - **-105.0**
     - 160
     - +12.8
     - -103.7
     - 157
   * - spine_to_lane
     - 836
     - +424.9
     - +248.9
     - 0
     - +44.7
     - +249.9
     - 0
   * - lane_to_spine
     - 81
     - +488.7
     - +312.7
     - 0
     - +60.4
     - +326.8
     - 0
   * - axi_internal
     - 265
     - +1612.1
     - +1260.1
     - 0
     - +12.4
     - +1267.2
     - 0
   * - clk_to_axi
     - 162
     - +802.5
     - +626.5
     - 0
     - +12.5
     - +612.8
     - 0
   * - axi_to_clk
     - 2
     - +412.8
     - +236.8
     - 0
     - +16.8
     - +254.8
     - 0
   * - bank_in
     - 1248
     - +213.3
     - +37.3
     - 0
     - +16.2
     - +47.9
     - 0
   * - bank_out
     - 0
     - +476.7
     - +300.7
     - 0
     - +185.3
     - +310.8
     - 0
   * - disp_in (disp_valid, disp_instr)
     - 32
     - +258.7
     - +82.7
     - 0
     - +37.5
     - +85.1
     - 0
   * - disp_ready
     - 1
     - +375.9
     - +199.9
     - 0
     - +60.9
     - +195.0
     - 0
   * - cmpl_out
     - 10
     - +438.6
     - +262.6
     - 0
     - +17.0
     - +259.6
     - 0
   * - lsu_in (lsu_ld_valid, lsu_ld_data, lsu_st_ready)
     - 537
     - +68.7
     - **-107.3**
     - 528
     - +41.2
     - -104.2
     - 525
   * - lsu_out (lsu_ld_ready, lsu_st_valid, lsu_st_data)
     - 258
     - +218.2
     - +42.2
     - 0
     - +33.8
     - +36.6
     - 0
   * - axi_in
     - 59
     - +1046.7
     - +694.7
     - 0
     - +22.7
     - +695.9
     - 0
   * - axi_out
     - 37
     - +1158.7
     - +806.7
     - 0
     - +43.6
     - +806.0
     - 0
   * - rst_n
     - 1
     - +237.7
     - +149.7
     - 0
     - +52.8
     - +154.2
     - 0
   * - axi_rst_n
     - 1
     - +887.5
     - +711.5
     - 0
     - +21.8
     - +711.2
     - 0
   * - scan_in
     - 25
     - +95.8
     - +7.8
     - 0
     - +34.0
     - -0.2
     - 1
   * - scan_out
     - 25
     - +105.5
     - +17.5
     - 0
     - +50.3
     - +11.3
     - 0
   * - unclassified
     - 0
     -
     -
     -
     -
     -
     -

Endpoints are counted at SS. At FF the worst-path classes move some endpoints, for example ``lane_to_spine`` 168 and ``lsu_in`` 271, and the total is still 44,801 with none unclassified.
Every clk class whose delays are fixed in picoseconds loses exactly 176 ps, the change of the period. The two crossings also lose 176 ps; ``axi_internal``, ``axi_in`` and ``axi_out`` lose 352 ps, the change of the axi_clk period.

The 1.0 GHz constraints also shorten the delays that are half a period: ``rst_n`` and the ``clk`` scan ports go from 588 to 500 ps, and ``axi_rst_n`` and ``scan_in[24]``/``scan_out[24]`` from 1176 to 1000 ps.
So those classes lose only 88 ps.
If those delays stayed at 588 and 1176 ps, as "port delays unchanged in picoseconds" would suggest, ``scan_in`` would be at about -80 ps and ``scan_out`` at about -70 ps. This figure is arithmetic, not a run.

At FF, hold is identical at 850 MHz and 1.0 GHz in every class. Every register is rising-edge and the crossings check hold at the common zero edge, so the axi_clk half-period waveform plays no part.
The worst hold is +10.3 ps (``lane_internal``, a scan input). With the sign-off parasitics it is +6.8 ps (``axi_to_clk``, ``write_addr_q[4]`` into the spare flop taken by the 1.3 change).

Failing classes
---------------

``lsu_in``, -107.3 ps, 528 endpoints: 252 of ``u_spine.u_load.beat_q``, 256 of ``u_spine.u_store.lsu_st_data``, and the store engine's control registers.
The input delay stays at 590 ps, so the path from the port has 1000 - 590 - 35 = 375 ps, less the setup time and less the 70 ps by which the capturing clock arrives before the reference register (407 against 477 ps): 284 ps for ``beat_q[89]``.

- ``lsu_ld_valid`` to ``beat_q[89]``: the data path takes 391 ps. That is the enable fanout of ``lsu_ld_valid`` (input buffer, ``AND2x4``, ``BUFx12f``, then ``INVx4`` fanout 6, ``BUFx6f`` fanout 12, ``BUFx3`` fanout 7: 176 ps from the port), then the ``AO32`` load mux (47 ps), then **four hold buffers** ``hold6674``, ``hold6675``, ``hold6676`` and ``hold8502`` (``BUFx4``, 165 ps together).
  Those buffers were put in to meet hold at the minimum input delay of 0. The class has +41.2 ps of hold at FF.
- ``lsu_st_ready`` to ``drain_entry_q`` and ``lsu_st_data`` (-106.4 and -96.8 ps): the ``lsu_st_ready`` fanout through a chain of four rebuffers, then an ``AND2`` with fanout 9 and an ``INVx1`` with fanout 4, which are the drain enable of the 256-bit store data register.
- ``lsu_ld_data[40]`` to ``beat_q[40]``: -18.5 ps. Of the 305 ps from the port, four hold buffers take 161 ps.

``spine_internal``, -105.0 ps, 160 endpoints in 25 register groups:

- The 32-bit event counters (``u_spine.u_counters.load_count``, ``store_count``, ``error_count`` and ``stall_count``: -105.0, -91.7, -88.5 and -60.6 ps).
  The worst is ``load_count[0]`` to ``load_count[30]``. The increment is a ripple of 19 gates (``AND5``, ``AND4``, ``AND3``, then a string of ``OR3``/``OR2``, 40 to 64 ps each): 932 ps after the clock-to-output time.
- The scoreboard to dispatch path, ``u_spine.u_scoreboard.tmma_busy[0]`` to ``u_spine.u_dispatch.entry_q[43]`` (-91.3 ps, 84 endpoints of ``entry_q``).
  The hazard compare (``AO33``, ``AO21`` and an ``OR5``/``OR4``/``OR3`` reduction, about 520 ps) feeds the dispatch write, then the write-enable fanout (``AND3x2``, then ``INVx3`` with fanout 8, then ``BUFx6f`` with fanout 21, 140 ps), then the ``AO32`` mux.
  The same compare feeds ``disp_ready`` (-86.1 ps, through a pair of ``FAx1``), the sequencer's ``cycle_q`` (-75.3 ps) and the enable of clock gate ``clockgate$_52`` (-37.1 ps: its clock arrives at 350 ps, against about 407 ps at the registers, and its setup takes 66 ps).

``lane_internal``, -40.8 ps, 228 endpoints, the same 57 in each lane:

- ``u_mac.product`` (96 endpoints), the multiplier: ``column_operands[9]``, then the operand broadcast to the array (``INVx2`` fanout 10, ``XOR2x2`` fanout 10, ``INVx6`` fanout 29: 138 ps), then the ``OA332`` partial product (77 ps), then a carry-save ``FAx1`` chain (225 ps), then a ``MAJx2``/``FAx1`` carry chain to ``product[14]``.
  The data path takes 946 ps from the clock pin, with 42 ps of clock reconvergence credit.
- ``writeback`` (68) and ``u_mac.accumulator`` (64), -34.4 and -32.9 ps: ``product_first``, then an ``INVx3`` with fanout 26 (the first-product select), then the accumulate adder, a carry chain of ``AO21`` and three ``AO331`` at about 65 ps each, then an ``OA331``, then the sum ``XOR2``.

Lane links
----------

The script splits each link path where it enters or leaves the lane, that is, at the first or last lane cell on the path.
The spine part runs from the launching clock pin to that point for inputs, and from that point to the capturing register, with its setup time, for outputs. The wire between the levels counts to the spine.
The lane part is the remainder, with the setup time for inputs and the clock-to-output time for outputs.
The skew is launch clock minus capture clock minus the reconvergence credit.
Then lane + spine + skew + 35 = period - slack.
All of these figures are the same at 850 MHz and 1.0 GHz. The list gives the largest lane part and the largest spine part over the worst path to every endpoint of each pin group.

.. list-table::
   :header-rows: 1

   * - lane pins
     - paths
     - largest lane part
     - largest spine part
     - worst lane + spine + skew (lane, spine, skew)
   * - ``up_data`` out
     - 512
     - 231.3 (``up_link[96]``)
     - 423.0 (into ``u_crossbar.spine_in[209]``)
     - 652.3 (215.0, 386.6, 50.7), slack +312.7
   * - ``ctl_*`` in
     - 324
     - 195.5 (``write_load``)
     - 306.8 (from ``ctl_rd_addr[94]``)
     - 500.7 (128.4, 306.8, 65.4)
   * - ``dn_data`` in
     - 512
     - 180.2
     - 240.6
     - 445.5 (167.5, 210.0, 67.9)
   * - ``rst_n`` in
     - 4
     - 159.8
     - 185.9
     - 375.2 (151.8, 185.9, 37.5)
   * - ``clk_en`` in
     - 4
     - 100.8
     - 323.7
     - 716.1 (96.2, 323.7, 296.2), slack +248.9

With the sign-off parasitics the same figures are: ``up_data`` 226.3 / 419.5, ``ctl_*`` 194.2 / 303.0, ``dn_data`` 180.3 / 236.2, and ``clk_en`` 100.0 / 318.3.
On the register links in these lists the skew is 37 to 77 ps, inside the 100 ps allowance.

``clk_en`` is the exception: it is captured by the lane's clock gate, whose clock is taken at the tap.
That clock arrives about 240 to 255 ps before the lane's registers (158 ps against 396 to 414 ps at the capture).
Counted against the lane registers, as the lane's own constraints count it, its lane part is about 96 + 245 = 340 ps.

For 1.0 GHz the lane side and the spine side share 1000 - 100 - 35 = 865 ps.
The largest measured parts are 231 ps on the lane side (``up_data`` out, and about 340 ps for ``clk_en`` counted as above) and 423 ps on the spine side (``up_data`` into the crossbar).
One split that covers both is **lane side 395 ps, spine side 470 ps, skew 100 ps, uncertainty 35 ps**.
That is 164 ps above the largest lane part on registers, 55 ps above ``clk_en``'s, and 47 ps above the largest spine part.
This keeps the lane's port delays at 570 ps (470 + 100) and leaves each registered lane port path 1000 - 35 - 570 = 395 ps, against 571 ps at 850 MHz.
The lane's own run at 1.0 GHz with those delays has not been made.

Commands
--------

``$PNR`` is the place-and-route tool of ``tools/tools.mk``, run as ``tools/checks.mk`` runs it (``THREADS=4 $PNR -exit``).
``S`` is a scratch folder outside the checkout.
The sessions run in a worktree of commit 40f3d30, whose ``scripts/flat_design.tcl`` and ``flow/setup.tcl`` equal those of the commit that adds this record.

::

  LEVEL=vrf_lane BUILD=build/vrf_lane HANDOFF=$S/lane THREADS=4 $PNR -exit flow/handoff/extract.tcl > $S/lane/extract.log 2>&1
  LEVEL=dittany_vrf BUILD=build/dittany_vrf HANDOFF=$S/top LAYOUT=build/dittany_vrf_1_3/final.odb THREADS=4 \
    $PNR -exit flow/handoff/extract.tcl > $S/top/extract.log 2>&1
  cp build/vrf_lane/final.def $S/lane/; cp build/dittany_vrf_1_3/final.def $S/top/
  cp $NEW/constraints/dittany_vrf.func_1ghz.sdc $S/dittany_vrf_1ghz.func.sdc; cp constraints/dittany_vrf.func.sdc $S/dittany_vrf_850.func.sdc

  # one session each: CORNER=SS with both SDCs, CORNER=FF with both SDCs
  LEVEL=dittany_vrf BUILD=build/dittany_vrf CORNER=SS FLAT_SDC=$S/dittany_vrf_1ghz.func.sdc \
    TOP_DEF=build/dittany_vrf_1_3/final.def LANE_DEF=build/vrf_lane/final.def \
    TOP_NETLIST=$S/top/dittany_vrf.v LANE_NETLIST=$S/lane/vrf_lane.v \
    TOP_SPEF=$S/top/dittany_vrf_SS.spef LANE_SPEF=$S/lane/vrf_lane_SS.spef \
    THREADS=4 $PNR -exit $NEW/scripts/shortfall.tcl > $S/ss_1ghz.log 2>&1

For the cross-check with the sign-off parasitics, the inputs were ``TOP_NETLIST``/``LANE_NETLIST`` = ``build/signoff/{dittany_vrf_1_3,vrf_lane}/layout/final.v`` and ``TOP_SPEF``/``LANE_SPEF`` = ``build/signoff/{dittany_vrf_1_3,vrf_lane}/parasitics/$CORNER.spef``, from the sign-off runs of release 1.3.
``NEW`` is a checkout of the commit that adds this record. Each session takes 5 to 6 s. Logs: ``$S/{ss_1ghz,ss_850,ff_1ghz,ff_850}.log`` and ``$S/signoff_parasitics/``.
Excerpts of the reports are in ``runs/excerpts/shortfall-1ghz-SS.txt``.

Bad inputs
----------

The script refuses bad inputs, and exits 1 on each of these:

- The 1.0 GHz constraints without the two ``set_output_delay`` lines of the AXI outputs (``$S/bad_no_axi_output_delay.sdc``) give ``shortfall FAIL the constraints leave endpoints untimed``, listing the 37 ``s_axi`` outputs.
- A missing top netlist gives ``shortfall FAIL missing $S/top/missing_dittany_vrf.v``.

Not run
-------

- The top's own sign-off session with the lane views (the +67.1 ps figure) and the lane's own session, at either frequency. This run is flat only.
- The shift mode, the TT corner, setup at FF and hold at SS.
- The lane with constraints for 1.0 GHz: none exist. The split above comes from the flat run.
- The 1.0 GHz constraints with the half-period delays kept at 588 and 1176 ps. The effect above is arithmetic.
- The cause of the gap between the hand-off extraction and the sign-off parasitics was not isolated.
