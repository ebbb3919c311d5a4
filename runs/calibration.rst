Wire estimates calibrated
=========================

At global route the flow times wires with the platform's per-layer figures.
Those come from a correlation on small designs and put 2.5 ohm/um on Metal2,
1.5 ohm/um on Metal3 and 2 ohm on a via. Release 1.2's records showed the
clock arriving about 0.4 ns later at global route than after extraction,
which matters at 8.000 ns, where the top's margin was only +0.295 ns at
8.695 ns.

We fitted resistance and capacitance per layer to sign-off's own extraction
of the routed layouts of release 1.2's run of record (build at 0ad7b7f,
runs signoff-solve_part-10 and signoff-atria_ics-8). For every routed net of
20 um or more, the wire length on each layer and the via count were taken
from the database and the net's total resistance and capacitance from the
slow SPEF, and a least-squares fit gave one figure per layer and one per via
(``scripts/calibrate_rc.py``, reports in ``runs/calibration/``).

=========  ============  ===========  ==================  =================
Layer      Platform      Fitted       Platform C at slow  Fitted C at slow
=========  ============  ===========  ==================  =================
Metal2     2.535 ohm/um  0.44 ohm/um  0.189 fF/um         0.157 to 0.163
Metal3     1.543 ohm/um  0.44 ohm/um  0.205 fF/um         0.184 to 0.217
Metal4     0.631 ohm/um  0.44 ohm/um  0.186 fF/um         0.150 to 0.215
Metal5     0.684 ohm/um  0.44 ohm/um  0.096 fF/um         0.198 to 0.204
Via1-4     2 ohm         20 ohm
=========  ============  ===========  ==================  =================

Every routing layer reads the same 0.44 ohm/um, and every via 20 ohm, which
is what sign-off sets on the cuts. The platform's figures fold the vias into
the lower layers, so a long net on Metal2 and Metal3, which is most of the
clock tree, reads three to five times its resistance. Metal5 has half of
its extracted capacitance. The flow's global-route estimates now take the
fitted figures (the mean of both levels for capacitance, nominal, scaled to
the corner as before), and the placement estimates are unchanged.

The check was a global route of release 1.2's top after its clock tree
(``grt.odb``, with release 1.2's constraints), timed with each set of
figures, against the clock report of the same build's sign-off.

====================  ========================  ====================  ==========
Clock arrival at slow  Platform figures         Fitted figures        Extracted
====================  ========================  ====================  ==========
Top flops             2.423 to 3.353 ns         2.242 to 2.757 ns     up to 2.728 ns
Partition clock pins  1.373 to 1.412 ns         0.959 to 0.965 ns     0.865 ns
====================  ========================  ====================  ==========

For signal paths the fitted figures read more pessimistically than before
on the partition: its worst setup slack at global route (release 1.2's
``grt.odb`` at 8.695 ns) was +0.457 ns with the platform's figures and
+0.297 ns with the fitted ones, against +0.515 ns at sign-off after detailed
routing and the ECO. The top's signal paths were not compared, since the
search over every endpoint did not end within 15 minutes and was stopped.
