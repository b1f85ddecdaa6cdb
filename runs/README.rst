Bonito-HCF run records
======================

Each run that decided something has a short record beside this table. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.21 ns setup uncertainty, with ideal clocks and parasitics estimated
from placement, in mode ``func`` unless a row says otherwise. Hold before the clock tree is shown for
completeness only. "Not run" means the run did not reach that measurement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - 30c383a
     - Synthesis, two and three lanes
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.614 mm\ :sup:`2` of cells (two lanes)
   * - r02
     - 32407cd
     - Detailed placement
     - -1.545
     - -230.6
     - -0.695
     - global route not run; placer congestion 1.14
     - not run
     - 2.05 mm\ :sup:`2` placed cells, 51.5% of a 1,981 x 2,476 um core
   * - r03
     - 32407cd
     - RTL bench, coverage and mutants
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable

   * - r04
     - 77f4b81 with fences for every unit
     - Detailed placement
     - -3.192
     - -487.8
     - -0.703
     - global route not run; placer congestion 1.30
     - not run
     - 52% of a 1,980 x 2,472 um core
   * - r05
     - 87bcc8d
     - Detailed placement (CI run)
     - -1.318
     - -231.3
     - -0.698
     - global route not run
     - not run
     - 2.52 mm\ :sup:`2` design area, 51.5% placed utilization
   * - r06
     - 7eeddd9
     - Detailed placement
     - -0.161
     - -1.28
     - -0.693
     - global route not run
     - not run
     - 2.62 mm\ :sup:`2` design area, 52.95% placed utilization
   * - r07
     - 794b541 (placement of r06)
     - Detailed route and GDS, sign-off without function and decks
     - -3.168
     - -57.0
     - -0.557
     - 0
     - 0 router violations; kit's deck clean but for NW.b1 markers inside the SRAMs (see record)
     - 2.48 mm\ :sup:`2` cells, 59.7% of a 1,990 x 2,487 um core
   * - r08
     - 03b3bf7
     - Detailed placement (CI run)
     - -0.429
     - -7.20
     - -0.694
     - global route not run
     - not run
     - 2.63 mm\ :sup:`2` design area, 49.66% of a 2,057 x 2,570 um core
   * - r09
     - 10e75ee
     - Detailed placement (CI run)
     - -0.063
     - -0.21
     - -0.703
     - global route not run
     - not run
     - 2.61 mm\ :sup:`2` design area, 49.43% of a 2,057 x 2,570 um core
   * - r10
     - b12a516 (RTL e9a371e at sign-off)
     - Detailed route and GDS, whole sign-off run, no ECO
     - -5.034
     - see record
     - -0.712
     - 0
     - 0 router violations; kit's deck clean but for NW.b1 markers inside the SRAMs (see record)
     - 2.56 mm\ :sup:`2` of standard cells, 57% of a 2,057 x 2,570 um core
   * - r11
     - 59ffd9b
     - Detailed placement on the frozen outline (CI run)
     - -0.232
     - -1.58
     - -0.702
     - global route not run
     - not run
     - 48.27% of a 2,082 x 2,601 um core
   * - r12
     - 33695fe with taller SRAM channels, not committed
     - Global route, stopped in the repair (GRT-0229)
     - -2.606 on the first global routes
     - -575.7
     - -0.596
     - 0 after 21 extra iterations
     - not run
     - 32.8% global-route usage, 12.01 m of wire (r10: 28.0%, 10.26 m)
   * - r13
     - 46f9b15 (RTL e9a371e)
     - Detailed route, ECO and GDS, whole sign-off run
     - -3.016
     - -70.9
     - -0.032
     - 0 after 17 extra iterations
     - 0 router violations; see record
     - 56% of a 2,082 x 2,601 um core after global route
   * - r14
     - patch on d924dc7, on the r13 detailed route
     - Trial of setup repair by resizing in the ECO stage; detailed route stopped
     - -1.101 on the old wires (-3.066 before)
     - -7.9 on the old wires
     - 0.000 on the old wires
     - not applicable
     - did not converge (110,470 markers in the first iteration)
     - 796 new or resized cells
   * - r15
     - patch on fe67dcd (placement), from the r13 power grid
     - Trial of the lanes hung lower; first global route, before repair
     - -1.640 (r13 -1.299 by the same probe)
     - -120.1
     - -0.398 (fast)
     - 0 (no congestion report)
     - not run
     - 48% placed utilization
   * - r16
     - fe67dcd, lane multiplier alone
     - Synthesis and timing of one multiplier without wires
     - +4.04 (2.89 ns worst register-to-register path, 26 gates)
     - 0
     - not run
     - not applicable
     - not applicable
     - 33,884 um\ :sup:`2` of cells
   * - r17
     - patch on 92796b5 (placement, trial d), from the r13 power grid
     - Trials of timing-driven global placement; tree stage
     - -1.372 at the tree stage's end (r13 -0.655); -0.08 after placement (r13 -0.20)
     - -35.2 at the tree stage's end (r13 -11.7)
     - -0.216 (fast)
     - not run
     - not run
     - 50% placed utilization (2,692,358 um\ :sup:`2`)
   * - r18
     - flow of the r18 record (bf02708 with its changes), from the r13 tree database
     - Global route with the corrected wire estimate
     - -3.229 at the stage's end (r13 -1.055 with the platform's figures)
     - -131.0
     - -0.157 (fast)
     - 0
     - not run
     - 56% of the core after repair (3,051,872 um\ :sup:`2` with the SRAMs)
   * - r19
     - r18 with the r15 placement, from the r13 power grid
     - Placement, tree and global route; stopped in the stage's antenna repair
     - -2.177 before repair, -2.802 after its incremental route
     - -190.2 after repair
     - -0.012 (fast, after repair)
     - congestion after the incremental route (GRT-0115)
     - not run
     - 48% placed utilization
   * - r13b
     - 8750e5b, ECO stage and on from the r13 detailed route
     - ECO, final, GDS and a whole ``signoff run`` (described in the r18 record)
     - -3.037 (sign-off, slow)
     - -70.2 (sign-off)
     - -0.013 (fast)
     - 0; 0 router violations; 0 antenna nets
     - 1,040 NW.b1 markers inside the SRAMs (``tool:`` row); others clean
     - 2,580,360 um\ :sup:`2` of cells
   * - r20b
     - r18 with both lane fences at 50% density, 60 um under the SRAM column
     - Placement, tree and global route; stopped in setup repair (GRT-0229)
     - -1.828 before repair; -0.829 at the tree stage's end; -0.43 after placement
     - -319.8 before repair
     - -1.024 before repair
     - none before repair
     - not run
     - 48% placed utilization
   * - r21
     - 6b1773f, from the r13 power grid
     - Placement to GDS, and a ``signoff run --only`` of the timing and layout groups
     - -0.180 (sign-off, slow); -0.570 after detailed route, extracted; -1.049 at global route's end
     - -2.37 (sign-off)
     - met (sign-off, worst +0.028)
     - 0; 0 router violations; 0 antenna nets; 10 open ECO clock-buffer nets
     - not run
     - 57% of the core with the SRAMs after global route (3,059,353 um\ :sup:`2`)
   * - r21c
     - 0f1b586, ECO stage and on from the r21 detailed route, first ECO round only
     - ECO (routed again in full), final, GDS and a whole ``signoff run`` (described in the r21 record)
     - -0.207 (sign-off, slow, 8 endpoints)
     - -0.90 (sign-off)
     - -0.024 (fast, one endpoint)
     - 0; 0 router violations; 41 antenna nets; 0 open nets
     - 1,040 NW.b1 markers inside the SRAMs (``tool:`` row); others clean
     - 2,593,770 um\ :sup:`2` of cells (56.7%)
   * - r22
     - 6b1773f tree stage, three trials from the r21 scan database (t1 to t3)
     - Tree stage; t2 also through global route
     - -0.879 at the tree stage's end with every clock gate split into copies of eight (t2; r21 -0.902); -1.003 at
       global route's end (t2; r21 -1.049)
     - -33.3 (t2, tree stage); -63.1 (t2, global route)
     - met at the tree stage; -0.198 at fast at global route's end (t2)
     - 0 (t2)
     - not run
     - not measured
   * - r23
     - 2536095 tree stage and global route, from the r21 scan database (t1, t2)
     - Detailed route (t1 and t2), no ECO stage
     - -0.462 at global route's end (t2; t1 -0.606)
     - -21.3 (t2, global route)
     - met at global route (both trials)
     - 0
     - 0 router violations
     - not measured
   * - r24
     - 7dab4a0 to global route, 0cb7e95 from detailed route; ``make`` from an empty build folder
     - GDS, whole sign-off run
     - -0.254 (sign-off, 5 endpoints)
     - -0.52 (sign-off)
     - +0.017 (fast), met in both modes
     - 0; 0 router violations; 0 antenna nets
     - 1,040 NW.b1 markers inside the SRAMs (``tool:`` row); others clean
     - 2,593,059 um\ :sup:`2` of cells
   * - r25
     - d096fda, ``make`` from an empty build folder, with the designed clock distribution; ECO, final and GDS at
       f7097db
     - GDS; no sign-off run
     - -0.463 at global route's end (2.424 ns insertion, 0.382 ns skew at the tree stage; 2.535 ns and 0.571 ns
       on the detailed route); -0.097 after the ECO stage, whose second round fell back to a full route
     - -0.4 after the ECO stage
     - -0.032 at fast after the ECO stage
     - 0; 0 router violations; 1 slew and 2 load misses after the ECO stage
     - not run
     - not measured
   * - r25b
     - r25's build folder to the detailed route; ECO, final and GDS at 5d313d8 (tree equal to 8fd3e12)
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - -0.068 (sign-off, 5 endpoints)
     - -0.27 (sign-off)
     - met in both modes at every corner
     - 0; 0 router violations; 0 antenna nets; 35 clock nets left open by the ECO's incremental route
     - 1,040 NW.b1 markers inside the SRAMs (``tool:`` row); 47 Min. area markers on Metal4 and Metal5 at the
       open clock nets' stubs
     - 2,433,932 um\ :sup:`2` of cells
   * - r26
     - 5470470, ``make droute`` from an empty build folder on a new machine; ECO, final and GDS at 7d34db9, every
       ECO round routed in full
     - GDS; sign-off ``--only`` routing, lvs, parasitics, slack, antenna, electrical and clocks
     - -0.181 (sign-off, 7 endpoints)
     - -0.39 (sign-off)
     - -0.008 at fast (sign-off, 2 SRAM data inputs)
     - 0; 0 router violations; no open net (routing, LVS, parasitics passed); 1 antenna net; 2 SRAM address slews
     - not run
     - not measured
   * - r27
     - r26's build folder to the detailed route; ECO, final and GDS with the flow of c99939a (first round in full,
       later rounds incremental, three rounds)
     - GDS, whole sign-off run (SIGNOFF OPEN, 27 groups passed)
     - -0.304 (sign-off, 13 endpoints)
     - -2.30 (sign-off)
     - -0.0016 at fast (sign-off, from the port scan_in[2])
     - 0; 0 router violations; no open net; no antenna net, slew or load miss
     - 1,040 NW.b1 markers inside the SRAMs (``tool:`` row), no other marker
     - 2,434,087 um\ :sup:`2` of cells
   * - r28a
     - r27's build folder to the detailed route; ECO with the flow of ec758f4 (constraints read after the
       extraction, diode-only fanout nets held, slow stages strengthened)
     - ECO round 3, stopped in ``repair_design`` (RSZ-0074); the database was deleted
     - +0.102 (ECO, after rounds 1 and 2)
     - 0 (ECO)
     - -0.008 at fast (ECO, after round 2)
     - 0; 0 router violations; no antenna net, slew or load miss after round 2
     - not run
     - not run
   * - r28b
     - r27's build folder to the detailed route; ECO, final and GDS with the flow of 680dafb (hold repair aimed
       at 0.06 ns, three rounds)
     - GDS, whole sign-off run (SIGNOFF OPEN, 28 groups passed, drc open on its ``tool:`` row; a first run read SIGNOFF FAIL only on the stale pending row of r27's slack)
     - +0.131 (sign-off)
     - 0 (sign-off)
     - +0.0146 at fast (sign-off, at an SRAM data input)
     - 0; 0 router violations; no open net; no antenna net, slew or load miss
     - 1,040 NW.b1 markers inside the SRAMs (``tool:`` row), no other marker
     - 2,431,869 um\ :sup:`2` of cells
   * - r29
     - ``make gds`` from a clean checkout of ecc1c5f into an empty build folder, on a machine with no earlier build
     - GDS, whole sign-off run (SIGNOFF OPEN, 28 groups passed, drc open on its ``tool:`` row), own checks, views, test top
     - +0.131 (sign-off)
     - 0 (sign-off)
     - +0.0145 at fast (sign-off, at an SRAM data input; 0.014548 in the figures, as in r28b)
     - 0; 0 router violations; no open net; no antenna net, slew or load miss
     - 1,040 NW.b1 markers inside the SRAMs (``tool:`` row), no other marker
     - 2,431,869 um\ :sup:`2` of cells

The records beside this table are titled by run: r01 first synthesis, r02 first placement, r03 function
checks, r04 fenced placement (a step back, whose fences were taken out again), r05 the placement of
the committed flow, r06 the placement with the control paths registered and slews bounded, r07 the first pass to GDS, r08
the CI placement of the committed flow, r09 the CI placement after the scheduler-to-builder fix, r10 the
second pass to GDS with its whole sign-off runs, r11 the CI placement on the frozen outline (described in
the r10 record), r12 the trial of taller SRAM channels, which was not adopted, and r13 the third pass to GDS, the first with
the ECO stage, with its sign-off runs and the pair's stopped whole runs, r14 the trial of setup repair by
resizing in the ECO stage, r15 the trial of the lanes hung lower, neither adopted,
r16 the lane multiplier synthesized and timed alone (described in the r15 record), r17 the trials of
timing-driven global placement, not adopted, and r18 the wire estimate corrected to the extraction, with r19
and r20, the lane fences judged again with it (described in the r18 record; r20a stopped in legalization), and
r21 the corrected estimate from placement on with the r20b fences, which the flow adopts, with r21c, r21's route
through the ECO stage with setup resizing (described in the r21 record), and r22 the clock tree trials on r21's
scan database. r23 is the designed clock distribution (trunk, H-tree and wide rule) on r21's scan database, and
r24 the clean build to GDS with the flow's constraints corrected, the scan tails on reset flops, every clock gate
split into copies of eight and the ECO stage's antenna fixes, with r25, the first build with the designed
distribution (described in the r24 record). r25 and r25b take that build through the ECO stage, and r25b
through a whole sign-off run (``r25_eco_clock_opens.rst``). r26 and r27 are the ECO stage that routes in full,
which keeps the wide-rule clock nets whole (``r26_full_route_eco.rst``), and r28 the ECO stage that converges
on setup (``r28_eco_convergence.rst``). r29 builds the macro from a clean checkout and reproduces r28b
(``r29_clean_checkout.rst``). Records of single checks stand beside them:
``reset_x_check.rst``, ``grid_sources.rst``, ``eco_antenna_slew.rst`` and ``mutant_survivors.rst``.


Status notes up to run r22
--------------------------

The notes below stood in the project's front page until run r24. They keep the figures of each run as it
was then.

Status: not signed off. RTL frozen at commit e9a371e. The block has been routed to GDS four times (r07,
r10, r13, r21), and r21c is r21's route through the newer ECO stage. Run r13 (flow of commit 46f9b15) is the first full pass with the ECO stage, rebuilt from synthesis.
Its whole ``signoff run`` (sign-off configuration of commit 364ba58) ended in SIGNOFF OPEN: every failure is on
the pending list. It passes function, coverage, mutants, equivalence, crossings, the grid, IR drop, power,
routing, LVS and gate-level simulation. Open are setup (-3.02 ns at slow, 114 endpoints), hold (-0.032 ns at
fast, one SRAM address), slews and read-data loads, port register skew and clock slew on ten pins, 11 antenna
nets, and DRC. DRC passes its main and extra rule sets and fails only on the NW.b1 markers inside the kit's
SRAMs, which the check strips of their taps, as in r10, so that item is a ``tool:`` row and the project's own
well-rule check stands in (no marker on the r13 GDS).

Run r18 corrected the flow's wire estimate from global route on (Metal5 fitted to the extraction, sign-off's
corner scales), so that global route now reads about the miss that sign-off reads; the ECO stage reads
sign-off's scaled extraction and repairs antennas again after its own route, which on the r13 detailed route
left no antenna net and -0.013 ns of hold. That ECO database, taken through the final stage and the GDS (r13b),
had a whole ``signoff run`` of its own (commit 8750e5b, ``runs/r13/signoff_r13b_excerpt.txt``): antennas now pass,
hold is -0.013 ns on three SRAM address pins, slews and loads are fewer (45 and 22 pins at slow), setup is
unchanged (-3.04 ns), and the NW.b1 ``tool:`` row reads the same 1,040 markers. Its verdict was SIGNOFF FAIL only
because the antenna row on the pending list was stale, and that row is removed.

Run r21 (``runs/r21_corrected_placement.rst``, flow of commit 6b1773f, from the r13 power grid) gives placement and
the tree stage the corrected wire estimate as well, hangs both lanes 60 um under the SRAM column at 50% density,
brackets only the legalization after the global-route repairs in an incremental route, and repairs in up to two
ECO rounds. A ``signoff run --only`` of its timing and layout groups (``runs/r21/signoff_timing_excerpt.txt``) read
setup -0.180 ns at slow on 26 endpoints, against -3.037 ns on 113 for r13b, with hold, port skew and clock slew
met, 8 slews and 3 loads over their limits, and ten of the ECO stage's new clock-buffer nets only partly routed.

Run r21c took r21's detailed route through the ECO stage of commit 0f1b586, which opens its incremental route
before its clock buffers, resizes for setup on the extraction and strengthens the drivers of the slews and loads
that ``repair_design`` leaves. Its second round was stopped for time, and the first round's database, which the
stage had routed again in full after an antenna round broke a net, went to the final stage and the GDS. Its
whole ``signoff run`` (configuration of commit dacdab4, ``runs/r21c/signoff_whole_excerpt.txt``) ended in
SIGNOFF FAIL, with 23 groups passed. It passes function, coverage, mutants, equivalence, crossings, the grid, IR drop, power,
LVS, clocks and gate-level simulation. Routing and parasitics failed only because their pending rows, written for
r21's open clock-buffer nets, were stale, and record because its figures were r13's. Both rows are removed and
the figures recorded. Open are setup (-0.207 ns at slow on 8 endpoints,
0.90 ns in all, in the register block's counters), hold (-0.024 ns at fast on one chain port register), 3 slews
at slow, 41 antenna nets, which the full route left because the stage then ran no antenna repair (it does now,
commit 7bf8988), and DRC, whose only markers are the 1,040 NW.b1 markers inside the SRAMs of the ``tool:``
row, as in r10, r13 and r13b.

The two-copy test top was built to GDS on the r13 views, and its whole ``signoff run`` (configuration of commit
92796b5) reached a verdict: SIGNOFF FAIL, with 25 groups passed. Record failed only because its pending row was
stale once the run recorded the pair's figures (the row is now removed), and drc, lvs, sdc and levels are open.
The largest part of the kit's extra DRC rules, which run on the pair's flat GDS whatever its size, was ended by
the out-of-memory killer at 20 GB: three parts at a time need more than the machine's 47 GB, and two at a time
take longer than a session. The five other parts and the main rules report no marker that the run counts. LVS
and levels wait for a whole block run without failures; the sdc item is a ``tool:`` row for a top without
registers. Setup and hold at the pair's ports are met.

Closed:

- *Bonito-HCF specification*, *Bonito-HCF interface* (ports and register map), *Bonito-HCF design review*
  (the review table) and *Bonito-HCF integration notes* (clock pins, resets, abutment, power, views and the
  two-copy test top), all in ``doc/``.
- C reference model and event generator (``model/``), with the cases in ``tests/cases/``.
- The whole RTL at full size (``rtl/``), frozen at commit e9a371e, and the self-checking testbench (``tb/``),
  whose runs pass on the RTL together with the mutant and coverage checks of ``signoff``, in CI.
- Constraints for the ``func`` and ``shift`` modes (``constraints/``), synthesis with ORFS, and the project's own
  floorplan, power-grid, placement, scan, port-buffer, clock-tree, routing, ECO and final stages (``flow/``), with
  the GDS from ``make gds``. Placement met the -0.36 ns goal in CI (runs r09 and r11) and in r13 with the platform's wire figures; with
  the corrected estimate of the current flow it reads -0.44 ns (r21), a goal that is not met. The ECO stage
  ran as part of the flow in r13 and routed its changes to no violation.
- The outline, frozen from the routed area of r10 (2,081.76 x 2,600.64 um).
- The two-copy test top ``bonito_pair`` (RTL, testbench, flow to GDS on routed views, sign-off configuration),
  the view scripts (``make views``, with the macro's CDL netlists), flat timing and the correlation script, and
  the pair's first whole sign-off run to a verdict.
- The project's own checks: four-state reset simulation (``make reset-x``), scan shift through every traced
  chain (``make scan-shift``), clock insertion and skew (``make check-clock``), floorplan and scan targets
  (``make check-floorplan``), and the kit's well rules on the streamed GDS (``make check-wells``), which stands
  in for the sign-off DRC's markers inside the SRAMs, and the kit's full deck run hierarchically on the
  two-copy top (``make check-drc-deep``), which stands in for the pair's sign-off DRC. Each was seen to fail on a
  bad input.

Open (each is listed with its figure in ``signoff/pending``):

- Timing of the routed block. The last whole run (r21c) misses setup by 0.207 ns on 8 endpoints (the register
  block's 32-bit counters, 0.90 ns in all) and hold by 0.024 ns at one chain port register, and has 3 slews over
  their limit at slow. Its first ECO round ended with a full route, which left 41 antenna nets because the stage
  then ran no antenna repair; the stage now repairs antennas after that fallback too, and takes another round
  while antenna nets remain (commit 7bf8988), which has not been through sign-off. r13b, before the corrected
  placement estimate, missed setup by 3.04 ns on 113 endpoints in lane 0.
- Clock insertion delay (3.85 ns at r21's tree stage and 4.17 ns routed in r21c, against the own target of
  2.7 ns) and routed skew (1.30 ns in r21c, against 0.6 ns). The tree builder pads every gate subtree to the
  result buffer's deepest gates (run r22); splitting every clock gate into copies of eight took the tree stage to
  3.66 ns and 0.54 ns in a trial that is not adopted yet.
- DRC of the block reads NW.b1 markers inside the kit's SRAMs, which the check strips of their taps (a ``tool:``
  row). The same well rules on the pair's GDS, where the block's layout holds the SRAMs, read no NW.b1 marker.
  Because of the block's failure, the pair's LVS cannot take the block as clean.
- The pair's DRC did not run to the end, a ``tool:`` row. The check runs the kit's extra rule sets flat over both
  copies, because it counts only the pair's own cells against the 10,000 above which ``extra_rules = false`` may
  leave them out (a run with it set still started them, and was stopped). Three parts at a time held 46.7 GB of
  the 47 GB machine when the largest part was ended (r13 record, fourth whole run), and at two at a time they
  run as one deck, longer than a session. The back-end rules mark 12,288 Metal1 pin edges off the 5 nm grid, all
  on the kit's SRAM pin shapes inside each copy, which the run did not count because its deck run ended in
  error. The project's stand-in, ``make check-drc-deep``, runs the kit's full deck hierarchically with the kit's
  own runner: on the r13 pair it ran to the end in 3 hours 20 minutes and passed, its only markers being the same
  off-grid pin edges inside the kit's SRAM layouts (1,024 in each SRAM master), which it does not count. The pair's LVS and levels wait for a block run without failures; given the macro's CDL
  netlist instead, the LVS check flattens the macro into a 4.6 GB GDS that Magic had not read after 26 minutes.
- The hand-off views, the two-copy test top and its figures are r13's; they have not been rebuilt from r21c.
- The locked size limit states 66,000 planned cells against the specification's corrected 100,000 (see
  *Bonito-HCF specification*, Sizing).

Known weaknesses, not yet fixed:

- Flip-flops without a reset take a tie cell each on their reset pin (15,491 tie cells).
- Timing-driven global placement is off. It stopped in the resizer (RSZ-2008) before r06 and gave a worse WNS
  (-1.27 ns) in a trial on the r05 netlist. With OpenROAD 26Q2 it runs, but in r17 it left the tree stage 0.7 ns
  worse than r13, and it needs the flow's bar on the smallest buffers before global placement and lane fences at
  least 12 um from the core's side edges to legalize.
- Placement results move by up to 0.3 ns of WNS between runs at four and eight threads; the flow pins eight.
  The detailed router of r10 and r13 ran at ten threads (``make droute THREADS=10``), and the ECO stage of r13
  at twelve (``make eco THREADS=12``).
- The pair's bench leaves three of its 30 drawn mutants and two of its 20 control mutants alive in the
  default draw, and two and one with ``--seed 7``. None changes a result. Two only delay internal steps, which
  no port shows at a fixed cycle: the loader's first write after a bank release comes in cycle n + 2 instead
  of n + 1, and a proton-read grant in the Xi pass makes the pion stream wait for the next group's Lambda
  lines (124 cycles more over ``test=vertex``). The others change no port in any legal stimulus. The west
  copy's credit-return register and the scheduler's builder-read pipeline lose their resets, but the shared
  reset holds the credit count while the register clears, and the pipeline empties within four of the eight
  reset cycles. The Lambda store's SRAM read enable held high during a write, and its one-hot select loaded
  in every cycle, change only values that the output register never takes. A drained flag that ignores the
  reads in flight is covered by the flag's other terms, because the last pion slot of a pass always has the
  one before it in the slot, the skid buffer or the delay line. The builder's pion index, reloaded while it
  works, reloads the same FIFO entry.
- Five mutants of the block survive. Four change no port in any bench run: the Lambda store's output register reload, the
  acknowledge toggle's reset by aresetn alone, the divider operand load and the builder's ty clear. The fifth,
  in the pair queue's fill rule, moves only the cycle at which records leave, for which the specification
  sets no bound.
- The four-state reset simulation applies both resets together only. On the stitched netlist, scan_out is
  unknown after reset where a chain ends on a flop without reset, so ``make reset-x`` fails on the r13 routed
  netlist (``scan_out=xxx01xxx`` in all 200 cycles). The scan shift and floorplan checks pass on r13.
- Icarus cannot read the register block's array parameters, so the four-state check reads the RTL through
  Yosys (elaborated, not optimized), which is more pessimistic about unknowns than RTL simulation.
- The RTL's simulation checks wait for each unit's reset. If the three core-reset delay registers start as
  0, 1, 1, the core sees a short reset first, and a check could fire in the short run after it.
- ``make lint`` reports latch warnings from the testbench's clock-gate model, and one SYNCASYNCNET warning.
- The final database carries no extraction, so ``make signoff`` reads the own clock check on it from an
  estimate; the routed clock figures above come from the detailed-routed database and its extraction.
- The figures of r13b come from placement and tree stages that estimated wires with the platform's figures,
  which give Metal5 less than half its extracted capacitance and every corner the nominal one. The flow now
  takes the corrected figures from placement on (r21).
- The ECO stage repairs setup by resizing alone, judged on the old extraction, and cannot buffer for it. Its
  routes can break antenna rules again (11 nets in r13, most of them at its own hold buffers); it runs up to two
  rounds of antenna repair after its detailed route. Its repairs are estimated on the old extraction, and their
  new routes miss again: on the r13 detailed route the first round left -0.301 ns of hold at fast, 45 slew and
  19 load violations on its own extraction (r13c), so the stage repairs in up to two rounds, each from the last
  one's extraction.
- When a detailed route of the ECO stage ends in error, the stage routes every signal net again, which takes
  about as long as the detailed-route stage. In r21c the second antenna round broke the connectivity of the
  ``aresetn`` port net (DRT-0206), and the whole design was routed again.
- ``repair_design`` cannot follow the ECO stage's setup resizing in the same round: on r21's route it stopped with
  RSZ-0074, because the resized pins had left their nets' global routes. The stage's own step that strengthens
  the drivers of the remaining slews and loads stands in for it after the resizing.
- The ECO stage buffers register clock pins whose slew at slow exceeds 0.18 ns. In r21 that put a buffer before
  23 of the west chain port registers, which the tree stage hangs on a short branch of their own, so their
  clock arrives later by that buffer's delay.
- Setup repair at global route lost most of what it gained with r13's placement, because the repaired and
  legalized cells were routed again round the crowded band under the SRAM column (r18: -0.804 ns on the repair's
  own estimate, -3.831 ns after the incremental route). With r21's placement it keeps it (-0.981 ns, then
  -1.049 ns), but the worst endpoints are still in lane 0.
- Lane 0 is placed below the SRAM column, where the SRAMs' data buses cross on Metal5 (60 um lower since r21).
  In r13 its nets detoured there (one 150 um connection of the worst path is routed over about 790 um, as its global-route guides
  already show), and the detailed router could not route a resizing ECO there (r14).
