Scan chains in the floorplan check
==================================

The floorplan check's ``scan_chains`` item counted a scan flop as stitched only when another scan flop drove its SI pin on the same net, and it passed whatever that count was.
On the placed layouts of release 1.5 it read as follows:

.. code-block:: text

   vrf_lane         scan_chains  PASS 4463 scan flops, 4458 stitched, 0 links between clock domains
   dittany_vrf      scan_chains  PASS 3352 scan flops, 3346 stitched, 0 links between clock domains
   vrf_lane_r64     scan_chains  PASS 4471 scan flops, 4466 stitched, 0 links between clock domains
   dittany_vrf_r64  scan_chains  PASS 3423 scan flops, 3138 stitched, 0 links between clock domains

Every flop that it called unstitched takes its scan input through buffers: the first flop of each chain, behind the buffer that stitching puts after ``scan_in[n]``, and flops whose scan link placement repair buffered.
The derivative's top has 280 such links between flops (``rebuffer`` and ``load_slew`` cells), the 32-register top one.

Fix
---

The item now follows each chain from its ``scan_in[n]`` port through buffers and inverters, through scan flops from SI to QN, and at the top through a lane from its ``scan_in[k]`` pin to its ``scan_out[k]`` pin, until it reaches a ``scan_out`` port.
It fails when a scan flop is on no chain, when a chain forks, stops or ends at a port other than its own ``scan_out[n]``, when a scan input of a lane is on no chain, when a flop is neither a scan flop nor a spare, and when two flops in a row on a chain have different clock sources.
Each flop that is on no chain is listed in the log with the cell behind its scan input.
A spare flop is told apart by its name (``spare_ROW_COLUMN_flop``) and by the master that ``spare_set`` gives for that kind, and is counted apart.
At the scan stage, where every SI pin is still tied, the item stays OPEN as before.
At a later stage the same tied layout now fails.

Runs
----

The new check read the placed DEF and the scan-stage DEF of each of the four 1.5 layouts (the signed-off build, read only), with ``CHECK_STAGE=place`` and ``CHECK_STAGE=scan`` as the floorplan targets set them and ``CHECK_DEF`` naming the file.
The tops read the lanes' abstracts of the same build.
``make check-floorplan-lane`` also ran on a rebuild of the 32-register lane through placement at this commit, whose placed DEF is byte for byte that of the 1.5 build.

.. code-block:: text

   vrf_lane         scan_chains  PASS 4463 of 4463 scan flops on 5 chains (0: 892, 1: 893, 2: 892, 3: 893, 4: 893), 36 spare flops off them, 0 links between clock domains
   dittany_vrf      scan_chains  PASS 3352 of 3352 scan flops on 5 chains (20: 780, 21: 781, 22: 781, 23: 781, 24: 229), 20 lane chains, 34 spare flops off them, 0 links between clock domains
   vrf_lane_r64     scan_chains  PASS 4471 of 4471 scan flops on 5 chains (0: 894, 1: 894, 2: 894, 3: 894, 4: 895), 33 spare flops off them, 0 links between clock domains
   dittany_vrf_r64  scan_chains  PASS 3423 of 3423 scan flops on 5 chains (20: 798, 21: 799, 22: 798, 23: 799, 24: 229), 20 lane chains, 37 spare flops off them, 0 links between clock domains

Every scan flop of the four layouts is on a chain, so the derivative's top has no flop off its chains.
At all four levels the order of the flops along each chain, as the check follows it, equals the stitching's chain report (``scan_chains.tsv``) of the same build, and the spare flops equal the sets in its ``spares.tsv``.
At both tops, ``scan_in[5L + k]`` reaches ``scan_out[5L + k]`` through chain k of lane L.
The scan-stage DEFs of the four levels give OPEN.

.. list-table:: Scan inputs that the old count missed
   :header-rows: 1

   * - level
     - old count's shortfall
     - chain heads behind buffers
     - links between flops through repair buffers
   * - ``vrf_lane``
     - 5
     - 5
     - 0
   * - ``dittany_vrf``
     - 6
     - 5 (chain 23 also behind two ``load_slew`` buffers)
     - 1 (``load_slew5166``)
   * - ``vrf_lane_r64``
     - 5
     - 5
     - 0
   * - ``dittany_vrf_r64``
     - 285
     - 5 (chains 22 and 24 also behind ``rebuffer`` cells, chain 23 behind three ``load_slew`` buffers that replaced its head buffer)
     - 280 (272 behind one ``rebuffer``, 7 behind two, 1 behind a ``rebuffer`` and two ``load_slew`` buffers)

Refusal
-------

``make check-floorplan-test`` now also runs the check on the lane's placed DEF with ``tests/cases/scan_chain_cut.awk`` applied, which takes the SI pin off the first net that joins a QN to an SI.
On this build that cuts chain 2 between ``route_rotate[1]`` and ``initial_value[127]``, and the check refuses it:

.. code-block:: text

   scan_chains            FAIL chain 2 stops after route_rotate\[1\]$_DFF_P_; 4000 of 4463 scan flops on 5 chains (0: 892, 1: 893, 2: 429, 3: 893, 4: 893), 36 spare flops off them, 0 links between clock domains
     463 scan flops on no chain, first a_buffer\[1000\]$_DFFE_PP_
   check_floorplan refused tests/cases/scan_chain_cut.awk, as it must

The other faults were each seen to fail once on a copy of the derivative's top, outside the target: a ``clk`` flop of chain 20 clocked from the ``axi_clk`` tree (2 links between clock domains), a second SI on a QN net (chain 21 forks), ``scan_out[20]`` and ``scan_out[21]`` on each other's nets (chain 20 ends at ``scan_out[21]``), a lane's ``scan_in[2]`` pin left open (chain 7 stops, ``u_lane1`` chain 2 on no chain) and a spare flop renamed (one flop neither a scan flop nor a spare).
These cases are not in ``make check-floorplan-test``, so CI does not repeat them.
``tests/cases/lane_pins_west.def`` now fails the item as well, since its one scan flop is on no chain at the placement stage.

Not checked
-----------

The item does not check that a chain stays inside one partition, so a top chain that held spine flops and also passed through a lane would pass.
It does not judge which flops hold the complement, which the chain report gives, nor the shift itself, which the own check ``scan_shift`` runs.
The floorplan targets of the tops were not run on a rebuild of the tops at this commit.
