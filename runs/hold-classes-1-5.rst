Hold buffers by class, release 1.5
==================================

``make hold-buffer-classes`` followed each hold buffer of the four 1.5 layouts (commit 7f640f7, the layouts signed off in release 1.5) to the endpoints that it serves.
The tables are in excerpts/hold-classes-lane-1_5.txt, hold-classes-top-1_5.txt, hold-classes-lane_r64-1_5.txt and hold-classes-top_r64-1_5.txt.
The worst hold path of each large class was then read at FF, 1.0 GHz constraints, on the parasitics of the 1.5 sign-off runs, with the clock arrival at both ends (the launch early, the capture late, both with the 5% derates).

.. list-table::
   :header-rows: 1

   * - class
     - 32-register lane or top
     - 64-register lane or top
   * - lane, SI of ``strip``, ``a_buffer``, ``initial_value``, accumulators, write-back
     - 1,085 buffers, 2.55% of the lane
     - 1,059, 2.45%
   * - lane, ``down_link`` D
     - 390, 1.07%
     - 418, 1.13%
   * - lane, all
     - 1,708, 4.25%
     - 1,771, 4.36%
   * - top, ``u_load.beat_q`` D
     - 631, 2.13% of the top
     - 613, 2.09%
   * - top, ``u_crossbar.spine_in`` D
     - 426, 1.29%
     - 304, 0.82%
   * - top, ``u_store.lsu_st_data`` SI
     - 333, 1.06%
     - 210, 0.63%
   * - top, ``u_dispatch.port_instr_q`` D
     - 84, 0.31%
     - 90, 0.29%
   * - top, the ``axi_clk`` registers' D (``*_count_seen_q``, ``read_addr_q``, ``write_addr_q``)
     - 338, 0.95%
     - 477, 1.30%
   * - top, all
     - 2,196, 6.83%
     - 2,081, 6.25%

.. list-table:: Worst hold path of each class at FF, 32-register block (derivative in brackets)
   :header-rows: 1

   * - class
     - path
     - launch clock
     - capture clock
     - slack
   * - ``beat_q`` D
     - ``lsu_ld_data[214]`` to ``beat_q[214]``
     - 244.7 ps, reference register (262.5)
     - 283.7 ps (313.9)
     - +24.6 ps (+7.9)
   * - ``port_instr_q`` D
     - ``disp_instr[26]`` to ``port_instr_q[26]``
     - 244.7 ps (262.5)
     - 275.4 ps (295.4)
     - +27.6 ps (+20.6)
   * - ``lsu_st_data`` SI
     - ``lsu_st_data[115]`` to ``lsu_st_data[126]``
     - 253.5 ps (268.6)
     - 292.9 ps (309.7)
     - +18.6 ps (+17.3)
   * - lane ``down_link`` D
     - ``dn_data[58]`` to ``down_link[58]``
     - 138.2 ps, reference register
     - 159.4 ps
     - +12.3 ps
   * - lane ``strip`` SI
     - ``strip[826]`` to ``strip[807]``
     - 134.0 ps
     - 163.5 ps
     - +13.0 ps
   * - lane ``a_buffer`` SI
     - ``a_buffer[422]`` to ``a_buffer[415]``
     - 141.6 ps
     - 172.1 ps
     - +12.8 ps
   * - lane write-back SI
     - ``accumulator[28]`` of MAC (3, 3) to ``writeback[508]``
     - 142.6 ps
     - 173.5 ps
     - +13.1 ps

Where the hold requirement comes from
-------------------------------------

Scan links.
The chains were stitched by location, in bands and snakes, while synthesis gave about seven flops to each of the lane's 619 clock gates, so most links joined flops under different gates (2,872 of 4,251 in the run record Bank clock gates).
The two ends of such a link share the clock path only down to the leaf buffer above both gates or higher, and the 5% derates of the rest, about 30 ps apart at FF in the paths above (134.0 against 163.5 ps for two ``strip`` flops), ask for one buffer on most links.
``u_store.lsu_st_data`` at the top is one gated group of 256 flops, whose chain links wander between it and the store engine's buffer under another gate.

The load port.
``lsu_ld_data`` has a minimum input delay of zero, counted from the reference register nearest the mean arrival, and ``beat_q`` was clocked at or after the mean.
Input paths get no credit for the common clock path, so the early derate of the reference's clock path and the late derate of ``beat_q``'s count in full: 39 ps apart at FF (244.7 against 283.7 ps) in the 32-register block and 51 ps in the derivative, which the input buffer and the multiplexer do not cover.
``port_instr_q`` behind ``disp_instr`` has the same cause on fewer bits.

The H-tree's arms.
Lane and spine clocks part at the H-tree's root, so the derates act in full on the long arms to the taps and on both trees below them.
``u_crossbar.spine_in`` behind the lanes' up-links and the lane's ``down_link`` behind the spine's down-links (through the lane's input delays, which carry the arm) take their delay from that.
Their worst hold path at FF here is a register holding its own value, so their class rests on many paths near the margin rather than on one large miss.

The ``axi_clk`` registers.
The ``*_count_seen_q`` registers take the ``clk`` counters into the ``axi_clk`` domain, and the two clocks come from different ports, so no clock path is common and both insertions are derated in full.
``read_addr_q`` and ``write_addr_q`` take the AXI address inputs at a minimum input delay of zero, as the load port does.

Not run: the worst path by class at SS, and a count of the links by the level of their common clock path.
