Run r29: the macro from a clean checkout
========================================

Run r28b (``runs/r28_eco_convergence.rst``) took its detailed route from an earlier build folder. Run r29 builds
the macro with ``make gds`` from a clean checkout of commit ecc1c5f into an empty build folder, on a machine
that held no earlier build. The flow's files at ecc1c5f are those of commit 680dafb, which made r28b's ECO,
final and GDS stages, and those of commit 5470470, which made its detailed route. The commits between them
change only documents, records, pictures and the pending list. The lines quoted below are in ``runs/r29/``.

How it was run
--------------

- ``make gds`` at commit ecc1c5f, every stage at the thread count that the flow pins: synthesis to detailed
  route in 1 h 35 min (its first 35 minutes beside a CI run), the extraction and the ECO stage's three rounds
  in 2 h 7 min, final and GDS in 3 min.
- Then, on the finished databases: a whole ``signoff run signoff/bonito_hcf.toml -j 8 --record`` on eight cores,
  and, on the other seven, the project's own checks, ``make views``, ``make pair``, ``make correlate`` and a
  ``signoff run signoff/bonito_pair.toml --only`` of every group but drc. This is what ``make signoff`` runs,
  started by hand so that the two levels ran side by side. It is not one ``make signoff`` command.
- ``make check-supply-sources`` first ran before ``make pair`` had built the test top's grid, and stopped on
  the missing database. It passed when run again after ``make pair``.
- The sign-off command was version 1.6d.

Result: the same layout as r28b
-------------------------------

The ECO stage's own figures, round by round, equal r28b's in every line that both logs print: the first round
made 163 new or resized cells, placed 160 diodes and routed 2,455 nets again, and the rounds ended as follows
(ns, setup at slow).

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS
     - Hold WNS
     - Slews
     - Loads
   * - 1
     - +0.119
     - +0.025
     - 0
     - 2
   * - 2
     - +0.131
     - +0.058
     - 1
     - 0
   * - 3
     - +0.131
     - +0.015
     - 0
     - 0

The routed standard-cell area is 2,431,869 um\ :sup:`2` (50.0% above synthesis), as in r28b, class by class
(``runs/r29/area_classes_r29.txt``). The SHA-256 of the GDS is 78a35612c57cc08c10015e9b2c28e84afbacb8d47dc48c78c96cf6472e6d2b83
and of the routed netlist acf1e22e65478708fe7d9a96d8a88ec6bd0f40537954b54b7b52a89e003c7d86. r28b's files were
not kept, so these sums have nothing to be compared with; the next clean build can be.

Sign-off and own checks
-----------------------

The whole sign-off run (``runs/r29/signoff_whole_r29_excerpt.txt``) ended in **SIGNOFF OPEN**, 28 groups
passed and only drc open, as r28b's second run did, with the same figures: setup +0.131 ns at slow, hold
+0.0145 ns at fast, 5,260 cycles for the reference event, 164.3 mW. Its figures, written with ``--record``,
equal those in ``runs/signoff.csv``. drc read the same 1,040 NW.b1 markers, every one inside or on the edge of
an SRAM outline, and no other marker; it stays the ``tool:`` row, and ``make check-wells`` stands in and passed
on r29's GDS. The drc group also notes that density was not checked.

The project's own checks, all passed on r29's databases (``runs/r29/own_checks_r29.txt``):

- ``make check-clock`` on the routed ECO database: insertion delay 2.533 ns, skew 0.580 ns, no SRAM more than
  0.207 ns ahead of its channel registers, as in r28b.
- ``make scan-shift`` (all eight chains), ``make reset-x`` (each reset alone, in both orders),
  ``make check-floorplan``, ``make check-wells`` (no well-rule marker in the GDS),
  ``make check-supply-sources`` and ``make area-classes``.
- ``make correlate`` on r29's views: setup differs by +0.044, +0.029 and +0.017 ns and hold by -0.002, +0.003
  and +0.003 ns at slow, typical and fast, against 0.214 ns.

The test top on r29's views, every group but drc (``runs/r29/signoff_pair_r29_excerpt.txt``): 25 groups
passed; sdc is open on its ``tool:`` row (the same budgets as r28b), and lvs and levels are open because the
macro has no run that says SIGNOFF PASS. The pair's drc and ``make check-drc-deep`` were not run.

What this run does not settle
-----------------------------

- It is not one ``make signoff`` command, and the pair's drc did not run.
- Hold at fast is still +0.0145 ns, thin against the 0.04 ns that each ECO round's routes move it.
