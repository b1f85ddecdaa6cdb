Run r02: first placement on the designed floorplan
==================================================

The two-lane netlist of r01 was placed with ``make place`` (commit 32407cd, 8 threads). The floorplan sizes
the core from the synthesized area with scan flops (1,894,466 um\ :sup:`2`) plus 20% for the clock tree,
hold buffers and repair, and the six SRAMs, at 56% and an aspect of 1.25:

.. code-block:: text

   floorplan: cells 1894466 um2 with scan flops, planned 2273359 um2
   floorplan: SRAM area 473700 um2, core 1980.96 x 2475.90 um
   floorplan: SRAM column 110.34 to 894.82 um across, down to 1530.90 um
   Design area 2524036 um^2 51% utilization.

The core is 4.9 mm\ :sup:`2`, against the first plan's 2.95 mm\ :sup:`2`, because the design is three times
the planned size (r01). The outline is not frozen yet.

Regions
-------

Each lane is fenced in its half of the band below the SRAM column, sized at 65% local density, and each
SRAM channel holds only its own registers. The control units, loader, result buffer and chain merge are
free. The picture (``doc/images/placed.png``) shows the free units spread over the whole control region
north-east of the column and the whole south half below the lanes, so the scheduler, the pair queue and
the mass unit sit up to a millimetre from the lanes that they feed. The placer's final weighted congestion
was 1.14. Global routing was not run, so no overflow figure exists yet.

Timing
------

.. code-block:: text

   setup_wns -1.545   setup_tns -230.625   (func)
   setup_wns 24.754                        (shift)

The worst endpoints, grouped by unit (slack below -0.2 ns):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ns)
     - Worst path starts at
   * - Mass unit
     - 7
     - -1.55
     - ``u_scheduler/xi_pass``
   * - Registers
     - 165
     - -1.54
     - ``u_axi_slave/req_addr[4]`` (``aclk`` to ``clk``)
   * - Chain merge
     - 24
     - -1.49
     - ``u_result_buffer/read_pointer[1]``
   * - Candidate builder
     - 35
     - -1.42
     - ``u_scheduler/bank_select``
   * - Pair queue
     - 33
     - -1.29
     - ``u_scheduler/advance``
   * - Lambda store
     - 7
     - -1.28
     - ``u_lambda_store/output_index[1]``
   * - Scheduler
     - 21
     - -0.92
     - ``u_scheduler/bank_select``
   * - Lanes
     - 18
     - -0.69
     - ``g_lane[1].u_lane/dx[1]`` and ``u_scheduler/slot_full``

The worst path runs from the scheduler's ``xi_pass`` register through a buffered fan-out of 1.9 ns into
the mass unit's 18-bit input adder, whose last gate (``sg13g2_xnor2_1``) drives 0.18 pF of wire with a
2.33 ns slew to ``u_mass_unit/py[16]``. Most other misses have the same form: a control register of one
unit drives a wide datapath of another unit placed far away. The multipliers themselves meet the period.

Diagnosis and next step
-----------------------

The miss is mostly distance, not logic depth. The next run must place the control units that feed the
lanes (scheduler, pair queue, mass unit) in regions beside the lanes, keep the result buffer and chain
merge in the chain strip, and register local copies of the pass flag and the bank select in the units
that fan them out, which the specification allows because both are stable for a whole pass. The target is
-0.36 ns. Timing-driven global placement crashed in the resizer (RSZ-2008), so it is off, and
``repair_design`` and ``repair_timing`` run without ``sg13g2_buf_1``, ``sg13g2_buf_2`` and the delay
cells, whose fan-out trees took over 1 ns a stage at the slow corner.

Not checked in this run: global routing, the clock tree, IR drop, and timing at the fast corner.
