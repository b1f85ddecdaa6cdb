Run r13: third pass to GDS, with incremental routes after repair and the ECO stage
===================================================================================

Run r13 rebuilt the block from synthesis on the frozen outline (2,081.76 x 2,600.64 um core), with the RTL of
commit e9a371e and the flow of commit 46f9b15, at eight threads and with the detailed router at ten
(``make droute THREADS=10``). It is the first pass in which the ECO stage runs as part of ``make gds``.

Placement and clock tree
------------------------

Placement met the goal with -0.20 ns of setup at slow and 48% utilization, as in the CI runs on this outline.
The tree stage read a longer tree and a larger skew than r10, as r12 did on the same outline. Why the tree
grew on an outline only 25 um wider and 30 um taller has not been found.

.. code-block:: text

   cts: 197 clock gates split into 1444 further copies
   cts: 3 repeaters on the 1354 um from the clk pin to clkbuf_0_clk
   cts: clk insertion delay 3.900 ns, earliest 2.959 ns, skew 0.941 ns, mean 3.577 ns over 16574 pins
   cts: final: slow  setup WNS -0.655 TNS -11.7  hold WNS 0.000 TNS 0.0

Global route
------------

With the layer adjustments of r10 (0.3 on Metal3, 0.15 on Metal5) the first global route ended with an
overflow of 104 after 50 iterations, all of it in horizontal edges at the east and west mouths of the channel
under the fifth SRAM, where the data of both bank A SRAMs leave. Both layers now keep more of their tracks
(0.15 and 0.1), and the route then ended with no overflow after 17 iterations, in under four minutes.

Two ways of routing the repair's changes were then run side by side on the same tree database. Routing only
the changed nets kept the clock and data routes of the first pass. A second route from scratch, timing-driven
for the worst 10% of nets, read a slightly better setup WNS but a much worse hold, and in r10 the same second
route had detoured the clock nets (4.73 ns routed insertion delay). The incremental routes were adopted, with
no overflow left.

.. list-table::
   :header-rows: 1

   * - Slow corner unless marked
     - Before repair
     - Incremental routes
     - Route from scratch
   * - Setup WNS / TNS (ns)
     - -1.299 / -88.8
     - -1.368 / -42.6
     - -1.295 / -32.3
   * - Hold WNS, slow / fast (ns)
     - -0.368 / -0.396
     - 0.000 / -0.093
     - -0.302 / -0.242

Antenna repair then added diodes and jumpers in six rounds to no violation, and the stage ended at -1.055 ns
of setup (TNS -44.6), hold 0 at slow and -0.093 ns at fast, with 56% utilization.

Detailed route
--------------

The detailed router went from 47,198 markers after its first pass to 2 by its 13th iteration (a spacing and a
short on Metal2 between clock nets and their neighbours), held there for 23 iterations, and ended with none
after its 36th, in 78 minutes at ten threads. It left 70 nets over the antenna ratio.

.. code-block:: text

   droute: 0 violations left
   [INFO ANT-0002] Found 70 net violations.
   Design area 3047447 um^2 56% utilization.

The own clock check on the detailed-routed database and its extraction reads a routed tree that is still too
long and too skewed, but well inside that of r10, whose second route from scratch had detoured the clock nets.

.. code-block:: text

   clock: clk arrivals 2.776 to 4.196 ns, earliest u_builder/u_multiplier/g_multiply.g_digit[1].partial[18]$_DFFE_PP_/CLK, latest u_bank_b/read_data[119]$_DFF_P_/CLK
   check: FAIL  insertion delay 4.196 ns, at most 2.7 ns
   check: FAIL  skew 1.420 ns over clk and aclk, at most 0.6 ns

Five of the six SRAMs are clocked up to 0.339 to 0.727 ns ahead of one of their channel registers, against
0.3 ns in the floorplan targets.

ECO stage
---------

The ECO stage ran as part of the flow for the first time on a full pass, at twelve threads
(``make eco THREADS=12``), in 30 minutes. Its timing now reads parasitics for every net, because the
detailed-route stage renames the tool-made names before its extraction. It repaired slews, loads and hold,
added 146 diodes, and routed the 2,821 touched nets among the old wires to no violation in its first attempt.

.. code-block:: text

   eco: before: slow  setup WNS -2.240 TNS -40.3  hold WNS -0.190 TNS -0.9
   eco: before: fast  setup WNS 0.000 TNS 0.0  hold WNS -0.196 TNS -7.7
   eco: 363 new or resized cells
   eco: 146 diodes, 2821 nets routed again
   eco: incremental route, 0 retries, 0 violations left
   [INFO ANT-0002] Found 11 net violations.
   eco: after: slow  setup WNS -2.196 TNS -39.0  hold WNS 0.000 TNS 0.0
   eco: after: fast  setup WNS 0.000 TNS 0.0  hold WNS -0.027 TNS -0.0

Setup is not repaired after the global-route stage, so the -1.055 ns read on the global routes became
-2.240 ns on the extraction, and stays there.

.. list-table::
   :header-rows: 1

   * - Slow corner unless marked
     - r10 (no ECO)
     - r13
   * - Routed clock insertion delay / skew (ns)
     - 4.731 / 2.256
     - 4.196 / 1.420
   * - Setup WNS on the routed extraction, flow's reading (ns)
     - -3.966 before the ECO
     - -2.240 before, -2.196 after the ECO
   * - Hold WNS, slow / fast (ns)
     - -0.666 (flow's reading before the ECO)
     - 0.000 / -0.027
   * - Nets over the antenna ratio
     - 29
     - 11
   * - Router markers
     - 0
     - 0

The final stage and the GDS recipe then read the ECO's database, as the flow intends.

Sign-off of the block
---------------------

The whole ``signoff run`` of the block (both modes, three corners, ``-j 10 --record``) ran on the r13 GDS with
the sign-off configuration of commit 364ba58, ended after 77 minutes with DRC last, in SIGNOFF OPEN
(excerpt in ``runs/r13/signoff_excerpt.txt``):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 167 s
   OPEN  electrical   7 of 19 items passed, 340 s
   OPEN  slack        39 of 42 items passed, 344 s
   OPEN  clocks       13 of 16 items passed, 612 s
   PASS  gatesim      16 of 16 items passed, 651 s
   PASS  mutants      2 of 2 items passed, 841 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  lvs          11 of 11 items passed, 1205 s
   OPEN  drc          3 of 4 items passed, 4603 s
           fail rule/NW.b1: 1040 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   SIGNOFF OPEN bonito_hcf (not signed off): 24 passed; open: antenna, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

All other groups passed. DRC found the same 1,040 NW.b1 markers inside the SRAM outlines as in r10, and
nothing else in its main and extra rule sets; ``make check-wells`` finds no well marker on the r13 GDS. Sign-off reads setup at slow 0.82 ns worse than the ECO stage, whose
timing does not scale the extracted capacitance to the corner.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.016 ns (at least 0), g_lane[0].u_lane/u_dot_left/product[25]$_DFFE_PP_/Q to g_lane[0].u_lane/dot_product[34]$_DFF_P_/D; 114 of 35399 endpoints miss, by 70.9 ns in all
   fail hold/func/fast_1p32V_m40C: -0.031951 ns (at least 0), u_bank_b/access_addr[4]$_DFFE_PP_/Q to u_bank_b/u_sram_hi/u_macro/A_ADDR[4]; 1 of 35394 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk: 0.69088 ns (at most 0.5), u_loader/skid_data[35]$_DFFE_PP_/CLK at 2.713, mean 3.404; 294 of 507 port registers over
   fail slew/func/typ_1p20V_25C: 692.37 ps (at most 150), u_bank_b/access_write$_DFF_PN0_/CLK; 10 of 16654 pins over

The 11 antenna nets lie on the routes that the ECO stage made, mostly at its own hold buffers
(``bank_write_data[14]`` on Metal2 at ``hold33520/A``, ratio 350 against 200). The stage repairs antennas once,
before its detailed route; the rule is broken again by the routes that follow.

Two-copy test top
-----------------

The views were written from the r13 final database, one corner in each session, and the pair was built to
GDS on them (``make views pair``). Its ``signoff run --only`` with every group but DRC and LVS reads
(excerpts in ``runs/r13/``):

.. code-block:: text

   OPEN  sdc          17 of 21 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 480 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL bonito_pair (not signed off): 24 passed; failed: slack; open: sdc, levels; not applicable: frozen, rebuilt, goals, faults; not run: drc, lvs, record

The slack group fails only because its pending row, written for the r10 views, no longer has a miss to
hold: setup and hold at the pair's ports are met on the r13 views, and the row is removed. The sdc row is the
``tool:`` row of the port budgets, tried again with signoff 1.6d. The correlation of the views with flat
timing passes at every corner (``make correlate``), at most 0.022 ns apart. After the block's run, LVS and
levels were run on their own: LVS passes 10 of 11 items and cannot take the block inside as clean, because the
block's run is OPEN on its DRC, and levels waits for the same.

Whole run of the two-copy top
-----------------------------

Three whole runs of the pair (``signoff run signoff/bonito_pair.toml --record``) were started on the r13 views
in the next session, and each was stopped in DRC; none reached a verdict, and ``runs/signoff.csv`` has no row
for the pair. The pair has fewer than 10,000 cells of its own, so the kit's extra rule sets run on its flat GDS
whatever ``decks.extra_rules`` says (sign-off's note), and each part of them runs in one thread.

- ``-j 8``: the extra rules ran in six parts beside the main rules. After 16 minutes the out-of-memory killer
  ended one part at 20.1 GB, while two side probes of about 3 GB each ran on the block's database.
- ``-j 2``: the extra rules ran as one deck (20 GB after 33 minutes). On the block its parts add up to about 183
  minutes, so this one deck would have taken longer than the session.
- ``-j 3``: three parts at a time, using up to 43 GB of the 47 GB. After 45 minutes the part that took 12 minutes
  on the block had not ended, at least 3.7 times slower on the pair. At that ratio the largest part (68 minutes
  on the block, 21 GB on the pair) would need over four hours, and all parts at three a time more than the
  session had left, so the run was stopped.

The other groups that ended before the stops (all but levels, record and DRC in the first run) passed, but
sdc and LVS, which were open on their pending rows as in the ``--only`` runs above.

A fourth whole run (``-j 3 --record``, configuration of commit 92796b5) ran to its verdict in 4 hours 3
minutes: **SIGNOFF FAIL**, 25 groups passed, failed only record (whose
pending row it had made stale by recording ``runs/signoff.csv``), open drc, lvs, sdc and levels
(``runs/r13/signoff_pair_whole_excerpt.txt``). The groups other than DRC read as in the ``--only`` runs.

.. list-table::
   :header-rows: 1

   * - DRC part
     - Rules
     - Pair (s)
     - Block (s)
     - Ratio
   * - extra0
     - maximal set (front and back end)
     - ended by the out-of-memory killer after about 9,900 s, at 20.3 GB
     - 3,985
     - over 2.5
   * - extra1
     - LU.a
     - 3,725
     - 648
     - 5.7
   * - extra2
     - LU.d
     - 4,619
     - 1,454
     - 3.2
   * - extra3
     - LU.d1
     - 4,799
     - 1,542
     - 3.1
   * - extra4
     - LU.c, LU.c1
     - 5,205
     - 2,134
     - 2.4
   * - extra5
     - metal slots, fill and via rules
     - 3,760
     - 903
     - 4.2
   * - front, back, wells
     - main rules, in tiles
     - 2,718, 2,237, 947
     - run in the block's whole run
     -

When extra0 was ended, extra5 and extra3 held 14.0 and 10.7 GB, and the three deck processes with sign-off's
own held 46.7 GB of the 47 GB, with no other large process running (the r17 placement trials ran beside the
run at other times). Three parts at a time thus outgrow the machine on their own, and at ``-j 2`` these rules run
as one deck, longer than a session. The five
parts that ended and the front-end and well tables report no marker. The well table finds no NW.b1 marker on the
pair, whose GDS holds the block's layout with the kit's SRAMs inside it: the markers of the block's own run
appear only where that check takes the SRAMs as black boxes (its ``tool:`` row). The back-end table marks
12,288 metal1_pin_Offgrid edges, 6,144 in each copy, all inside the SRAM outlines. Each of the kit's two SRAM
layouts has 256 of its Metal1 pin shapes off the 5 nm grid (``runs/r13/sram_offgrid.py`` on the kit's GDS), four edges
each on six SRAMs a copy. The run's DRC items name no rule, only the deck run's error; the block's
own run, which takes the SRAMs as black boxes, shows none.

Pair LVS against the macro's CDL netlist
----------------------------------------

LVS of the pair takes the block as clean only after a block run in which drc and lvs passed, or from its
SPICE netlist. ``make views`` now writes the macro's CDL netlists (``flow/cdl.tcl``), and two ``--only lvs``
runs of the pair named them as the macro's ``netlist`` in a trial configuration:

- With the kit's SRAM netlists included, the check stopped at once: those netlists join bit lines through
  ``lvsres`` marker resistors, which it reads as ideal elements that no layout can match.
- With the SRAMs as black boxes, the check flattened the macro into a 4.6 GB GDS for Magic, which had not
  finished reading it after 26 minutes. The run was stopped to keep memory for the whole run above, so the
  configuration does not name the netlist.

Own checks
----------

On the r13 final database and GDS, ``make scan-shift``, ``make check-floorplan`` and ``make check-wells``
pass. ``make reset-x`` fails on the routed netlist, because scan_out stays unknown after reset where a chain
ends on a flop without reset (``scan_out=xxx01xxx``), a weakness listed in the README.

Not run
-------

- The pair's DRC to the end: its extra rule sets on the flat GDS of both copies outgrew the machine twice on
  r10 and again in the fourth whole run on r13, where the largest part was ended (see above).
- Setup repair after the global-route stage, and a second round of antenna repair in the ECO stage.
