Run r21: the corrected wire estimate from placement on, with roomier lane fences
================================================================================

Run r18 corrected the flow's wire estimate from global route on (Metal5 fitted to the extraction, sign-off's
corner scales), and run r20b found the smallest miss at global route with both lane fences at 50% density,
60 um under the SRAM column, but its setup repair stopped in the global router (GRT-0229). Run r21 takes the
r20b fences and gives placement and the tree stage the corrected estimate too, and changes how the global-route
stage brackets its repair. It ran from the r13 power-grid database (RTL of commit e9a371e, synthesis and
floorplan of r13) in a build folder of its own, at eight threads for every stage, with the stage scripts that
this record's commit adopts into the flow (their comments and one log line differ from the trial's copies).

What changed in the flow
------------------------

- ``flow/place.tcl``: both lane fences at 50% density instead of 65%, their top 60 um under the lowest SRAM
  channel instead of 10 um (the r20b fences), and wires estimated with ``flow/rc.tcl`` at the slow corner's
  capacitance (scale 1.12), for which ``flow/rc.tcl`` now also sets the one corner of a session without corners.
- ``flow/cts.tcl``: each corner's wire figures from ``flow/rc.tcl``, as from global route on.
- ``flow/route.tcl``: the incremental route brackets only the legalization after the repairs, as in the stock
  flow; the resizer reroutes the nets that it changes itself. With the bracket open through the repairs, r20b
  stopped on the router's own counter (GRT-0229). The database before the repair is written as
  ``6_1_pre_repair.odb``.
- ``flow/eco.tcl`` (run on r21 after its detailed route, and on the r13 detailed route as r13c): up to two
  rounds, each timed from the extraction of the last one's routes, while hold, slew or load is still missed; a
  second slew and load repair after the hold repair, for the slews that the hold buffers leave on the SRAM
  inputs; and a buffer of its own beside each register clock pin whose slew at the slow corner exceeds 0.18 ns
  (in r13b ten clock pins had up to 709 ps at typical against 150 ps, the worst 818 um from its driver on a trunk
  net of the tree).

What it read
------------

Slow corner unless marked; ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - r13 (sign-off of r13b where marked)
     - r20b
     - r21
   * - Placement: setup WNS / TNS
     - -0.20 / -0.22 (platform's figures)
     - -0.43 (platform's figures)
     - -0.44 / -12.56 (corrected, slow scale)
   * - Tree stage's end: setup WNS / TNS
     - -0.655
     - -0.829
     - -0.902 / -35.5
   * - clk insertion delay / skew at the tree stage
     - 3.900 / 0.941
     - 3.682 / 0.875
     - 3.848 / 0.622
   * - Global route before repair: setup WNS / TNS
     - -4.294 / -264.4 (r18, corrected)
     - -1.828 / -319.8
     - -1.742 / -192.5
   * - Global route after setup repair, on the repair's own estimate
     - -0.804 (r18)
     - stopped (GRT-0229)
     - -0.981 / -58.6
   * - Global route's end, after the incremental route
     - -3.229 / -131.0 (r18)
     - not reached
     - -1.049 / -101.8; hold 0 at both corners
   * - Detailed route, extracted with sign-off's scale (ECO stage before repair)
     - -3.066 / -99.5; hold -0.187 (fast)
     - not reached
     - -0.570 / -21.3; hold -0.160 (fast)
   * - Sign-off
     - -3.037 / 70.2 (r13b)
     - not reached
     - see below

The global-route stage took 27 minutes (r13: about 60 to 90), left no overflow, and repaired 282 antenna
violations to none in seven iterations; the design area after it is 3,059,353 um\ :sup:`2` with the SRAMs
(57% of the core). The detailed route took 50 minutes at eight threads and left no violation.

The lower and roomier lane fences, with the repair judged on the estimate that global route then reads, keep
what the repair gains: the detailed-routed miss is -0.57 ns, against -3.07 ns for r13's. The worst endpoints at
global route are still in lane 0 (``u_cross_right/g_multiply.g_digit[0].partial[20]``).
