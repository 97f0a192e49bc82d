Static drop at the top
======================

The top's earlier sign-off runs read 0.69% of static drop, because the lanes counted at 0 mW while their own run had not passed.
Once the lane passed (commit 6721cd3), each lane counted with the 25.6 mW of its own run, 107 mW in all, and the drop read 5.10% on VDD and 6.62% on VSS against the top's share of 2%.

The solver feeds each lane's current into its M5 supply pins, and most of the drop lay along those narrow straps and in the sparse M8 mesh above them: M8 straps of 1.6 um every 21.6 um and M9 straps every 10.8 um.
The trials below ran the power and drop checks alone, with each lane set to 25.61 mW as its run gives; the whole runs follow in the table of runs.

.. list-table::
   :header-rows: 1

   * - trial
     - M8 straps
     - M9 straps
     - lane M5 straps
     - VDD drop
     - VSS drop
     - note
   * - commit 6721cd3 (whole run)
     - 1.6 um every 21.6 um
     - 1.6 um every 10.8 um
     - 0.216 um
     - 5.10%
     - 6.62%
     -
   * - 1
     - 2.0 um every 10.8 um
     - 2.0 um every 5.4 um
     - 0.216 um
     -
     -
     - 61 M9 spacing markers from the router
   * - 2
     - 2.0 um every 10.8 um
     - 1.6 um every 5.4 um
     - 0.216 um
     - 3.55%
     - 2.77%
     -
   * - 3
     - 1.6 um every 5.4 um
     - 1.6 um every 5.4 um
     - 0.216 um
     - 2.06%
     - 2.26%
     -
   * - 4
     - 1.6 um every 5.4 um
     - 1.6 um every 5.4 um
     - 0.408 um
     - 1.57%
     - 1.62%
     - the top's whole run on this grid passed the drop, but the bank vias broke M4.W.3
   * - commit 89aab45
     - 1.6 um every 5.4 um
     - 1.6 um every 5.4 um
     - 0.312 um
     - see the table of runs
     -
     -

M8 takes at most 2 um, and 2 um M9 straps 2.7 um apart break the wide-metal spacing rule, so the upper mesh is near its limit.
At 0.408 um the lane's straps take pdngen's fixed via arrays onto the bank pins, stretched in M4 to the pin's 0.096 um, which rule M4.W.3 bars and the power-grid script cannot cut back; at 0.312 um the bank vias keep a single row of cuts.
The drop figure rests on the lanes' power from their own run, an estimate since the banks count only the 1.2 mW each that the specification gives.
