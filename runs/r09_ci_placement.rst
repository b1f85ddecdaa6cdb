Run r09: CI placement after the scheduler-to-builder fix
========================================================

Run r08 placed the committed flow at -0.429 ns, with the worst path from ``u_scheduler/bank_select`` to
``u_builder/current[4]``. Reading that path showed two loads on it: ``bank_select`` drove the 128 selects of the
bank read-data mux through three fan-out buffers (1.10 ns), and the event start it decides reached the
builder's clear of ``current`` across the lane region. Commit 1f44917 gives the read-data mux a select register
of its own, which toggles with ``bank_select``, and has the builder clear its counts one cycle after the event
start from a local register. The bench passes with the same figures (event period 5,260 cycles, chain
pass-through 3 cycles), and two new assertions check that the selects agree and that the builder is idle at
each start.

With the new netlist, global placement at eight threads stopped on its divergence check (GPL-0307) while an
SRAM channel region still overflowed. Commit 5628b75 bounds the placer's step (``-max_phi_coef 1.03``), and
adds the port buffers at the scan stage, which runs after this measurement.

The CI run of commit 10e75ee, on a clean checkout with an empty home folder, rebuilt synthesis through
placement:

.. code-block:: text

   Design area 2613428 um^2 49% utilization.
   verdict: pass  func slack summary setup_wns -0.063 setup_tns -0.212 hold_wns -0.703 hold_tns -202.640
   verdict: pass  shift slack summary setup_wns 25.603 setup_tns 0.000 hold_wns -0.703 hold_tns -202.848
   check: pass  placed utilization 49.43% lies within 41% to 53%
   5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path
     - WNS func (ns)
     - TNS func (ns)
   * - r08
     - ``u_scheduler/bank_select`` to ``u_builder/current[4]``
     - -0.429
     - -7.20
   * - r09
     - ``u_builder/operand_b[2]`` to a partial product of the builder's multiplier
     - -0.063
     - -0.21

The worst path of r09 was read from a placement made outside CI with the same netlist, flow and thread
count, which gave the same slack to the picosecond. The placed slow-corner WNS is now within the -0.36 ns goal. Hold before the clock tree is shown for
completeness only. The CI run took 43 minutes, longer than usual, because a routing run shared the machine.
