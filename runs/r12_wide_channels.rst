Run r12: taller SRAM channels, stopped at global route
======================================================

Run r12 tried the change that the r10 record asked for at the SRAM channel mouths. It built commit 33695fe
(frozen outline, 2,081.76 x 2,600.64 um core) at eight threads from the CI synthesis, with the channel heights
raised from 50, 70, 50, 50, 50 and 50 um to 80, 100, 80, 80, 80 and 80 um (``channel_height_um`` in the flow
settings). The change was not committed.

Result
------

The column grew by 180 um and now ends at 1,474 um, so the two lane regions below it moved south by the same
distance. Every stage up to global route read worse than r10, and the repair at global route stopped in the
global router.

.. code-block:: text

   floorplan: SRAM column 110.34 to 894.82 um across, down to 1474.20 um
   cts: clk insertion delay 3.900 ns, earliest 3.043 ns, skew 0.857 ns, mean 3.374 ns over 16574 pins
   cts: final: slow  setup WNS -1.460 TNS -85.3  hold WNS 0.000 TNS 0.0
   route: before repair: slow  setup WNS -2.606 TNS -575.7  hold WNS -0.596 TNS -22.9
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (151, 360) usage=65535 limit=2800

.. list-table::
   :header-rows: 1

   * - Reading, slow corner
     - r10
     - r12
   * - Tree stage insertion delay / skew (ns)
     - 3.373 / 0.542
     - 3.900 / 0.857
   * - Setup WNS after the tree stage (ns)
     - -0.857
     - -1.460
   * - Extra global-route iterations to reach no overflow
     - 15
     - 21
   * - Global-route usage / wire length
     - 28.0% / 10.26 m
     - 32.8% / 12.01 m
   * - Setup WNS on the first global routes (ns)
     - -1.497
     - -2.606

The global router's usage of 65,535 on one edge is an unsigned count gone below zero in its incremental
mode, met while the hold repair rerouted its changes. The edge lies at the east mouth of a channel.

Conclusion
----------

Taller channels cost more wire than they save, because the lanes, which hold most of the logic, move away
from the SRAMs. Both the outline and the channels changed from r10, so the 17% of added wire cannot be laid
on the channels alone. The next pass keeps the r10 channels and must instead relieve the mouths without
moving the column, for example with partial placement blockages at the mouths or fewer repair buffers there,
and it must avoid the incremental global route that failed here and overflowed in r10.
