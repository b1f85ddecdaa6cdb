Run r10: second pass to GDS, with split clock gates and repair at global route
==============================================================================

Run r10 built commit b12a516 (RTL of commit 1f44917, flow through commit 9fa0b6c for the global-route stage)
from synthesis to GDS at eight threads, with the detailed router at ten. The placement is that of the CI run
r09. The scan stage added 473 port buffers. The ECO stage did not take part: the final stage and the GDS
recipe read the detailed-routed database, as in r07, because the ECO's own routing would not have finished in
the session. The RTL of commit e9a371e, which sign-off read, differs from the built RTL only in simulation
checks under ``ifndef SYNTHESIS``.

Clock tree
----------

The tree stage now copies each clock gate over groups of its registers (197 gates, 1,469 copies), puts
repeaters on the wire from the ``clk`` pin to the root, and releases the placement fences before it
legalizes. Inside the full fences the first try moved cells by up to 393 um and lengthened the wires by 15%,
which left lane paths 7.8 ns short. Without them the tree's legalization moved cells by 124 um at most (5%).

.. code-block:: text

   cts: 197 clock gates split into 1469 further copies
   cts: clk insertion delay 3.373 ns, earliest 2.831 ns, skew 0.542 ns, mean 3.147 ns over 16574 pins
   cts: aclk insertion delay 3.279 ns, earliest 3.269 ns, skew 0.011 ns, mean 3.274 ns over 86 pins
   cts: largest clock net fanout 8 on clknet_6_19_0_clk
   cts: final: slow  setup WNS -0.857 TNS -33.6  hold WNS 0.000 TNS 0.0

.. list-table::
   :header-rows: 1

   * - Tree stage reading, slow corner
     - r07
     - r10
     - Limit
   * - Insertion delay (ns)
     - 4.890
     - 3.373
     - 2.7
   * - Skew over registers and SRAM clock pins (ns)
     - 1.624
     - 0.542
     - 0.6
   * - Setup WNS after the tree (ns)
     - -2.157
     - -0.857
     - 0

Routing
-------

With the Metal3 adjustment at 0.5, global routing ended with an overflow of 335 after 50 iterations, at the
east and west mouths of the SRAM channels, where the read and write data leave and enter. At 0.3 it routed
with no overflow. The new repair at global route took setup from -1.497 to -0.790 ns and hold to 0 on those
routes, but its incremental route then overflowed, and the stage routes every net again. The routes of
the second pass detour round the channel mouths, and timing on them fell to -4.069 ns of setup at slow
and -1.160 ns of hold at fast. The detailed router then finished with no violation in about an hour.

.. code-block:: text

   route: before repair: slow  setup WNS -1.497 TNS -152.2  hold WNS -0.773 TNS -56.4
   route: slow  setup WNS -4.069 TNS -111.5  hold WNS -1.084 TNS -39.2
   route: fast  setup WNS 0.000 TNS 0.0  hold WNS -1.160 TNS -167.4
   droute: 0 violations left
   [INFO ANT-0002] Found 29 net violations.
   Design area 3034135 um^2 57% utilization.

The standard cells after routing take 2,560,435 um\ :sup:`2` (fill excluded), 2.9% above the plan, and
this figure froze the outline (commit 59ffd9b).

ECO stage, side run
-------------------

The ECO stage was started on a copy of the routed database at six threads, for its figures only. On the
extraction of the routed database it read setup -3.966 ns and hold -0.666 ns. Its repair of rules and hold
added or resized 631 cells and 57 diodes and reached hold 0 on the old extraction, and it was stopped ahead
of its detailed route, so that the sign-off runs had the machine.

Sign-off
--------

The first whole ``signoff run`` of each level (all groups, both modes, three corners) had no verdict line.
The machine's out-of-memory killer ended the block's run in its DRC step while the pair's DRC and a CI run
shared the machine. Both runs were repeated in the next session, one after the other, with the configuration
of commit 33695fe (the drc and record rows taken off the pending list) and the same databases, GDS and views. Excerpts of their console logs are in
``runs/r10/signoff_excerpt.txt`` and ``runs/r10/signoff_pair_excerpt.txt``, written by
``runs/r10/make_excerpt.sh``, and the block's figures are in ``runs/signoff.csv`` (written by
``signoff run --record``).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5314 s
           fail rule/NW.b1: 1040 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   SIGNOFF FAIL bonito_hcf (not signed off): 24 passed; failed: drc; open: antenna, slack, clocks, electrical

The block passes lock, design, size, bench, coverage, mutants, placement, structure, crossings, grid, equiv,
rtl, parasitics, corners, exceptions, constrained, sdc, lvs, macros, routing, gate-level simulation, power
and IR drop. It fails slack (setup -5.034 ns at slow, hold -0.712 ns), electrical (slews on up to 100 pins,
read-data registers driving 727.9 fF against 300 fF), clocks (2 of 507 port registers 0.934 ns from the mean)
and antenna (29 nets): what the ECO stage, left out of this pass, is there to repair.

DRC ran the kit's main rules and its six extra rule sets in about 88 minutes, and found nothing but NW.b1.
Every NW.b1 marker lies inside one of the six SRAM outlines or on its edge. The check's copy of the GDS keeps
the SRAMs' wells and upper metal but none of their diffusion or contacts, so the wells lose their taps and the
deck reads the narrow gaps between them as wells on different nets. The kit's deck, with the same well rules,
finds no marker on either SRAM layout alone (3 and 7 seconds) nor on the streamed GDS of r10 with the layouts
in place (481 seconds). That run is now the project's check ``make check-wells``. On the check's own copy it
reports the 2,072 markers (counted before tiles are merged) and fails.

The pair's run did not finish. With the kit's extra rule sets, its DRC runs on the flat GDS of the two copies
and the top, and each set took about five times as long as on the block (over 75 minutes where the block's
took 13 to 17). At -j 8 the out-of-memory killer ended two of its deck processes (11 and 14 GB), and at -j 4
one more (extra set 0, at 19.8 GB), so both runs were stopped in their DRC step. Every other group of the
second attempt has a result, and LVS and mutants come from the first.

.. code-block:: text

   OPEN  slack        21 of 24 items passed, 50 s
   OPEN  sdc          17 of 21 items passed, 102 s
   OPEN  lvs          10 of 11 items passed, 332 s
           error inside/bonito_hcf: nothing shows that this macro is clean
   FAIL  mutants      1 of 2 items passed, 682 s
           fail all: 73.333 % (at least 85), 22 of 30 caught

The top passes every other group. Its slack misses come from the block's own input paths
(``u_east/trk_in_valid`` has 0.522 ns of setup in the slow view) and from ``scan_in[1]``. The sdc items are a
``tool:`` row, tried again with this version of ``signoff``. LVS needs a block whose DRC and LVS passed in one
run. The pair's bench was then extended (commit aa9b1d4) to read both copies' registers and status and to
swap the cases between the copies. ``signoff run --only bench,mutants`` caught 26 of 30 mutants in the
default draw and 27 of 30 with ``--seed 7``.

Correlation on the r10 views
----------------------------

``make correlate`` timed the chain path of the two-copy top from the views and flat, at each corner:

.. code-block:: text

   check: pass chain setup slow: model 3.645 ns, flat 3.644 ns, difference +0.002 ns, limit 0.214 ns
   check: pass chain hold slow: model 0.824 ns, flat 0.867 ns, difference -0.043 ns, limit 0.214 ns
   check: pass chain setup typical: model 4.912 ns, flat 4.914 ns, difference -0.002 ns, limit 0.214 ns
   check: pass chain hold typical: model 0.472 ns, flat 0.500 ns, difference -0.027 ns, limit 0.214 ns
   check: pass chain setup fast: model 5.594 ns, flat 5.597 ns, difference -0.003 ns, limit 0.214 ns
   check: pass chain hold fast: model 0.272 ns, flat 0.288 ns, difference -0.017 ns, limit 0.214 ns
   correlate: PASS

ECO stage, further side runs
----------------------------

The ECO stage was started again on a copy of the routed database, in a build folder of its own. Each run
repeated the first side run's figures up to its detailed route (631 new or resized cells, 57 diodes, 3,307 nets
to route again, hold 0 and setup -1.719 ns on the old extraction). Twice, at six threads beside the pair's
sign-off runs, the out-of-memory killer ended it in the detailed route, to which it had been made the first
victim. The third run, at the flow's eight threads with the machine to itself, routed the changed nets to no
violation in four iterations (45 minutes).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10513.
   [INFO DRT-0199]   Number of violations = 5881.
   [INFO DRT-0199]   Number of violations = 5764.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.
   [ERROR ODB-0269] Unable to open .../reports/6_3_route_drc.rpt to write markers
   eco: incremental route ended with error ODB-0269, every signal net is routed again

The router could not write its marker report, because the side run's build folder had no ``reports`` folder
(the make flow's has one from the earlier stages). The stage took that for a failed route and went on to its
full-route fallback, which was stopped for time. The stage now makes the folder itself. The ECO stage therefore still has no result on r10. Its timing also reads part of the extraction
without the split clock-gate copies, whose names hold a slash (the reader warns
``pin ... u_cell_split_91:21 not found``).

What the next pass must change
------------------------------

- The SRAM channels' east and west mouths limit global routing. Taller channels, or fewer signals through
  them, are needed before the repair at global route can close without a second full route.
- Insertion delay stays 0.67 ns above its limit: the tree builder's binary levels cost about 0.13 ns each,
  and the wire from the ``clk`` pin to the root about 0.7 ns.
- The ECO stage needs its routing time (about 40 minutes at eight threads for a few thousand nets).

Frozen outline in CI (r11)
--------------------------

The CI run of commit 59ffd9b placed the design on the frozen outline:

.. code-block:: text

   floorplan: SRAM area 473700 um2, core 2081.76 x 2600.64 um
   verdict: pass  func slack summary setup_wns -0.232 setup_tns -1.577 hold_wns -0.702 hold_tns -200.167
   check: pass  placed utilization 48.27% lies within 41% to 53%
   5 passed, 0 failed        (19 minutes, beside the sign-off runs)

Own clock check on the routed database
--------------------------------------

``make check-clock`` on the detailed-routed database and its extraction reads the routed tree well behind the
tree stage's estimate, because the second full global route detoured the clock nets too:

.. code-block:: text

   clock: clk arrivals 2.475 to 4.731 ns, earliest u_chain_merge/chain_out_data[90]$_DFFE_PP_/CLK, latest u_bank_b/read_data[88]$_DFF_P_/CLK
   check: FAIL  insertion delay 4.731 ns, at most 2.7 ns
   check: FAIL  skew 2.256 ns over clk and aclk, at most 0.6 ns
