Runs r26 and r27: the ECO stage routes in full, and the wide-rule clock nets stay whole
=========================================================================================

Run r25b's ECO stage left 35 wide-rule clock nets open, because any detailed route in a later session than the
one that wrote the wires broke some of them (``runs/r25_eco_clock_opens.rst``). Runs r26 and r27 build the
macro with an ECO stage whose first round routes every signal and clock net again from the global-route
guides, as the detailed-route stage does. The lines quoted below are in ``runs/r26/``.

How they were built
-------------------

- Synthesis to detailed route: ``make droute`` from an empty build folder on a new machine, at commit 5470470,
  every stage at the flow's eight threads, in 1 hour 24 minutes. Every stage came out as in r24 and r25b: tree
  stage 2.424 ns of insertion and 0.382 ns of skew, -0.613 ns of setup; global route -0.463 ns, hold met;
  detailed route 0 violations, and the ECO stage's start read -0.153 ns of setup at slow and -0.005 ns of hold
  at fast, as in r25b.
- r26: the ECO, final and GDS stages of commit 7d34db9 in the same checkout (``make gds``, 2 hours 4 minutes
  with r27 beside it). Every round routes in full.
- r27: a copy of the same build folder up to the detailed route, with the ECO, final and GDS stages of a
  checkout whose flow equals commit c99939a (``make gds``, 2 hours 50 minutes with r26 beside it for the first
  hour). The first round routes in full; later rounds route only the nets that they touched, and a round
  follows while setup at slow is missed too, up to three.

ECO changes
-----------

- Each round's routes (commits 5470470 and c99939a). A plain ``detailed_route`` that reads back wires
  written in another session broke wide-rule clock nets in every trial (r25). The first round therefore
  destroys every signal and clock wire and routes from the guides, which takes about 15 minutes at eight
  threads alone and 35 with another run beside it. Its two antenna rounds route incrementally in the same
  session, and the new extraction reached every net in full. In r26 every round routed in full; in r27 the later
  rounds route incrementally in the session of the first.
- A buffer that drives a register clock pin with more than 0.18 ns of slew at slow becomes sg13g2_buf_16 before
  the ECO adds per-pin clock buffers (commit 5470470). On the detailed route this resized the three gate-copy
  drive buffers whose pins read 0.184 to 0.197 ns (``u_bank_a/u_data_gate/u_cell_split_6_drive`` and two
  others). A trial session on the same database then read no register clock pin above 0.17 ns, so the ECO
  added no per-pin clock buffer. In r25b those buffers made the three latest registers of the tree.
- A clock gate copy whose enable misses setup gets a buffer at its clock pin, kept only where the design's
  setup WNS and TNS at slow get no worse (commit 7d34db9). On the global-route database it changed 36 gates
  and gained about 0.11 ns on each enable. In r26 and r27 no gate enable missed when it ran, after the resizing,
  so it changed nothing.

r26: every round routed in full
-------------------------------

The stage's own figures, slow corner for setup; ns.

.. list-table::
   :header-rows: 1

   * - Point
     - r26
   * - Start, on the detailed route's extraction: setup, hold at fast
     - -0.153 / -2.3, -0.005
   * - Round 1 repairs on the old extraction
     - 78 buffers in 47 nets, 46 + 2 hold cells, 5 cells resized for setup; setup and hold met
   * - Round 1, full route, antenna rounds, extracted: setup, slews, loads, antenna nets
     - -0.257 / -1.2, hold met, 4, 1, 0; no net extracted in part
   * - Round 2 repairs on the old extraction
     - 94 buffers in 67 nets, 25 hold cells, 5 cells resized; setup and hold met
   * - Round 2, full route, extracted: setup, hold at fast, slews, antenna nets
     - -0.182 / -0.4, -0.008, 2, 1; no net extracted in part

Sign-off on r26, ``signoff run --only routing,lvs,parasitics,slack,antenna,electrical,clocks``
(``signoff_r26_partial_excerpt.txt``): routing, LVS and parasitics found no open net (each failed only because
its pending row was still listed), and clocks passed. Misses: setup -0.181 ns at slow on 7 endpoints
(u_axi_slave/req_addr[5] to u_registers/ack_rdata[14]); hold -0.008 ns at fast on 2 SRAM data inputs; slew
0.619 ns against 0.595 ns on two SRAM address pins; one antenna net, u_bank_a/access_enable, at a ratio of
233 against 200.

So the opens are gone, but each full route moves every wire, and with it the setup that the round's resizing
had cleared on the old extraction: round 1 left -0.257 ns, round 2 -0.182 ns, each on other paths.

r27: later rounds incremental
-----------------------------

The stage's own figures (``eco_r27_excerpt.txt``), slow corner for setup; ns. Round 1 is r26's, since the
inputs and the thread count are the same.

.. list-table::
   :header-rows: 1

   * - Point
     - r27
   * - Round 1, full route, extracted: setup, hold, slews, loads, antenna nets
     - -0.257 / -1.2, +0.006, 4, 1, 0; no net extracted in part
   * - Round 2: 94 buffers in 67 nets, 25 hold cells, 5 cells resized, 126 new or resized cells; incremental
       route, extracted
     - -0.249 / -1.2, -0.005 at fast, 0, 0, 0; no net extracted in part
   * - Round 3: 46 buffers in 40 nets, 3 hold cells, 8 cells resized, 57 new or resized cells; incremental
       route, extracted
     - -0.304 / -2.3, +0.032, 0, 0, 0; no net extracted in part

The incremental rounds kept every wide-rule net whole: routing in the session of the full route is safe, as
r26's antenna rounds had shown. But setup did not converge. Each round's resizing met setup on the old
extraction (62, 8 and 17 endpoints resized to at least +0.05 ns), and each round's own routes took it back to
-0.25 to -0.30 ns.

Cause, as far as it was read: r26's worst path (``u_axi_slave/req_addr[5]`` to ``u_registers/ack_rdata[14]``,
-0.181 ns) runs through an sg13g2_o21ai_1 driving 89 fF (0.87 ns of slew, 0.76 ns of delay) and an
sg13g2_nand4_1 driving 99 fF (1.78 ns of slew, 1.48 ns of delay) into long-wire buffers. The repairs time
every net that they make without wire (EST-0027: wire-load models, of which the flow sets none), so a weak
gate whose load the round rebuffered looks fast until its new wire is extracted. Each round also runs
``repair_design`` again, which buffered 78, 94 and 46 nets for fanout, slew and load. Whether the diodes that
the antenna repairs place count as fanout there (sign-off counts them as capacitance only) has not been
checked; if they do, every round's diodes bring new fanout buffers and new nets into the next.

The other own checks in r27's checkout (``own_checks_r27_status.txt``): ``make scan-shift``, ``make reset-x``
(each reset alone and both together, on the routed netlist), ``make check-floorplan`` and ``make check-wells``
(no well marker on r27's GDS) passed. ``make check-supply-sources`` stopped the first time, since it reads the
two-copy top's grid database, which was built later. ``make area-classes`` (``area_classes_r27.txt``): routed
standard cells 2,434,087 um2, 50.1% above synthesis, with 143,991 um2 of clock buffers, 93,213 of clock gates,
268,401 of repair buffers, 15,317 of hold cells and 3,919 of diodes.

Views, correlation and the two-copy top on r27
----------------------------------------------

``make views`` and ``make correlate`` on r27's final database (``correlate_r27_excerpt.txt``): the chain path's
setup from the models is within +0.044 ns of flat timing at slow, +0.029 ns at typical and +0.017 ns at fast,
hold within 0.003 ns, against 0.214 ns; passed. The two-copy top's ``signoff run --only`` with every group but
drc (``signoff_pair_r27_excerpt.txt``): 25 groups passed, slack among them (+0.203 ns setup, +0.037 ns hold).
Open: sdc, the ``tool:`` row for a top without registers, read again (chain_in_data [2.016, 4.516] ns against
at most 0); levels, since no whole run of the macro had judged its GDS yet; and lvs, which did not run because
``make correlate`` does not build the pair's GDS. After ``make pair-gds``, ``signoff run --only lvs``
(``signoff_pair_lvs_r27_excerpt.txt``) passed 10 of 11 items; inside/bonito_hcf stays open, since the macro
has no clean run. ``make check-supply-sources`` then passed (``supply_sources_r27.txt``). After the macro's
whole run, ``signoff run --only levels`` on the pair read that run's verdict, OPEN, and stays open.

What is open
------------

Sign-off of r27
---------------

``signoff run signoff/bonito_hcf.toml --record -j 8`` in r27's checkout (``signoff_whole_r27_excerpt.txt``, 88
minutes) ended in SIGNOFF OPEN: 27 groups passed, routing, lvs, parasitics, antenna and electrical among
them, so the open nets, the Min. area markers at their stubs, the antenna net and the slews of earlier runs are
gone. drc is open on its ``tool:`` row alone, read again: the same 1,040 NW.b1 markers inside the SRAM
outlines and no other marker; ``make check-wells`` found no well marker on the same GDS. slack is open: setup -0.304 ns at slow on 13 endpoints (2.296 ns in all),
hold -0.0016 ns at fast from the port scan_in[2] to u_builder/ty[7]'s scan input, in both modes.

The worst setup path (``setup_path_r27.txt``) ends at a clock gate copy's enable in the pair queue. Its
a21oi_2 (``u_pair_queue/_4243_``) drives 252 fF with 1.63 ns of slew and 1.27 ns of delay, and behind it the
enable passes eight fanout buffers in a chain, most of them named by the ECO rounds (fanout331xx, 332xx). A
probe that counts each net's loads with and without the antenna diodes (``fanout_probe.tcl``, output in
``fanout_probe_r27.txt``) finds 40 nets of r27's ECO database over a fanout of 8 only when the diodes count,
such as net33247 with 2 loads and 15 diodes. So the ECO's ``repair_design`` buffers nets for the diodes that
the antenna repairs put on them, which sign-off does not count as fanout, and each round deepens the enable
trees of the gate copies. The 108 nets over 8 without the diodes were not examined; sign-off's electrical
group passed on them.

Own checks on r27
-----------------

``make check-clock`` on r27's ECO database with its slow extraction (``own_checks_r27_excerpt.txt``): insertion
2.518 ns, skew 0.562 ns over clk and aclk (earliest u_result_buffer/out_record[78], latest
u_bank_a/access_data[112]), every SRAM 0.108 to 0.197 ns ahead of its latest channel register; all passed. On
r26's ECO database the same check read 2.527 ns, 0.571 ns and at most 0.188 ns. The three clock targets are met
on a connected, extracted tree for the first time; r25b's 0.627 ns of skew came from the per-pin clock buffers,
which the resized drive buffers made unneeded.

What is open
------------

- Setup at slow (-0.181 ns in r26's sign-off run, -0.304 ns in r27's). Next: keep the ECO's ``repair_design``
  from buffering for antenna diodes (sign-off does not count them as fanout), so that the rounds stop deepening
  the gate-copy enable trees, and give the setup resizing a margin for the wire that its new nets will get (it
  keeps 0.05 ns; the rounds lost 0.18 to 0.30 ns once routed). Judge it on r26's detailed route (``make gds``
  reruns only the ECO, final and GDS stages).
- Hold -0.0016 ns at fast from the port scan_in[2] in r27's sign-off run.
- r26's hold (-0.008 ns at fast), two SRAM address slews and one antenna net; r27's sign-off run reads none of
  them.
- The drc ``tool:`` row (NW.b1 inside the SRAMs), the views, correlation and two-copy top on the new database,
  and the release run.
