Scan ports in the functional mode
=================================

In the flat check of release 1.7 at 1.0 GHz the worst setup path of each block ended or began at a scan port, timed with the half-period budget that the functional constraints gave the scan ports::

   flat_timing_SS PASS setup WNS +29.8 ps (u_lane1/step_strip_buffer$_DFF_P_/QN to scan_out[7], ...)     32 registers
   flat_timing_SS PASS setup WNS +23.9 ps (scan_in[0] to u_lane0/u_lane.initial_value[13]$_DFFE_PP_/SI, ...)  64 registers

Neither path carries data in the functional mode.
``scan_en`` is held low there by case analysis, so every scan multiplexer selects its functional input and nothing that enters at ``scan_in`` reaches a register, and the core does not capture ``scan_out`` while ``scan_en`` is low.
The Dittany-VRF interface now says so (section Scan), and the Dittany-VRF plan gives the treatment (section Scan ports in the functional mode).

Change
------

The functional constraints of both levels and both grades keep the scan ports' and pins' delays, and add a false path for setup alone from every ``scan_in`` and to every ``scan_out``, each with its comment.
Hold stays timed, since the sign-off requires a clocked port to keep its hold check, and the shift mode at 100 MHz times setup and hold of the same ports as before.
The lane's timing views are written from its functional constraints without those two lines (``flow/views.tcl``), so that the top's shift mode still finds the setup arcs of the lane's scan pins.
Changing the lane's constraints changed its layout, so the lanes of both blocks were laid out again and signed off (run record Sign-off runs of release 1.8).

A false path makes an input asynchronous for the sign-off's crossing check, and the first top run of release 1.8 failed it on the ports that reach the lanes' scan pins::

   fail unlisted/func: 20 crossings with no [[crossing]] entry: scan_in[19] (asynchronous) to u_lane3.scan_in[4] (clk).

Inside a lane those pins reach only scan multiplexers, but the lane is a timing view at the top, so the case analysis cannot close them there, while the spine's own chains end in multiplexers that it does close.
The four top configurations list the crossing from ``scan_in`` to ``u_lane*.scan_in`` in the functional mode with scheme ``other``, which the sign-off takes on its reason and prints as not verified.

Why the exception is true
-------------------------

- The equivalence checks of the scan-inserted netlists against the RTL hold ``scan_en`` at 0 and leave the scan outputs out of the comparison, and they pass for both levels of both blocks (sign-off item ``equiv``, and the flow's own check ``make equiv-lane equiv-top``): with ``scan_en`` low the netlists compute the RTL's functions, so no scan input reaches a functional register.
- ``scan_out`` is captured outside only in the shift mode (Dittany-VRF interface, section Scan).

Both are stated for the whole block, not path by path, so the exception names the ports alone and no register.

Lane scan pin budgets
---------------------

Row K1 of the design review asked for the lane's scan pins to have budgets of their own in the integration notes, in place of the 570 ps of the link pins.
The Dittany-VRF integration notes now give them for each mode and grade, and the hand-off's budget reports give the slack that the top leaves at each lane scan pin, the new ``budgets_shift.rpt`` among them.

Not covered
-----------

The false path rests on the case analysis of ``scan_en`` and on the rule for ``scan_out``. A core that captured ``scan_out`` in the functional mode would be outside the interface.
The crossing entry is listed, not verified, by the sign-off's crossing check.
