Lane clock gates inferred by synthesis
======================================

Synthesis first inferred 607 clock gates (ICGx1, about seven bits each) behind the lane's own gate at its clock pin.
The netlist met 1176 ps by 2 ps on the synthesis estimate and placed at +81.6 ps.

The equivalence check of that netlist against the RTL failed at ``up_data[0]``, and again in seven other job settings.
With registers paired it gave a trace that differs for any power-up state, across one ``rst_n`` edge.
The same RTL synthesized without gates behind an RTL gate was proved equivalent, and a 16-bit test design with gates behind an RTL gate was proved too, so the nesting alone is not the cause.
Whether synthesis or the check was at fault was not known then.

Synthesis now infers no gate behind a clock gate of the RTL (the setting and its log excerpt are in tools/).
The lane therefore runs on its single gate at the clock pin, while the spine keeps its inferred gates.
The lane's idle power is unaffected, because the pin gate stops the whole lane; its active power is higher than with fine gates.
The cause was found later (Lane clock gates behind the lane gate and the failed proof): the netlist and the reference came from two drafts of the lane RTL, and the frozen RTL with gates behind the lane gate is proved equivalent.

.. list-table::
   :header-rows: 1

   * - lane synthesis
     - cells
     - clock gates
     - equivalence
   * - gates inferred behind the lane gate
     - 13,758
     - 608
     - not equivalent at ``up_data[0]``
   * - no gate behind the lane gate
     - 21,504
     - 1
     - equivalent
