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

r28b reruns the ECO stage from the same detailed route. Its figures follow when the run is complete.
