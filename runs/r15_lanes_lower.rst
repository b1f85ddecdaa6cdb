Run r15: trial of the lanes hung lower, judged at the first global route
========================================================================

Run r14 found the worst nets of lane 0 turned up to 270 um aside by the global router in the crowded band under
the SRAM column. Run r15 tried the placement with both lanes' fences hung 60 um below the column instead of
10 um, at 60% density instead of 65%, so that the lowest SRAM's pins and the buses crossing under the column
have a band without lane logic (``runs/r15/place_trial.diff``). It ran from the r13 power-grid database through
placement, scan and the tree stage with the committed scripts, at eight threads, in a build folder of its own,
and was judged at the first global route by ``runs/r15/gr_probe.tcl``. The same probe on the r13 tree database
gives the baseline; it reproduces the r13 record's reading before repair exactly.

.. list-table::
   :header-rows: 1

   * - Slow corner unless marked
     - r13
     - r15 trial
   * - Placement setup WNS / TNS (ns)
     - -0.20 / -0.22
     - +0.01 / 0.00
   * - clk insertion delay / skew at the tree stage (ns)
     - 3.900 / 0.941
     - 3.625 / 0.573
   * - Setup WNS at the tree stage (ns)
     - -0.655
     - -1.170
   * - First global route, before repair: setup WNS / TNS (ns)
     - -1.299 / -88.8
     - -1.640 / -120.1
   * - Hold WNS before repair, slow / fast (ns)
     - -0.368 / -0.396
     - -0.358 / -0.398
   * - Lane 0 nets: pin boxes / guide boxes (half perimeters, um)
     - 869,717 / 1,202,803
     - 779,156 / 1,105,646
   * - Lane 0 nets whose guides reach over 100 um beyond their pins
     - 17
     - 0
   * - The same for lane 1
     - 0
     - 0

Neither global route wrote a congestion report, which the router writes only when overflow is left.

The lower fences did what they were meant to: lane 0's nets no longer turn far aside, and its pins lie closer
together. Setup did not follow. The worst endpoints before repair are still in lane 0 (``dtx[16]``, -1.64 ns,
against ``u_dot_right/product[32]``, -1.30 ns, in r13), and lane 1, which has no SRAM above it, reached -0.76 ns
in r13. The shorter tree and its smaller skew may come from the placement as much as from the fences: placement
results of this flow move by up to 0.3 ns between runs, and one trial does not separate the two. The trial was
therefore not adopted, and the flow was not run further on it.

Where lane 0's time goes
------------------------

``runs/r15/lanes.tcl`` reports the worst path into each lane's data pins on the r13 tree database, with the
tree stage's placement estimate (its -0.655 ns equals the tree stage's final reading). In lane 0 it runs from
``u_dot_right/low_sum[13]`` to ``u_dot_right/product[33]`` through 30 gates, 6.70 ns of data path at slow,
nearly all of them single-drive NOR, NAND and AOI gates chained bit by bit, the shape of a ripple carry. That is
the product's final addition, ``low_sum + (high_sum << HIGH_SHIFT)`` in *bonito_multiplier*. Lane 1's worst
path has another start, in the scheduler, so the same adder there happens to be placed and sized better.

Run r16 (``runs/r16/multiplier.sh``) synthesized the same multiplier alone, with a short version of the flow's
synthesis (its Kogge-Stone carry map and ABC area script, no constraints), and timed it at slow without wires:
its worst register-to-register path has 26 gates and 2.89 ns (33,884 um2). The logic itself is therefore not too
deep for the period; the placed multiplier spreads over some 200 um, and its single-drive gates then drive long
nets, which takes this path to 6.70 ns before routing, and sign-off's worst path, from ``u_dot_left``'s product
into the lane's dot product, to 9.35 ns. The candidates for the next change are timing-driven placement (off
since it stopped in the resizer, RSZ-2008), tighter clusters for each multiplier, or a register inside the final
addition (an RTL change, which the frozen RTL allows with this report as its reason). None was tried.

Not run
-------

- Repair at global route, the detailed route and any ``signoff run`` of the trial.
