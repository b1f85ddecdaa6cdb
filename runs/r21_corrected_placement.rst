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
   * - Sign-off, setup WNS / TNS
     - -3.037 / 70.2 on 113 endpoints (r13b, whole run)
     - not reached
     - -0.180 / 2.37 on 26 endpoints (partial run, below)

The global-route stage took 27 minutes (r13: about 60 to 90), left no overflow, and repaired 282 antenna
violations to none in seven iterations; the design area after it is 3,059,353 um\ :sup:`2` with the SRAMs
(57% of the core). The detailed route took 50 minutes at eight threads and left no violation.

The lower and roomier lane fences, with the repair judged on the estimate that global route then reads, keep
what the repair gains: the detailed-routed miss is -0.57 ns, against -3.07 ns for r13's. The worst endpoints at
global route are still in lane 0 (``u_cross_right/g_multiply.g_digit[0].partial[20]``).

The ECO stage on r21
--------------------

The ECO stage ran at eight threads on r21's detailed route, in two rounds (the second because the first left
hold and slew misses on its own extraction). It buffered the clock pins of 23 west chain port registers, whose
short branch gave them 0.18 to 0.21 ns of slew at slow, and routed each round to no router violation and no
antenna net:

.. code-block:: text

   eco: before: slow  setup WNS -0.570 TNS -21.3  hold WNS -0.057 TNS -0.2
   eco: before: fast  setup WNS 0.000 TNS 0.0  hold WNS -0.160 TNS -2.1
   eco: round 1, 393 new or resized cells
   eco: round 1, 128 diodes, 2851 nets routed again
   eco: round 1, after: slow  setup WNS -0.550 TNS -20.9  hold WNS -0.027 TNS -0.0
   eco: round 1, after: fast  setup WNS 0.000 TNS 0.0  hold WNS -0.036 TNS -0.1
   eco: round 1 left hold WNS -0.036 ns, 8 slew and 3 load violations
   eco: round 2, 62 new or resized cells
   eco: round 2, 1 diodes, 2158 nets routed again
   eco: round 2, after: slow  setup WNS -0.554 TNS -21.1  hold WNS 0.000 TNS 0.0
   eco: round 2, after: fast  setup WNS 0.000 TNS 0.0  hold WNS 0.000 TNS 0.0
   eco: round 2 left hold WNS 0.028 ns, 8 slew and 3 load violations

As in r13c, the slews and loads that the stage's own extraction shows were not repaired by its
``repair_design``. The routed layout after the detailed route is ``doc/images/routed_r21.png``.

Sign-off of r21, timing and layout groups
-----------------------------------------

The final stage and the GDS followed (flow of commit 6b1773f), and ``signoff run --only placement,routing,
antenna,parasitics,corners,slack,clocks,electrical`` ran on them at twelve jobs
(``runs/r21/signoff_timing_excerpt.txt``). The other groups, drc and lvs among them, did not run on r21.

- Setup at slow in ``func``: -0.180 ns on 26 of 35,424 endpoints, 2.37 ns in all, the worst from
  ``u_registers/increment[3]`` to ``u_registers/g_counter[3].counter_value[31]``; lane 0 is no longer the worst.
  Every other mode and corner meets setup, and hold is met everywhere (worst +0.028 ns).
- Placement, antennas and corners pass. Port skew and clock slew pass in every mode and corner; the clocks group
  failed only on its pending row, which r13b's figures had written and which is now removed.
- Slews: 8 pins at slow (worst ``u_builder/_10303_/A1``, 2.615 ns against 2.507 ns) and 2 at typical and fast
  (the Lambda store SRAM's ``A_WEN`` and ``A_ADDR[3]``); loads: 3 bank read-data registers at slow (up to
  323.1 fF against 300 fF).
- Routing fails on opens, and parasitics on partial extraction, of the same ten nets: nets of the ECO stage's
  new clock buffers, between a buffer and its chain port register (for example ``eco_clock_buffer_22_net``, whose
  register pin does not reach the buffer's output). The stage made those nets before it opened its incremental
  route, so the likeliest cause is that the router never had them as changed nets. The stage now opens the
  incremental route first; r21 has not been routed again with that change, so its timing near those ten
  registers is not to be trusted either.

The own clock check on r21's detailed-routed database (``runs/r21/check_clock_route_excerpt.txt``) reads an
insertion delay of 4.195 ns and a skew of 1.335 ns against 2.7 and 0.6 ns, and every SRAM clocked up to 0.38 to
0.81 ns ahead of some of its channel registers, against 0.3 ns.

The ECO stage in rounds, on the r13 detailed route (r13c)
---------------------------------------------------------

The changed ECO stage first ran on the r13 detailed-routed database, the input of r13b, in a folder of its own
at seven threads (run r13c), to see its rounds before r21 reached them. Its log, in the flow's own timing of the
stage's extraction with sign-off's scales:

.. code-block:: text

   eco: before: slow  setup WNS -3.066 TNS -99.5  hold WNS -0.186 TNS -1.0
   eco: before: fast  setup WNS 0.000 TNS 0.0  hold WNS -0.187 TNS -5.6
   eco: round 1, 17 clock nets changed
   eco: round 1, after repair, on the old extraction: fast  setup WNS 0.000 TNS 0.0  hold WNS 0.000 TNS 0.0
   eco: round 1, 370 new or resized cells
   eco: round 1, 140 diodes, 2842 nets routed again
   eco: round 1, after: slow  setup WNS -3.041 TNS -94.9  hold WNS -0.111 TNS -0.1
   eco: round 1, after: fast  setup WNS 0.000 TNS 0.0  hold WNS -0.301 TNS -2.4
   eco: round 1 left hold WNS -0.301 ns, 45 slew and 19 load violations
   eco: round 2, 54 new or resized cells
   eco: round 2, 7 diodes, 2142 nets routed again
   eco: round 2, after: slow  setup WNS -3.040 TNS -94.6  hold WNS 0.000 TNS 0.0
   eco: round 2, after: fast  setup WNS 0.000 TNS 0.0  hold WNS 0.000 TNS 0.0
   eco: round 2 left hold WNS 0.030 ns, 45 slew and 19 load violations

Both rounds routed to no router violation and, after their antenna rounds, no antenna net. The first round's
hold repair, judged on the old wires and with twelve new clock buffers that delay their registers' clocks, left
-0.301 ns of hold once its routes were extracted; the second round, from that extraction, left none. The slews
and loads did not move: the 45 slews (the SRAM address and data inputs, and one net of lane 0's multiplier at
2.63 ns against 2.51 ns) and 19 loads (the banks' read-data registers, up to 0.40 pF against 0.30 pF) that the
stage's own timing shows are the ones that sign-off showed on r13b, and neither round's ``repair_design`` repaired
them, so it does not see them on this extraction. That is open. The flow's timing also warned (STA-1652) that
the SPEF's internal nodes of the new clock buffers' nets, which were named after their buffers, were read as
pins of the buffers; the stage now names those nets apart (the final stage already renamed them, so sign-off is
not affected). r13c was not taken further: its setup is r13's.

The ECO stage with setup resizing (r21c)
----------------------------------------

Run r21c took r21's detailed route through the ECO stage of commit 0f1b586, at seven threads, then the
final stage and the GDS (``runs/r21c/eco_excerpt.txt``). Two changes to the stage came from probes on r21's
ECO database with its extraction:

- A sizing-only setup repair (``repair_timing -setup`` without buffering, cloning, buffer removal or pin
  swaps) keeps every net and its extracted wires. On that database it took the ``clk`` paths at slow from
  -0.180 to -0.152 ns and their total from 2.9 to 0.4 ns.
- ``repair_design`` found 5 of the 8 slews there and left all of them, and the 3 loads, because it judges the
  nets by wire-load models (EST-0027). A new step gives the driver of each remaining violation the next
  larger cell of its kind, or a buffer of its own. It left no slew or load on the same extraction.

Two attempts stopped before the one recorded here. With the resizing first, the ``repair_design`` after it
stopped with RSZ-0074 (commit c62f5ef), since the resized pins had left their nets' global routes. With the
resizing after the other repairs (commit 7813cc4), it made a hold delay cell on the ``aresetn`` bypass a
buffer, to meet the flow's merged reset budget, and a probe on the same database showed 0.17 ns of removal
lost at fast. That run was stopped, and the stage now keeps delay cells out of the resizing and repairs hold
after it. In the run that went on, the first round's second antenna round broke the connectivity of the
``aresetn`` port net (DRT-0206), so the stage routed every signal net again, to no violation, in about an hour.
That round's own timing then left hold at -0.024 ns at fast and three slews, so a second round began. It was
stopped for time, and the first round's database went on to the final stage and the GDS, so r21c is not
exactly what ``make`` builds from commit 0f1b586, which would run the second round.

.. code-block:: text

   eco: round 1, after resizing for setup, on the old extraction: slow  setup WNS -0.493 TNS -9.1  hold WNS 0.000 TNS 0.0
   eco: round 1, 6 drivers strengthened
   eco: round 1, 486 new or resized cells
   eco: antenna round 2, route ended with error DRT-0206
   eco: round 1, full route, 0 retries, 0 violations left
   eco: round 1, after: slow  setup WNS -0.632 TNS -14.7  hold WNS 0.000 TNS 0.0
   eco: round 1, after: fast  setup WNS 0.000 TNS 0.0  hold WNS -0.024 TNS -0.0
   eco: round 1 left hold WNS -0.024 ns, 3 slew and 0 load violations

The slow corner's setup in these lines is the flow's own view, whose worst paths run from ``aresetn`` through
the test-mode reset bypass under the 7.14 ns reset budget. That path has this budget only in the flow's merged
constraints, which leave ``test_mode`` free. In sign-off's ``func`` mode the bypass is held off, and the
``shift`` mode budgets ``aresetn`` from its own input delay.

The own clock check on the ECO database with its slow extraction (``runs/r21c/check_clock_eco_excerpt.txt``)
reads an insertion delay of 4.170 ns and a skew of 1.298 ns, and every SRAM clocked 0.38 to 0.79 ns ahead of
some of its channel registers, against 0.3 ns. The picture of r21c's final layout is
``doc/images/routed_r21c.png``.

Whole sign-off run of r21c
--------------------------

``signoff run signoff/bonito_hcf.toml`` ran on the r21c GDS and final database at twelve jobs, with the
sign-off configuration of commit dacdab4, in 70 minutes, most of them in DRC
(``runs/r21c/signoff_whole_excerpt.txt``). It ended in SIGNOFF FAIL with 23 groups passed, among them LVS,
gate-level simulation, IR drop, power, clocks, the grid and every function group.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - r13b (whole run)
     - r21 (partial run)
     - r21c (whole run)
   * - Setup at slow, ``func``
     - -3.037 ns, 113 endpoints
     - -0.180 ns, 26 endpoints, 2.37 ns in all
     - -0.207 ns, 8 endpoints, 0.90 ns in all
   * - Hold, worst mode and corner
     - -0.013 ns at fast
     - met
     - -0.024 ns at fast, one endpoint
   * - Pins over their slew / load limit at slow
     - 45 / 22
     - 8 / 3
     - 3 / 0
   * - Slews at typical and fast
     - not counted here
     - 2
     - 0
   * - Open nets, antenna nets
     - 0, 0
     - 10, 0
     - 0, 41
   * - DRC
     - 1,040 NW.b1 markers inside the SRAMs
     - not run
     - the same 1,040 markers
   * - Cell area
     - 2,580,360 um\ :sup:`2`
     - not run
     - 2,593,770 um\ :sup:`2` (56.7%)

Routing and parasitics failed only on their pending rows, which r21's open nets had written and which are
now removed, and record on the figures recorded from r13. The block's rows of ``runs/signoff.csv`` now hold
this run's figures, copied from its report. Antennas fail on 41 nets (worst ``bank_a_data[13]`` on Metal3, ratio 387 against 200): the stage's full
route after the broken antenna round ran no antenna repair. The stage now repairs antennas after that fallback
too, and takes another round while antenna nets remain (commit 7bf8988), which has not been through sign-off.
The hold miss is at the scan input of a chain port register of the merge unit, whose clock the stage had
buffered, and the slews at slow are at a diode (``ANTENNA_106/A``, 2.667 ns against 2.507 ns) and a fanout
buffer. The stage's second round repairs such misses from the new extraction, and it was not run. The worst
setup paths are the register block's 32-bit counters, which the resizing alone did not close.
