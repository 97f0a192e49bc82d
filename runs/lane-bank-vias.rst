Lane bank vias and rule M4.W.3
==============================

The top's second sign-off run found 40 markers of rule M4.W.3 (an M4 shape whose vertical width is an even multiple of the least width) inside lane 0, at x 3.7 to 9.3 um and y 60 to 69 um.
The lane's own run had passed drc, because the deck checks a sample of 36 windows of the lane's 91, none of which held a bank's supply pins.

A run of that one rule over the whole lane GDS gave 448 markers, one at each crossing of an M5 strap with a bank's M4 supply pin.
pdngen stretches the M4 enclosure of these vias to the pin's full height of 0.096 um; the bank has no layout of its own, so the via's M4 is the only metal there.
Neither a fixed via nor a single cut row changed this, because pdngen stretches both.

The power-grid script now takes the stretch out of those via definitions after pdngen, so each via keeps its row of cuts with an M4 shape of 0.216 x 0.024 um inside the pin.

.. list-table::
   :header-rows: 1

   * - lane grid
     - M4.W.3 markers over the lane
     - setup at finish
     - hold at finish
   * - stretched vias
     - 448
     - +77.2 ps
     - +11.4 ps
   * - vias without the stretch
     - 0
     - +77.2 ps
     - +11.4 ps

The rule run used the deck's own M4.W.3 expression on the lane GDS, and was not committed, since the sign-off command runs the deck.
