Run r04: regions for the control units
======================================

The netlist was resynthesized with one RTL change and placed with ``make place check-place check-floorplan``
(on commit 77f4b81 with uncommitted changes to ``flow/place.tcl`` and ``rtl/bonito_mass_unit.sv``, 8 threads).
The change in cell area moved the outline by a few microns:

.. code-block:: text

   floorplan: cells 1894096 um2 with scan flops, planned 2272915 um2
   floorplan: SRAM area 473700 um2, core 1980.48 x 2472.12 um
   floorplan: SRAM column 110.34 to 894.82 um across, down to 1527.12 um
   Design area 2529049 um^2 52% utilization.

The run is a step back. The func WNS went from -1.545 ns to -3.192 ns. The control band and the pass-flag
copy did what they were meant to do, but the full-width chain strip and the lower lanes stretched the result
buffer, the chain merge and the loader.

Fixes in this run
-----------------

In r02 the worst path ran from the scheduler's ``xi_pass`` through 2.2 ns of buffered fan-out into the mass
unit's input adders. The mass unit now registers its own copy of the pass flag and uses it for the operand
scaling and for the pass bit that travels with each pair. The copy lags ``xi_pass`` by one cycle. This cannot
change any result, because ``xi_pass`` changes only in the scheduler's idle and Lambda-drain states. At
those times the pair queue and the mass unit are empty, and the next pair arrives several cycles later.
All eight bench runs still pass (``workload`` prints ``FIGURE event_cycles 5259``, as before).

``flow/place.tcl`` fences the remaining units by instance name, with each region sized from the unit's own
synthesized area at 65% density:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Box (um)
     - Cell area (um\ :sup:`2`)
   * - Control band, west
     - Scheduler
     - 20.1 1233.6 to 775.6 1517.1
     - 139,177
   * - Control band, middle
     - Pair queue
     - 775.6 1233.6 to 1255.6 1517.1
     - 88,376
   * - Control band, east
     - Mass unit
     - 1255.6 1233.6 to 1978.0 1517.1
     - 133,093
   * - Lanes
     - Lane 0, lane 1
     - 20.1 626.4 to 970.3 1223.6, 1030.3 626.4 to 1980.6 1223.6
     - 368,260 each
   * - North strip
     - AXI slave, registers, reset control
     - 904.8 2389.0 to 1980.6 2483.5
     - 65,010
   * - Lambda store
     - Lambda store logic
     - 904.8 2037.4 to 1980.6 2389.0
     - 243,585
   * - Builder
     - Candidate builder
     - 904.8 1527.1 to 1980.6 1863.5
     - 234,691
   * - Chain strip
     - Result buffer, chain merge
     - 20.1 11.3 to 1980.6 200.3
     - 240,158

The scheduler, the pair queue and the mass unit (370,000 um\ :sup:`2`) do not fit east of the column at 65%
together with the builder, the Lambda store logic and the north strip. The control band was therefore put
between the column and the lanes, which moved the lanes 297 um south. This departs from the region table in
*Bonito-HCF specification*, Floorplan and clocking, which places the lanes right below the column and the
pair queue and mass unit east of it.

Timing
------

.. code-block:: text

   setup_wns -3.192   setup_tns -487.767   (func)
   setup_wns 24.636                        (shift)
   repair_timing: WNS -5.809 before, -1.800 after (flow constraints), 1110 endpoints left
   Routability final weighted congestion: 1.3016

Endpoints below -0.2 ns in mode ``func``, grouped by the endpoint's unit (818 endpoints in all):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ns)
     - Worst path starts at
   * - Loader
     - 106
     - -3.19
     - ``u_loader/pions[6]``
   * - Chain merge
     - 39
     - -1.92
     - ``u_result_buffer/read_pointer[1]``
   * - Registers
     - 16
     - -1.90
     - ``u_result_buffer/almost_full``
   * - Candidate builder
     - 34
     - -1.49
     - ``u_scheduler/bank_select``
   * - Scheduler
     - 19
     - -1.32
     - ``u_builder/current[0]``
   * - Result buffer
     - 596
     - -0.95
     - ``u_result_buffer/almost_full``
   * - Lanes
     - 4
     - -0.43
     - ``g_lane[0].u_lane/dtx[3]``
   * - Pair queue
     - 4
     - -0.22
     - ``u_result_buffer/almost_full``

The mass unit no longer appears, the lanes improved from -0.69 to -0.43 ns, and the pair queue from -1.29 to
-0.22 ns. The Lambda store logic has no endpoint below -0.2 ns.

Diagnosis
---------

The worst path is inside the loader. Its counter ``pions[6]`` drives 0.22 pF with a 1.10 ns slew, and the last
gate before it drives 0.17 pF with a 2.16 ns slew. The loader was left free and now reaches from the track
pins at the south edge to the bank channels' west mouths across the lower lane band. A tenth of its cells end
above y = 1225 um, against a median of 435 um.

The chain strip spans the full core width and is only 189 um high, so the result buffer and the chain merge
were spread over 1.3 to 1.6 mm of x (10th to 90th percentile). The read pointer to merge data path now crosses
that width. The result buffer's ``almost_full`` goes north through the scheduler's logic in the west of the
band, about 1,100 um away, and returns into the result buffer's write select. The loop crosses the lanes
twice. The same signal stops the mass unit and feeds the ``XIS`` counter in the north strip. That counter adds
its increment into a 32-bit sum, so the wire and the carry chain are in series.

The bank select path to the builder is as long as before. The scheduler's read-data multiplexer now sits in
the west of the band, and the builder east of the column.

Next step
---------

Shape the chain strip as the specification describes: a compact block for the merge and result buffer in the
middle of the south edge, with only the chain port registers at the two edges. Fence the loader under the
track pins and in the write corridor. Bring the scheduler's end-of-event handshake and the result buffer
closer, or register ``almost_full`` where the result buffer's margin allows a cycle of lag. In the registers,
count with ``counter_value + 1`` under the clock gate, which is equivalent in functional mode because the gate
opens only on a clear, an increment or reset. The increment then reaches only the gate's enable. A bank-select
copy for the read-data multiplexer in the builder was not made, because synthesis merges a register with an
identical next state into the original.

Comparison
----------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS func (ns)
     - TNS func (ns)
     - Hold WNS (ns)
     - Utilization
     - Placer congestion
   * - r02
     - -1.545
     - -230.6
     - -0.695
     - 51% (2,524,036 um\ :sup:`2`)
     - 1.14
   * - r04
     - -3.192
     - -487.8
     - -0.703
     - 52% (2,529,049 um\ :sup:`2`)
     - 1.30

``make check-place`` and ``make check-floorplan`` pass (placement legal, both grids connected, every channel
fenced and clean, 16,220 scan flops). The target of -0.36 ns was not met. Not checked in this run: global
routing, the clock tree, IR drop and timing at the fast corner.

Outcome
-------

The fences of this run were taken out of ``flow/place.tcl`` again, so the flow places as in r02. The mass
unit's copy of the pass flag was kept, with an assertion in the mass unit that the copy equals the flag of
every pair that enters (it held in all eight bench runs). The committed flow with this one RTL change was placed
in r05.
