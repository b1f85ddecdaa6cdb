Run r05: placement of the committed flow with the mass unit's pass-flag register
================================================================================

The CI run of commit 87bcc8d, on a clean checkout, rebuilt synthesis through placement with the r02 flow
and the one RTL change kept from r04 (the mass unit's own copy of the pass flag):

.. code-block:: text

   Design area 2522240 um^2 52% utilization.
   verdict: pass  func slack summary setup_wns -1.318 setup_tns -231.283 hold_wns -0.698 hold_tns -201.591
   verdict: pass  shift slack summary setup_wns 23.812 setup_tns 0.000 hold_wns -0.698 hold_tns -201.799
   check: pass  placed utilization 51.52% lies within 41% to 53%

.. list-table::
   :header-rows: 1

   * - Run
     - WNS func (ns)
     - TNS func (ns)
     - Hold WNS (ns)
     - Utilization
   * - r02
     - -1.545
     - -230.6
     - -0.695
     - 51.5%
   * - r05
     - -1.318
     - -231.3
     - -0.698
     - 51.5%

The mass unit's path from the scheduler's pass flag is gone from the worst list. The worst path is now
inside the candidate builder, from ``u_builder/record_q[80]`` to ``u_builder/py_magnitude[10]``, and the
other misses of r02 (registers, chain merge, pair queue, Lambda store) remain, with TNS unchanged. The
-0.36 ns goal is still missed. Global routing, the clock tree and the fast corner were not run.
