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

Both levels had a whole ``signoff run`` (all groups, both modes, three corners), the block on the final
database and GDS of r10 and the two-copy top on views built from them. Excerpts of their console logs are in
``runs/r10/signoff_excerpt.txt`` and ``runs/r10/signoff_pair_excerpt.txt``, written by
``runs/r10/make_excerpt.sh``. Neither run has a verdict line. The block's run was ended by the machine's
out-of-memory killer during its DRC step, while the pair's DRC and a CI run shared the machine, and the pair's
DRC and LVS were still running when this record was written. DRC of either level must be rerun alone.

The block passes lock, design, size, bench, coverage, mutants, placement, structure, crossings, grid, equiv,
rtl, parasitics, corners, exceptions, constrained, sdc, lvs, macros, routing, gate-level simulation, power
and IR drop. It fails slack (setup -5.034 ns at slow, hold -0.712 ns), electrical (slews on up to 100 pins,
read-data registers driving 727.9 fF against 300 fF), clocks (2 of 507 port registers 0.934 ns from the mean)
and antenna (29 nets): what the ECO stage, left out of this pass, is there to repair. The top passes every
group but slack (setup -0.185 ns at ``u_east/trk_in_valid``, hold -0.112 ns at ``scan_in[1]``) and sdc, whose
port budgets ``signoff`` reads as written for a top without registers.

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
