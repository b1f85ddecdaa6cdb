Run r22: clock tree trials on the r21 scan database
===================================================

The tree stage of r21 (flow of commit 6b1773f) left an insertion delay of 3.848 ns and a skew of 0.622 ns at
the slow corner, against 2.7 and 0.6 ns. Run r22 broke that insertion down on r21's tree and tried three
changes to ``flow/cts.tcl``, each from r21's ``4_2_scan.odb`` at four threads, up to the tree stage's end. None
was taken through global route, and none is adopted yet. The trial t2 was also taken through global route.

Where the insertion comes from
------------------------------

``runs/r22/trace.tcl`` walks each clock pin back to the ``clk`` port on the tree database and sums the delay
of each kind of cell, and ``runs/r22/gates.tcl`` measures each clock gate's subtree
(``runs/r22/breakdown_excerpt.txt``). On r21's tree, the mean path to a gated register is:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Gated registers (14,224)
     - Ungated registers (2,183)
   * - Pin to the tree's root (repeater, long-wire buffer, root buffers)
     - 0.898 ns
     - 0.664 ns
   * - Tree buffers (sg13g2_buf_16)
     - 1.671 ns, 11.3 stages
     - 1.818 ns, 12 stages
   * - Delay buffers that the tree builder adds to balance
     - 0.685 ns, 5.7 stages
     - 1.007 ns, 9 stages at the register tree's root
   * - Clock gate and the buffers below it
     - 0.22 ns and about 0.27 ns
     - none
   * - Mean arrival
     - 3.475 ns (3.226 to 3.848 ns)
     - 3.490 ns

The tree builder delays every gate's subtree, and the ungated register tree, to the latest mean arrival among
the gates. The latest were 20 gates of the result buffer, whose enables have less than 1.5 ns of slack, so
the split step left them with 48 or 64 registers each. Their subtrees are five to seven buffers deep (0.76 to
1.09 ns from the gate's output), and the other 1,600 gates, with eight registers and two levels, were padded to
meet them.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (``runs/r22/t1.diff`` to ``t3.diff``)
     - Insertion (ns)
     - Earliest (ns)
     - Skew (ns)
     - Delay buffers
     - Setup WNS / TNS at the stage's end (ns)
   * - r21
     - none
     - 3.848
     - 3.226
     - 0.622
     - 314
     - -0.902 / -35.5
   * - t1
     - ``-no_insertion_delay``
     - 4.043
     - 2.542
     - 1.501
     - 0
     - -1.195 / -75.8
   * - t2
     - every clock gate split into copies of eight registers
     - 3.660
     - 3.117
     - 0.543
     - 254
     - -0.879 / -33.3
   * - t3
     - t2, and a trunk buffer every 800 um instead of 400 um
     - 3.597
     - 3.050
     - 0.547
     - 259
     - -1.022 / -37.4

In every trial the largest clock fanout stays 8, hold is met at the stage's end at both corners, the SRAMs
are hung 0.14 to 0.25 ns ahead of their channel registers (the 0.15 ns that the stage aims at, within the
0.3 ns that *Bonito-HCF specification*, Clocks, allows), and the ``aclk`` tree takes 25 to 28 delay stages
to meet ``clk``.

Without balancing (t1) the result buffer's deep subtrees reach 4.04 ns, while ungated registers arrive at
2.54 to 2.90 ns. With every gate split into copies of eight (t2) the gate subtrees are two or three buffers
deep, and skew is within its limit at the same setup. The balance then aims at the bank B and Lambda store
output gates in the SRAM channels, which hang on one 760 um leaf wire (0.29 ns of wire and a 0.30 ns
buffer), and 0.59 ns of padding remains on the average gated register. The longer trunk segments of t3 save
one to three trunk buffers a path but cost more a stage, and setup came out 0.14 ns worse, which was not
traced further.

Global route of t2
------------------

t2's tree database then went through the global-route stage of the flow (commit 0f1b586, whose stage is
r21's) at eight threads, with no overflow:

.. list-table::
   :header-rows: 1

   * - Global-route stage, slow corner
     - r21
     - t2
   * - Setup WNS / TNS before repair (ns)
     - -1.742 / -192.5
     - -1.432 / -176.9
   * - After setup repair, own estimate
     - -0.981 / -58.6
     - -0.657 / -36.5
   * - Stage end, after the incremental route
     - -1.049 / -101.8
     - -1.003 / -63.1
   * - Hold WNS at fast, stage end
     - met
     - -0.198 (TNS -24.8)

The gain before repair holds through the repair, but most of it is lost again in the incremental route
after legalization, and t2 ends the stage with hold misses at fast that r21 did not have. Neither was traced
further.

Conclusions and what was not run
--------------------------------

The split of every clock gate into copies of eight (t2) is the change that the next pass to GDS takes, with
its hold at global route looked into first. It also changes the rule in *Bonito-HCF specification*, Clocks,
which keeps 64 registers to a copy where the enable has less than 1.5 ns of slack. About 0.9 ns of insertion
then remains above the 2.7 ns target. The next steps, not run, are clustering the gates near their registers
(the tree builder's macro clustering, which took clusters of four gates over an automatic diameter of
1,569 um) and hanging the SRAM channel gates on taps as the SRAMs are. The flow's first repeater on the pin's
wire stands at the pin, where it costs 0.13 ns and drives almost no wire, and moving it along the wire was not
tried. In every trial and in r21 the chain port registers arrive 0.2 to 0.3 ns later at the stage's end than
when they are hung, which was not explained. Clock slew was not checked, and no trial was routed in detail or
extracted.
