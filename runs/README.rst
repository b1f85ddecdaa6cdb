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
scan database.
