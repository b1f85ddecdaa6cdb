Run r01: first synthesis and the lane count
===========================================

Both lane options were synthesized from the RTL of commit 30c383a with the flow's synthesis settings
(ORFS, ``ABC_AREA = 1``, hierarchical, the IHP typical view for mapping). The two-lane netlist is the flow's
own (``make synth``), and the three-lane netlist comes from a copy of the RTL with ``LANES`` = 3
(``make synth-lanes3``). Lines from each ``synth_stat.txt``:

.. code-block:: text

   LANES = 2:  103662 2.09E+06 bonito_hcf
               Chip area for top module '\bonito_hcf': 2087691.040200
   LANES = 3:  133597 2.47E+06 bonito_hcf
               Chip area for top module '\bonito_hcf': 2467226.514000

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Buffers and ties
     - Cells without them
     - Flip-flops
     - Standard-cell area (um\ :sup:`2`)
   * - 2
     - 103,662
     - 6,382
     - 97,274
     - 16,219
     - 1,614,000
   * - 3
     - 133,597
     - 7,792
     - 125,799
     - 18,881
     - 1,993,500

The area includes the six SRAMs' 473,700 um\ :sup:`2` in the chip area and excludes it in the last column.

Two lanes are nearer the 33,000 cells first planned, so ``LANES`` stays 2. Both options lie far above that
plan. A lane measures about 28,000 cells on its own, of which its ten multipliers take about 2,700 each
(17 by 17 bits, three pipeline stages, about 150 flip-flops each). Every IHP flip-flop has a reset pin, and a
sixth of all cells are flip-flops. The specification's planned size was corrected to about 100,000 cells.
The sign-off limit of the macro allows 1.5 times 66,000, which is 99,000 cells without buffers and ties, so
the two-lane netlist passes it with 1.7% to spare.

An earlier synthesis of the first integrated RTL gave 116,177 cells (109,650 without buffers and ties).
Squares that form each digit product once and a narrower builder datapath brought it to the figure above.
The lane count was not changed to reach either limit.
