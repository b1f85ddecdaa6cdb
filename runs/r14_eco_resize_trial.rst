Run r14: trial of setup repair by resizing in the ECO stage
===========================================================

Run r14 tried a changed ECO stage on the detailed-routed database of r13 (flow of commit 46f9b15, RTL of commit
e9a371e), in a build folder of its own, at twelve threads. The change is kept as a patch against commit d924dc7
in ``runs/r14/eco_resize_trial.diff``; it is not part of the flow, because its detailed route did not converge.
The r13 layout, its GDS and its sign-off figures stand.

What was changed
----------------

- The stage read the routed wires of each corner as sign-off extracts them (the kit's rules, the technology
  LEF's cut resistances, capacitance scaled by 1.12 at slow and 0.88 at fast), extracted in a session of its
  own, in place of the detailed-route stage's nominal extraction.
- Setup was repaired by resizing and pin swaps alone (``repair_timing -setup -sequence sizeup,swap``), which
  keeps every net and its extracted wires; then hold, then slews and loads again with a margin of 10%.
- The nets of the cells in the same row within 2 um of a changed cell were routed again with the changed ones,
  and up to six retries were allowed on pins without access points, followed by up to three rounds of antenna
  repair after the detailed route.

What it read
------------

On the old wires the change did what it was meant to do. Its reading before repair on the detailed-routed
database, -3.066 ns, is near sign-off's -3.016 ns on the r13 final database, where the r13 ECO stage had read
-2.240 ns from the nominal extraction.

.. code-block:: text

   eco 6_3_eco1: before: slow  setup WNS -3.066 TNS -99.5  hold WNS -0.186 TNS -1.0
   eco 6_3_eco1: before: fast  setup WNS 0.000 TNS 0.0  hold WNS -0.187 TNS -5.6
   eco 6_3_eco1: after setup repair, on the old extraction: slow  setup WNS -1.101 TNS -7.8  hold WNS -0.186 TNS -1.2
   eco 6_3_eco1: after repair, on the old extraction: slow  setup WNS -1.101 TNS -7.9  hold WNS 0.000 TNS 0.0
   eco 6_3_eco1: after repair, on the old extraction: fast  setup WNS 0.000 TNS 0.0  hold WNS 0.000 TNS 0.0
   eco 6_3_eco1: 796 new or resized cells
   eco 6_3_eco1: 1948 cells in the rows beside the changed ones
   eco 6_3_eco1: 220 diodes, 6529 nets routed again

The detailed route of those 6,529 nets did not converge. Its first iteration read 65,784 markers at 30% and
110,470 at 70%, all on Metal2 in the dot-product logic of lane 0, against 2,290 at 30% in the ECO stage of
r13, and it stopped four times on pins without an access point (DRT-1231), each time on other pins of lane 0
(``high_sum[19]$_DFFE_PP_/SCD``, ``partial[21]$_DFFE_PP_/SCD``, a fanout buffer, a clock buffer). Two
earlier attempts beside the pair's DRC were ended by the out-of-memory killer; the first of them, without the
neighbours' nets, had stopped on some of the same pins. The third was stopped in its third retry, after about
55 minutes.

Why lane 0 misses setup
-----------------------

The worst path of r13 (``u_dot_left/product[25]`` to ``dot_product[34]``, 9.35 ns of data path) runs through
minimum-size gates that drive long nets: a ``sg13g2_nor2_1`` drives 174.6 fF at slow with a slew of 2.22 ns,
to an inverter about 150 um away. The routed net is about 790 um long on Metal4 and Metal5, because it turns
270 um west before it comes back. Its guides in the r13 global-route database already make the same turn (guides from x = 280.8 um to 547.2 um, for the two cells at 494 and 543 um; the net before it, from the
``sg13g2_inv_1``, turns the same way, to 273.6 um). The extracted capacitance is no
larger per micron than the flow's estimate (0.174 fF/um over the 33,086 nets longer than 50 um, against
0.173 fF/um set for the flow; ``runs/r14/wire_capacitance.py`` on the r13 final DEF and sign-off's typical
extraction, and ``runs/r14/guides.tcl`` for the guides), so the lost time is in the detours, which the global router takes around the
crowded band under the SRAM column, where lane 0 is placed and the SRAMs' data buses cross on Metal5.

The same crowding stopped the trial's detailed route. Resizing on the routed database cannot finish there, so
the next change belongs before routing: lane 0 out of the band under the SRAM column, or more room in it, and
setup repair at the global-route stage with the detours seen.

Not run
-------

- The second ECO round, the final stage, the GDS and any ``signoff run`` of the trial.
