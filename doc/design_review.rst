Bonito-HCF design review
========================

The plan was reviewed twice by reviewers who had only the requirements and the plan, and each finding
below came with a failing case. The first review's findings are R1 to R20, the second's S1 to S5. Bench runs
are named after their plusargs (``test=dense`` is the run ``+test=dense`` of ``bonito_hcf_tb``). Runs of the
two-copy testbench carry its name (``bonito_pair_tb`` ``test=vertex``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every pair passes. The builder waits for its daughter reads behind the lane enable, which the full
       pair queue has withdrawn, while the queue waits on the builder. Nothing moves.
     - Serious
     - Builder reads go first on the bank port and land in the builder's own register, independent of the
       enable. A 64-entry Lambda FIFO sits in front of the builder.
     - ``test=dense`` (wide-open cuts, with and without a long stretch of no chain credits)
   * - R2
     - The enable falls with a read in the SRAM input register. The SRAM reads again at the frozen edge, so
       one record is lost and the next appears twice.
     - Serious
     - A stall stops new reads, reads in flight land in a skid buffer, and an SRAM is enabled only in a
       cycle that issues a read or write.
     - ``test=dense``, ``test=random``, and the lane assertion that each pion reaches a lane once per group
   * - R3
     - Two lanes of depth 9, 8 protons and 3 pions. A group lasts 5 cycles, so three protons' pairs share
       a lane and take the wrong momentum.
     - Serious
     - Groups are stretched to at least the lane depth (counted in lane advances, see S2).
     - ``test=random`` (1 to 12 pions, 1 to 9 protons)
   * - R4
     - A Lambda decays at z = 20 cm and a primary pion crosses its line at z = 80 cm within the cuts, with a
       mass in the Xi window. The plan accepted an Xi-minus downstream of its own Lambda.
     - Serious
     - The Lambda table keeps each vertex z, and the Xi pass uses the smaller of ZHI and that z.
     - ``test=directed``, first event, and ``bonito_pair_tb`` ``test=vertex`` (a candidate one vz step
       upstream of each of 64 Lambdas and none one step downstream)
   * - R5
     - Two lanes of about 0.64 mm\ :sup:`2` were given a strip of 0.47 mm\ :sup:`2`.
     - Serious
     - Regions sized at about 65% local density, lanes across the full width below the SRAM column.
     - First global placement, its region densities and congestion map in *Bonito-HCF run records*
   * - R6
     - Two lanes synthesize far above the planned size, so the sizing rule picks one lane, which takes about
       10,400 cycles against 5,600.
     - Serious
     - ``LANES`` is chosen between 2 and 3 only, and the planned size is corrected instead.
     - First synthesis cell counts with 2 and 3 lanes, in *Bonito-HCF run records*
   * - R7
     - (a) With ``rst_n`` low alone the slave answered a write that the held register lost. (b) ``aresetn``
       asserted asynchronously during a write tore the captured value.
     - Serious
     - Both resets assert and release on their own clock edge, the ready outputs are low while either
       internal reset is asserted, and accesses cross as request and acknowledge toggles.
     - ``test=reset``, and ``bonito_pair_tb`` ``test=reset`` (each reset alone in mid-traffic in both
       copies)
   * - R8
     - The only Lambda uses the last proton and the last pion, so the Xi pass was skipped and the bank
       released while the builder still had to read it.
     - Minor
     - The Xi pass starts when the mass unit holds no Lambda-pass pair, a group starts when its Lambdas are
       built, and the bank is released when the builder is idle.
     - ``test=directed``, second event
   * - R9
     - A write strobe acts twice in the ``clk`` domain, since an ``aclk`` cycle spans two ``clk`` cycles.
     - Minor
     - Request and acknowledge toggles.
     - ``test=axi`` (write-to-clear counter with increments between accesses)
   * - R10
     - The Lambda line's summed fields need 17 bits.
     - Minor
     - The Lambda line has its own 2 MeV scale, narrowed by truncation toward minus infinity.
     - ``test=directed``, events at the largest energies and momenta
   * - R11
     - The lane's multiplier count was underestimated.
     - Minor
     - Ten multipliers, three of them squares, in the specification.
     - First synthesis cell count
   * - R12
     - The pass-through figure counted records that met a waiting local result.
     - Minor
     - ``FIGURE chain_cycles`` counts only records that meet an empty input FIFO, a credit and no local
       result.
     - ``test=chain``
   * - R13
     - A 5 ns stage cap left too little margin.
     - Minor
     - Stages planned at about 4.3 ns of cell delay, and 16- to 18-bit multiplies take three stages.
     - Placed timing at the slow corner, in *Bonito-HCF run records*
   * - R14
     - Derates on two macros' clock trees can use most of the 0.214 ns correlation limit.
     - Minor
     - Chain port registers on a short clock branch, and views and flat timing treat clock derates alike.
     - Correlation script of the two-copy top on the routed views of run r10: at most 0.043 ns at any
       corner (passed)
   * - R15
     - A TopMetal2-only test-top grid cannot power the top's own cells.
     - Minor
     - Rails and Metal5 and TopMetal1 straps outside the macros.
     - Grid and static drop of the two-copy top on the routed views of run r10 (passed)
   * - R16
     - The area estimate left out the scan flops.
     - Minor
     - The estimate includes them.
     - Outline frozen from the routed area of run r10 (*Bonito-HCF specification*, Sizing)
   * - R17
     - The SRAM inputs need up to 1.05 ns of hold at the slow corner.
     - Minor
     - SRAM clock pins early (now at most 0.3 ns, see S4) and delay cells on the SRAM inputs.
     - Sign-off hold at three corners, run r10 without the ECO stage: -0.712 ns at SRAM data inputs (open)
   * - R18
     - A core-wide Metal5 pitch can miss the 64x64's 18.9 um array supply band.
     - Minor
     - A macro grid with straps inside every supply band of each SRAM.
     - Grid check of the macro
   * - R19
     - Liberty views cannot carry the arrival difference between the ``clk`` and ``aclk`` pins, and
       ``shift`` assumes the divider is bypassed.
     - Minor
     - The integration notes state both, and the constraints apply the difference as source latency.
     - Constraints of the macro and *Bonito-HCF integration notes*, Clock pins
   * - R20
     - The SRAM fast view is characterized at -55 C, against -40 C for the cells.
     - Minor
     - The documents say so wherever a fast-corner figure rests on it.
     - *Bonito-HCF specification* and the run records
   * - S1
     - After one completed write all toggles are 1. ``rst_n`` alone clears the core side only, so the core
       sees a new request and repeats the write. ``aresetn`` alone clears the request only, so the core
       performs an access nobody made. ``rst_n`` during a second write makes the cleared acknowledge look
       like completion.
     - Serious
     - Either internal reset clears the toggles in both domains, the core side acts only while neither
       reset is asserted, and an accepted access that ``rst_n`` interrupts is answered once with SLVERR.
     - ``test=reset`` (each reset alone in each cycle of an AXI write and read, after an odd number of
       accesses)
   * - S2
     - Xi pass, 8 pions, 6 Lambdas, lane depth 11, the enable low for 3 cycles a group. Groups last 11 cycles
       but only 8 advances, so pairs take the momentum of the wrong group.
     - Serious
     - The minimum group length is counted in lane advances between group starts at the lane input.
     - ``test=random`` and ``test=dense`` with credits withheld, lane assertion
   * - S3
     - Cuts and windows written by two AXI writes while an event runs give some pairs mixed windows, and no
       model with one set per event can match.
     - Serious
     - Shadow registers with a commit, copied to the active set at the start of a Lambda pass.
     - ``test=axi`` (mid-stream commit against the model)
   * - S4
     - An SRAM clock 0.7 ns ahead of the channel registers breaks the 0.6 ns skew limit before any tree
       imbalance.
     - Serious
     - The advance is at most 0.3 ns, and delay cells in reserved channel area meet the remaining SRAM
       input hold.
     - Tree stage of run r10: every SRAM between 0.140 and 0.228 ns ahead of its channel registers
       (passed at the tree stage; the routed tree of r10 misses skew, see *Bonito-HCF run records*)
   * - S5
     - The core reset asserts mid-``aclk``-cycle. A ready output driven from an ``aclk`` register falls only
       after the next ``aclk`` edge, so a write is accepted while the core is in reset.
     - Serious
     - The AXI slave drops its ready outputs on the synchronizer's early output, and the core's internal
       reset follows three ``clk`` cycles later.
     - ``test=reset`` (access in the first cycle after each reset, resets in each cycle of a transfer)
