Run r28: the ECO stage converges on setup
=========================================

Runs r26 and r27 (``runs/r26_full_route_eco.rst``) ended their ECO stage with setup missed at slow by
0.181 and 0.304 ns, although every round met setup on the extraction that it started from. Run r28 builds the
macro with three changes to the ECO stage, each fixed at a cause read on r27's databases. The lines quoted
below are in ``runs/r28/``.

How it was built
----------------

- Synthesis to detailed route: the build folder of r27, made by ``make droute`` from an empty build folder at
  commit 5470470 (every stage at eight threads). The inputs of every stage up to the detailed route are the same
  at commit ec758f4, which the flow's own input records confirmed before the run.
- ECO, final and GDS: ``make gds`` at commit ec758f4 (first attempt, r28a) and 680dafb (second, r28b), at
  the flow's eight threads on cores of their own, the detailed route and its extraction taken as they were.

Causes read on r27
------------------

- **All 13 setup misses end at clock gate enables.** r27's sign-off run missed setup on 13 endpoints, every one
  the ``GATE`` pin of a clock gate copy: eight copies of ``u_pair_queue/g_entry[3].u_gate`` (-0.304 to
  -0.179 ns) and five of ``u_result_buffer/g_entry[3].u_gate`` (-0.074 to -0.051 ns). The copies stand beside
  the registers that they clock, so their enables spread over the die.
- **A weak driver on a long wire.** The worst path leaves ``u_pair_queue/_4243_``, an sg13g2_a21oi_2 at
  y = 468 um, and crosses 1,190 um of wire to the buffer ``fanout31511`` at y = 1,655 um: 252 fF, 1.63 ns of
  slew and 1.27 ns of delay in that one stage (``runs/r26/setup_path_r27.txt``). The library has no larger
  a21oi, and the ECO's resizing may not buffer, so no round could mend it.
- **Buffers for the antenna diodes.** Behind that stage the path runs through eight ECO fanout buffers in a row.
  Each round's ``repair_design`` buffered 39, 64 and 40 nets for fanout; a probe of r27's ECO database
  (``runs/r26/fanout_probe.tcl``) found 40 nets over the fanout limit of 8 only when their antenna diodes are
  counted (net33247: 2 loads and 15 diodes), and sign-off leaves diodes out of fanout. Each buffer left diodes
  away from their gates, the next route's antenna repair put new diodes on the buffered nets, and the next
  round buffered those again.
- **Port budgets referred to another register.** The stage read its constraints before the extraction, so the
  register that the port budgets take as reference (the one nearest the mean clock arrival) was chosen on a tree
  without wires: ``g_lane[0].u_lane/dx[11]``. Read after the extraction, the constraints take
  ``u_registers/g_counter[2].counter_value[28]``, whose arrival at fast is within 0.001 ns of the register that
  sign-off chose from its three corners. On r27's ECO database hold from ``scan_in[2]`` to
  ``u_builder/ty[7]``'s scan input read +0.054 ns in the old order and -0.002 ns in the new one; sign-off read
  -0.0016 ns. The stage never saw the miss that sign-off reported.

Changes (commit ec758f4)
------------------------

- The constraints are read after the detailed route's extraction.
- ``repair_design`` runs with the nets that exceed the fanout limit only with their diodes held as they are.
- Before the repairs of each round, every output pin with more than 0.6 ns of slew at slow on a path within
  0.2 ns of a setup miss gets the next size of its cell where the library has one, or a buffer of its own
  (sg13g2_buf_8) beside it that takes over its loads.

The resizing for setup, the hold repair and its 0.3 ns setup margin, the first round's full route and the later
rounds' incremental routes are as in r27.

The ECO stage, round by round
-----------------------------

First attempt (r28a, commit ec758f4). The stage's own figures, slow corner for setup; ns.

.. list-table::
   :header-rows: 1

   * - Point
     - r28a
     - r27, for comparison
   * - Start, on the detailed route's extraction: setup, hold at fast
     - -0.153, -0.005
     - -0.153, -0.005
   * - Round 1 repairs on the old extraction
     - 15 slow stages strengthened (5 resized, 10 buffered); 39 nets held; no buffer for fanout;
       51 + 2 hold cells; 6 cells resized for setup; no diode left away from its gates; 89 new or resized cells
     - 78 buffers in 47 nets for fanout; 46 + 2 hold cells; 5 cells resized; 40 nets lost or took a stale
       diode; 146 new or resized cells
   * - Round 1, full route and two antenna rounds, extracted: setup, hold, slews, loads
     - **+0.102**, -0.002 (``u_axi_slave/axi_rdata[6]``), 4, 5
     - -0.257, met, 4, 1
   * - Round 2 repairs on the old extraction
     - 8 slow stages; 75 nets held; 1 buffer for slews; 21 hold cells; no resizing needed; 36 new or resized
       cells
     - 94 buffers in 67 nets for fanout; 25 hold cells; 5 cells resized; 126 new or resized cells
   * - Round 2, incremental route, extracted: setup, hold, slews, loads
     - **+0.102**, -0.008 (an SRAM data input), 0, 0
     - -0.249, -0.005, 0, 0
   * - Round 3
     - 0 slow stages; 4 hold cells; the ``repair_design`` after them stopped with RSZ-0074 (``Failed to build
       tree from global routes`` for ``u_builder/u_divider/net16838``, route found to 1 of its 4 pins), and
       make deleted the stage's database
     - ended at -0.304, hold met

Setup converged: both routed rounds kept +0.102 ns, where r27 lost 0.25 to 0.30 ns after each round. Hold did
not: each round's routes, which take every net in the first round and every net on an SRAM pin in each later
one, moved hold by up to 0.038 ns, past the 0.03 ns that the hold repair aimed for.

Second attempt (r28b, commit 680dafb)
-------------------------------------

Changes after r28a:

- Hold repair aims at 0.06 ns, above the 0.038 ns that r28a's routes moved it.
- ``repair_design`` may stop on RSZ-0074 alone; the driver strengthening on the extraction and the check after
  the route still judge the slews and loads.
- Each round's database is kept beside the stage's, since make deletes the stage's database when a round
  fails.

r28b reruns the ECO stage from the same detailed route (2 hours 45 minutes, alone on eight cores but for a CI
run beside it for 25 minutes). The stage's own figures, slow corner for setup; ns:

.. list-table::
   :header-rows: 1

   * - Point
     - r28b
   * - Start, on the detailed route's extraction: setup, hold at fast
     - -0.153, -0.005
   * - Round 1 repairs on the old extraction
     - 15 slow stages strengthened (7 resized, 8 buffered); 39 nets held; no buffer for fanout; 127 hold cells
       for 104 endpoints; 6 cells resized for setup; 6 drivers strengthened for slew or load; 163 new or
       resized cells
   * - Round 1, full route and two antenna rounds, extracted: setup, hold, slews, loads
     - **+0.119**, +0.025, 0, 2
   * - Round 2 repairs
     - 8 slow stages; 74 nets held; 34 hold cells; 2 drivers strengthened; 44 new or resized cells
   * - Round 2, incremental route, extracted
     - **+0.131**, +0.058, 1, 0
   * - Round 3 repairs
     - 0 slow stages; 1 buffer for the slew; 2 hold cells; 3 new or resized cells
   * - Round 3, incremental route, extracted
     - **+0.131**, +0.015, 0, 0; no antenna net, and no net extracted in part

The stage ended after its third round with setup, hold, slews, loads and antennas met on its own extraction.
The hold margin did its work, but the routes still move hold by up to 0.043 ns from round to round (+0.058 to
+0.015 ns in round 3, whose incremental route took every net on an SRAM pin again).

``make check-clock`` on r28b's ECO database with its extraction (``runs/r28/check_clock_r28b.txt``): insertion
delay 2.533 ns, skew 0.580 ns, every SRAM at most 0.207 ns ahead of its channel registers; all pass.

Sign-off of r28b
----------------

``signoff run signoff/bonito_hcf.toml --record -j 8`` in r28b's checkout (commit 680dafb), on the final
database; the console excerpt is ``runs/r28/signoff_whole_r28b_excerpt.txt``. Every timing figure is met, and
the flow's last figures equal sign-off's:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``func``, slow
     - +0.131 (``u_axi_slave/req_addr[5]`` to ``u_registers/ack_rdata[9]``)
     - +0.178
   * - ``func``, typical
     - +1.492
     - +0.087
   * - ``func``, fast
     - +2.144
     - +0.0146 (``u_builder/record_q[121]`` to an SRAM data input, ``u_lambda_store/u_sram_hi`` A_DIN[58])
   * - ``shift``, slow / typical / fast
     - +23.853 / +26.098 / +27.319
     - +0.178 / +0.087 / +0.0145

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - r28b
   * - Setup WNS at slow, endpoints missed
     - -0.304 ns, 13
     - +0.131 ns, 0
   * - Hold WNS at fast
     - -0.0016 ns
     - +0.0146 ns
   * - ECO's own figures at its end (setup, hold)
     - -0.304, +0.032 (the port budgets referred to another register)
     - +0.131, +0.015
   * - Standard-cell area after routing
     - 2,434,087 um\ :sup:`2` (50.1% above synthesis)
     - 2,431,869 um\ :sup:`2` (50.0%), ``runs/r28/area_classes_r28b.txt``
   * - Repair buffers, hold cells, diodes (cells)
     - 15,368, 938, 720
     - 15,162, 1,025, 590
   * - Clock insertion, skew, SRAM lead (``make check-clock``)
     - 2.518, 0.562, 0.197 ns
     - 2.533, 0.580, 0.207 ns

The verdict was SIGNOFF FAIL with 27 groups passed. Slack failed on one item only, the pending row of r27's
misses: ``nothing fails under the pending row bonito_hcf:slack: remove the row``. Drc stayed open on its
``tool:`` row with the same 1,040 NW.b1 markers inside the SRAM outlines and no other marker, and
``make check-wells`` passed on r28b's GDS. The row is removed from ``signoff/pending``.

A second whole run on the same databases, with the pending list as committed now
(``signoff run signoff/bonito_hcf.toml --record -j 7 --out build/signoff/bonito_hcf_rerun``, excerpt in
``runs/r28/signoff_rerun_r28b_excerpt.txt``), ended in SIGNOFF OPEN with 28 groups passed and only drc open: slack passed all 42 items, and drc read the
same 1,040 NW.b1 markers and no other.

Own checks on r28b's databases, in its checkout (``runs/r28/own_checks_r28b_status.txt``): ``make check-clock``,
``scan-shift``, ``reset-x`` (each reset alone and both together), ``check-floorplan``, ``check-wells``,
``area-classes`` and, once the two-copy top's grid was built, ``check-supply-sources`` all passed. ``make views``
and ``make correlate`` passed on r28b's views: the chain path's setup slack from the models is within +0.044,
+0.029 and +0.017 ns of flat timing at slow, typical and fast, and hold within 0.003 ns.

The two-copy top on r28b's views, ``signoff run signoff/bonito_pair.toml --only`` with every group but drc
(``runs/r28/signoff_pair_r28b_excerpt.txt``): 25 groups passed, setup +0.237 ns and hold +0.088 ns. Open are
sdc (the ``tool:`` row for a top without registers: chain_in_data [2.015, 4.515] ns), lvs (10 of 11 items,
inside/bonito_hcf, since the macro has no run that says SIGNOFF PASS) and levels (the same cause). After the
macro's second whole run, ``--only levels`` read ``build/signoff/bonito_hcf_rerun/report.json says OPEN``
(``runs/r28/signoff_pair_levels_r28b_excerpt.txt``).

Mutant survivors: the macro's draw left survivors 4, 14 (all) and 95 (control), each argued equivalent in
``runs/mutant_survivors.rst``; survivor 97 of that record was caught this time. The pair's draw left 0, 7, 19
(all) and 96 (control). Survivor 96 is the change that the record lists as the pair's survivor 94
(``bonito_candidate_builder.sv:795``, ``pion_index`` loading in every state) under another number; 105 was
caught. The pair's survivor 0 still moves an internal cycle that the specification does not bound.

Not run or not checked
----------------------

- ``make check-drc-deep`` was not run on r28b's pair GDS (over three hours), so the pair's drc ``tool:`` row
  rests on its pass on the r13 pair.
- r28b is not a build from one clean checkout: its detailed route is r27's, from ``make droute`` at commit
  5470470, whose stage inputs are the same at commit 680dafb. ``make signoff`` from a clean checkout, the
  release run and ``signoff run --release`` were not run.
- The ECO's routes move hold by up to 0.043 ns from round to round. Sign-off's hold at fast (+0.0146 ns) is
  therefore thinner than the 0.06 ns that the repair aims for, and another build could land below 0.
