Runs r25 and r25b: the designed clock distribution through the ECO stage and a whole sign-off run
==================================================================================================

Runs r25 and r25b take the first build of the designed clock distribution (trunk, H-tree to 63 taps, wide rule
on Metal4 and Metal5, adopted at commit d096fda) through the ECO, final and GDS stages, with the ECO changes of
this pass. r25b then had a whole ``signoff run``. Neither is signed off: r25b's ECO stage left 35 nets of the
clock H-tree and trunks open, which sign-off's ``routing``, ``lvs`` and ``parasitics`` checks read. The cause
is found and the flow's fix is committed, but no run has been made with it yet. The lines quoted below are in
``runs/r25/``.

How they were built
-------------------

- Synthesis to detailed route: ``make`` from an empty build folder at commit d096fda, every stage at the flow's
  eight threads (recorded with the r24 run: tree stage 2.424 ns of insertion and 0.382 ns of skew, -0.613 ns of
  setup; global route -0.463 ns, hold met, no overflow; detailed route 0 violations).
- r25: the ECO stage at commit f7097db, then the final and GDS stages, in that checkout.
- r25b: a copy of the same build folder up to the detailed route, with the ECO, final and GDS stages at commit
  5d313d8. Every stage input file of r25b's build folder (``*.inputs``, content hashes) matches commit 8fd3e12,
  whose tree equals 5d313d8's, so ``make gds`` at 8fd3e12 gives r25b's databases without running a stage again.
- Views, correlation and the own checks ran in r25b's checkout afterwards (``make views``, ``make correlate``,
  ``make check-clock`` and the rest, with the databases taken as they are).

ECO changes
-----------

- Hold repair keeps 0.3 ns of setup slack on the paths it delays (f7097db). In r24 a 0.75 ns delay cell put on
  the u_builder record_q[80] to ty[5] path read -0.254 ns at sign-off: the repairs time the nets they make
  without any wire (EST-0027, wire-load models, of which the flow sets none). With the margin, r25's and r25b's
  hold repairs found 53 endpoints and inserted 96 delay cells in the first round, with no endpoint left.
- SRAMs clocked more than 0.22 ns ahead of their latest channel register get a clock buffer at their clock pin
  (f7097db, channel registers shared with the clock check in ``flow/channels.tcl``). In round 1 it added one or
  two buffers to four SRAMs, in round 2 three more; on r25b's ECO database every SRAM is 0.131 to 0.190 ns ahead,
  against 0.333 ns for u_bank_a/u_sram_hi on the detailed route.
- A diode that the repairs strand away from its gates follows them to their new net instead of being removed
  (5d313d8). In r25's second round the removals (50 diodes) left gaps that the renaming closed, and the detailed
  router, which keeps its copy of the design between the rounds of one session, stopped on a renamed diode when
  it wrote its routes back (``DRT-0297 inst ANTENNA_479 not found in db``). The round then fell back to a full
  route of every net. r25b moved 123 diodes instead and routed both rounds incrementally.

ECO stage results
-----------------

The stage's own figures, slow corner for setup; ns.

.. list-table::
   :header-rows: 1

   * - Point
     - r25 (f7097db)
     - r25b (5d313d8)
   * - Start, on the detailed route's extraction: setup, hold slow / fast
     - -0.153 / -2.3, met / -0.005
     - same database
   * - Round 1, extracted: setup, hold at fast
     - -0.296 / -1.8, -0.086
     - -0.317 / -1.9, -0.097
   * - Round 2 route
     - incremental route stopped (DRT-0297), full route of every net
     - incremental
   * - Round 2, extracted: setup, hold, slews, loads, antenna nets
     - -0.097 / -0.4, -0.032 at fast, 1, 2, 0
     - -0.068 / -0.3, +0.029, 0, 0, 0

r25's full route in round 2 also routed the clock nets again among the signal nets, without the detailed-route
stage's order (clock first, on Metal4 and Metal5): its clock check read 2.624 ns of insertion and 0.659 ns of
skew (``check_clock_r25_excerpt.txt``). r25 had no sign-off run.

A second run of the ECO stage (one more round from 6_3_eco, commit ab012cc) was tried on r25b. Its incremental
route stopped on the post-processing connectivity check, with breaks on 19 clock nets that it had not touched
(``clk_htree_*``, ``aclk_trunk_*``, ``eco2_r25b_stopped_excerpt.txt``), and fell back to a full route. It was
stopped there and reverted (8fd3e12): the breaks were already in its input, as the sign-off run showed next.

Sign-off of r25b
----------------

``signoff run signoff/bonito_hcf.toml --record -j 8`` in r25b's checkout (``signoff_whole_r25b_excerpt.txt``).
Passed: lock, design, size, bench, structure, coverage, antenna, equiv, placement, grid, electrical, corners,
crossings, power, exceptions, constrained, clocks, sdc, gatesim, mutants, macros, ir and rtl. Failed:

- routing, lvs and parasitics: 35 nets open, every one a clock H-tree, trunk or trunk delay net with the wide
  rule (``clk_htree_0_net is in 2 pieces``; ``clk_htree_0_1/A ... does not reach clk_htree_0/X``), and 47 Min_Area
  markers on Metal4 and Metal5 at the stubs that the breaks left (``aclk_trunk_middle_net at 1074.720 1360.380 um``).
- slack (on the pending list): setup -0.068 ns at slow on 5 endpoints, 0.268 ns in all, worst
  u_result_buffer/almost_full to the enable of the clock gate copy u_result_buffer/g_entry[3].u_gate/u_cell_near_1.
  Hold met.

Cause of the opens
------------------

The detailed route's database has none: the timer's annotation report (``report_parasitic_annotation
-report_unannotated``) on 6_2_route with its own extraction lists no partly extracted driver, and on r25's
first-round database and r25b's ECO database it lists 36 and 35, the same nets that sign-off reads. The nets are
not among those that the ECO clears; its incremental detailed route ripped parts of them up and wrote them back
broken. aclk_trunk_middle_net shows how: on the detailed route a Metal4 leg runs from y = 1347.78 to 1374.66 um
at x = 1074.72 um; after the ECO a new Metal2 and Metal3 detour reaches x = 1074.72 um at y = 1360.38 um and
ends there in a Metal4 point of no length, and the leg up to 1374.66 um is gone. The router reported 0
violations in its own session; only a new session's connectivity check (the second ECO run's DRT-0206) and
sign-off saw it.

Fix, committed and not yet run through the stage: each ECO round checks its new extraction with the same report
(``flow/extraction_check.tcl``), clears the wires of every net that it reaches only in part, routes them again
with the antenna rounds, extracts again, up to three times, and stops with an error if any is still open
(commits 255654c and 7d5ffb7). The
check finds the 35 nets on r25b's ECO database and none on its detailed route, so it is seen to fail and to pass.
The trials below show that routing the nets again does not by itself close them, so the stage will now stop
where it used to write a broken database; the router must be kept off the wide-rule nets (see Trials).

Own checks, views and correlation on r25b
-----------------------------------------

- ``make check-clock`` (``own_checks_r25b_excerpt.txt``): insertion 2.488 ns (pass), every SRAM at most 0.190 ns
  ahead of its channel registers (pass), skew 0.627 ns against 0.6 ns (fail). The latest register is
  u_bank_b/access_data[90], one of the three registers that the ECO drove through a buffer of their own for
  0.187 to 0.197 ns of clock slew at slow; the earliest is the chain port register chain_out_data[108] on its
  short branch. These figures are read through the open H-tree nets' partial extraction, so they are not the
  figures of a connected tree.
- ``make reset-x``, ``make scan-shift``, ``make check-floorplan`` and ``make check-wells``: passed.
- ``make area-classes`` (``area_classes_r25b.txt``): routed standard cells 2,433,932 um2, 50.1% above
  synthesis, against 59.9% in r24; the designed distribution takes 144,027 um2 of clock buffers against 321,098,
  and hold cells fell from 38,522 to 16,770 um2.
- ``make views`` and ``make correlate`` (``correlate_r25b_excerpt.txt``): chain-path setup from the models within
  +0.044 ns of flat timing at slow, +0.029 at typical and +0.017 at fast, hold within 0.003 ns; passed, on views
  of a database with the open nets. The two-copy top was not run on them.

Trial
-----

Each trial is a new OpenROAD session at three or four threads with the committed check (``partly_extracted_nets``),
``set_routing_layers`` as in the ECO stage and a plain ``detailed_route``; the scripts are not committed, and their lines are in ``route_trials_excerpt.txt``.

- Trial 1, r25b's ECO database: the 35 nets cleared and routed again (16 minutes, 0 violations at the end). The
  new extraction reads 3 nets in part, none of them among the 35: aclk_trunk_pin_net, clk_htree_1_0_1_net and
  clk_trunk_pin_net.
- Trial 2, trial 1's result: those 3 cleared and routed again (0 violations at the end). 25 nets read in part
  afterwards, most of them among the first 35 (aclk_trunk_middle_net, clk_htree_0_0_net and others).
- In both, the router's first pass over the existing wires counted 671 and 450 violations before it routed a
  net, and the nets it broke are wide-rule clock nets (403 nets of the database carry a non-default rule). The
  detailed-route stage, which routes every net from nothing in one run, leaves none open; every later run that
  reads those wires back breaks some.

- Trials 3 and 4, r25b's detailed-route database as the stage wrote it, a plain ``detailed_route`` with no change
  at all, once as it is and once with every one of the 403 wide-rule nets set to the FIXED wire type. Both
  counted the same violations pass by pass (529 after the first) and both left the same 38 nets extracted in
  part (aclk_trunk_middle_net, clk_htree_0_net and others). So any detailed route that reads these wires back
  opens some of them, the FIXED wire type does not keep the router off them, and the cause lies in how the router
  takes existing wide-rule wires, not in the ECO's changes.

Next: route the ECO's changes without the router reading the wide-rule wires as its own (for instance, take the
rule off those nets ahead of the ECO's routes and check that their wires stay whole, or keep the rule only in
the detailed-route stage), then ``make gds`` from r25b's detailed route.

What is open
------------

- An ECO stage whose detailed routes keep the wide-rule clock wires whole (see Trials), run from r25b's detailed
  route (``make gds`` reruns only the ECO, final and GDS stages), then the whole sign-off run, the views, the
  two-copy top and the own checks on it. Until then the stage stops with an error where it used to write the
  open nets.
- Setup -0.068 ns on the clock-gate enable path of the result buffer.
- Skew 0.627 ns: the ECO's clock-pin buffers make three registers the tree's latest. Strengthening the gate copy's
  drive buffer instead of adding a stage would keep those registers within the tree's spread.
