Runs r18 to r20: the wire estimate corrected to the extraction, and the lanes judged again with it
=================================================================================================

Runs r13 to r15 judged setup at global route with the platform's wire figures, and the r13 global route read
-1.055 ns where sign-off read -3.016 ns on the routed and extracted layout. Run r18 finds where that gap comes
from and corrects the flow's estimate; runs r19 and r20 judge the lane fences again with the corrected
estimate. All ran in build folders of their own at eight threads, with the committed stage scripts and the
changes listed below, from the r13 databases (flow of commit 46f9b15, RTL of commit e9a371e).

Where the estimate was wrong
----------------------------

``runs/r18/layer_capacitance.py`` fits, net by net, each routing layer's capacitance per micron to the r13
final layout and sign-off's typical (nominal) extraction, over the 54,628 signal nets longer than 20 um (rms
residual 5.5 fF):

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Fitted (fF/um)
     - Flow's estimate, the platform's figure (fF/um)
   * - Metal2
     - 1,247,302
     - 0.1455
     - 0.1691
   * - Metal3
     - 2,761,563
     - 0.1888
     - 0.1828
   * - Metal4
     - 1,877,571
     - 0.1646
     - 0.1665
   * - Metal5
     - 733,617
     - 0.1923
     - 0.0857

Metal5 carries 2.24 times the platform's figure. The r14 record's mean over all layers (0.174 against
0.173 fF/um) hid it, because Metal5 holds only 11% of the length. The nets of lane 0 that detour under the SRAM
column run on Metal4 and Metal5, so the estimate gave them about half their load: on the worst path of r13, the
``sg13g2_inv_1`` and ``sg13g2_nor2_1`` outputs were estimated at 78 and 83 fF at global route and extracted at 145
and 161 fF. The flow also timed every corner at nominal capacitance, while sign-off scales the kit's nominal
extraction by 1.12 at slow and 0.88 at fast, and the detailed-route stage extracted with the cut resistances that
the platform's figures had written into the database.

What changed in the flow
------------------------

- ``flow/rc.tcl``: the global-route and ECO stages set each corner's layer and wire figures from the platform's
  file, with Metal5 at the fitted 1.923e-4 pF/um and every capacitance scaled by 1.12 at slow and 0.88 at fast.
  Placement and the tree stage keep the platform's figures (a further step, not taken here).
- ``flow/parasitics.tcl``, ``flow/droute.tcl`` and ``flow/eco.tcl``: the detailed-route and ECO stages extract
  once with the technology LEF's cut resistances and write a slow and a fast SPEF scaled as sign-off scales them;
  the ECO stage times each corner from its own file. On the r13 detailed-routed database the ECO stage then reads
  -3.066 ns before repair (sign-off: -3.016 ns), where it had read -2.240 ns.
- ``flow/route.tcl``: the overflow check also reads the router's messages, because after the incremental route
  that follows repair the router writes no congestion report and only warns (GRT-0115, first seen in r19).
- ``flow/eco.tcl``: up to two rounds of antenna repair after the ECO's own detailed route (the r13 ECO left 11
  nets over the ratio). On the r13 ECO database, one round of ``repair_antennas`` placed 17 diodes and left no
  violation before routing.

What the global route read
--------------------------

The r13 global-route database timed with the corrected figures reads -2.056 ns, against -1.055 ns with the
platform's. Run r18 is the global-route stage rerun on the r13 tree database with the corrected figures; run r19
is the r15 placement (``runs/r15/place_trial.diff``, lanes 60 um lower at 60% density) taken again through
placement, scan, the tree stage and global route. The r19 tree stage reproduced r15's figures exactly.

.. list-table::
   :header-rows: 1

   * - Slow corner unless marked (ns)
     - r13 (platform's figures)
     - r18 (corrected)
     - r19 (corrected, lanes lower)
   * - Setup WNS / TNS before repair
     - -1.299 / -88.8
     - -4.294 / -264.4
     - -2.177 / -267.5
   * - Setup WNS at the end of setup repair, on the repair's own estimate
     - -0.484
     - -0.804
     - -1.255
   * - Setup WNS / TNS after the incremental route of the repairs
     - -1.368 / -42.6
     - -3.831 / -233.0
     - -2.802 / -190.2
   * - Setup WNS / TNS at the stage's end
     - -1.055 / -44.6
     - -3.229 / -131.0
     - not reached
   * - Hold WNS at fast at the stage's end
     - -0.093
     - -0.157
     - -0.012 (after repair)
   * - Congestion after the incremental route
     - none
     - none
     - GRT-0115

With the corrected figures the global route predicts sign-off's miss (r18 -3.229 ns, sign-off of r13
-3.016 ns), so the flow no longer reaches detailed routing believing it is within about a nanosecond. The worst
path of r18 is r13's (``u_dot_left/product[25]`` to ``dot_product[32]``), and its single-drive gates drive more
after the repair than before it (the ``sg13g2_nand2_1`` output 153 fF, against 43 fF in r13's global route):
the repair resized 821 cells and added 189 buffers, the legalizer moved cells to make room, and the incremental
route took the moved nets round the crowded band again. Repair at this stage loses most of what it gains there.

Lowering the lanes (r19) halved the miss before repair, as the r15 record expected of the removed detours once
they are counted at their load, but the repair's incremental route then overflowed (GRT-0115) and the stage
stopped in its antenna repair (EST-0005, no routes to estimate). Neither run was taken to detailed routing.

Run r20: roomier lane fences
----------------------------

Both lanes were then fenced at 50% density instead of 65% (fences 735 um tall instead of 567 um), each in a
trial of its own with the committed stage scripts and the changes above: r20a with the fences' top 10 um under
the SRAM column as in r13, r20b 60 um under it as in r19.

- r20a stopped in legalization after placement (DPL-0036): three scheduler registers
  (``u_scheduler/held_line[15]``, ``[20]`` and ``[21]``) found no free site within the allowed displacement.
- r20b read -0.43 ns after placement, -0.829 ns at the tree stage's end (r13 -0.655 ns, r19 -1.170 ns; clk
  insertion 3.682 ns, skew 0.875 ns) and -1.828 ns / -319.8 ns at global route before repair, the smallest
  miss of the three placements there (r18 -4.294 ns, r19 -2.177 ns). Its setup repair then stopped in the global
  router (GRT-0229, a vertical edge usage of 65535 against a limit of 2800 at gcell (16, 203)), an overflow of
  the router's own counter, so the trial has no reading after repair.

The ECO stage on the r13 detailed route
---------------------------------------

The changed ECO stage ran in full on the r13 detailed-routed database, in a folder of its own at four threads.
It read -3.066 ns before repair (sign-off of r13: -3.016 ns) and -0.186 / -0.187 ns of hold at slow and fast;
it placed 358 new or resized cells and 146 diodes and routed 2,825 nets again to no router violation, as r13
did. Its detailed route left 14 nets over the antenna ratio; the first antenna round placed 22 diodes and its
route left no violation and no antenna net. It ended at -3.037 ns of setup and -0.013 ns of hold at fast
(r13's ECO, timed at nominal capacitance: -2.196 ns and -0.027 ns).

.. code-block:: text

   eco: before: slow  setup WNS -3.066 TNS -99.5  hold WNS -0.186 TNS -1.0
   eco: before: fast  setup WNS 0.000 TNS 0.0  hold WNS -0.187 TNS -5.6
   eco: 14 nets over the antenna ratio after the route
   eco: antenna round 1, route ended with done 0
   eco: 0 nets over the antenna ratio after the route
   eco: incremental route, 0 retries, 0 violations left
   eco: after: slow  setup WNS -3.037 TNS -93.6  hold WNS 0.000 TNS 0.0
   eco: after: fast  setup WNS 0.000 TNS 0.0  hold WNS -0.013 TNS -0.0

That ECO database was taken through the committed final stage and the GDS recipe (r13b) and put in place of
r13's final database for a whole ``signoff run`` (commit 8750e5b, at -j 8, 84 minutes;
``runs/r13/signoff_r13b_excerpt.txt``). Against r13: antennas pass (0 nets, from 11), hold is -0.013 ns on three
SRAM address pins (from -0.032 ns on one), slews over the limit at slow fell from 66 to 45 pins and read-data
loads from 25 to 22 pins (worst 390.7 fF, from 423.5 fF), setup stays at -3.037 ns, clocks are unchanged, and the
DRC reads the same 1,040 NW.b1 markers inside the SRAMs (the ``tool:`` row, tried again). The verdict was SIGNOFF
FAIL only because the pending list still held the antenna row, which nothing failed under; the row is removed.
The views and the pair were not rebuilt from r13b.

What follows
------------

The corrected estimate shows lane 0's miss where the flow can still act on it. Of the placements tried, the
lanes lower and roomier (r20b) reach global route with the smallest miss, but no placement has yet come through
the stage's repair without congestion or a router fault, and the repair's own incremental route undoes much of
its gain. The next steps are to carry the corrected figures into placement and the tree stage, so that their
repairs see the loads that global route will see, and to repair setup at global route in smaller steps.

Not run
-------

- Detailed route, ECO and any ``signoff run`` of r18, r19 and r20; the views and the pair from r13b.
