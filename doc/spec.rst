Bonito-HCF specification
========================

Bonito-HCF finds Lambda and Xi-minus decays in one azimuthal sector of a fixed-target tracker. It is a
hard macro in IHP SG13G2 that runs at 140 MHz, and eight copies of it stand side by side in one row of the
online reconstruction processor. Each copy takes one sector event at a time from the upstream fitter,
pairs every proton with every negative pion, keeps the pairs that meet near each other downstream of the
target and whose invariant mass lies in the Lambda window, turns each Lambda into a straight line, and pairs
those lines with the pions again to find Xi-minus candidates. Results leave on a credit-controlled chain
that passes through every copy from west to east.

This document fixes the number formats, the arithmetic, the cycle behaviour of each unit, the resets, and
the floorplan and clocking. The ports, the records and the register map are given in *Bonito-HCF
interface*. The C reference model in ``model/`` computes exactly what this document defines, and the
testbench compares the RTL with it bit for bit.

Coordinates and units
---------------------

The beam runs along +z. The reference plane of every track line is z = 0, which is the target plane. A
track is a straight line in the sector's frame::

    x(z) = x + tx * z
    y(z) = y + ty * z

Every narrowing in this document is an arithmetic shift right, which truncates toward minus infinity
(written ``>>>``), or a floor division. Where a narrowed value does not fit its field, the rule at that
step says what happens. No step rounds.

Track record
------------

A track record is 128 bits, eight 16-bit fields from bit 0 upwards. The low half (bits 63:0) holds the
geometry and the high half (bits 127:64) the four-momentum under the track's species hypothesis.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Type
     - LSB
     - Range
   * - x
     - 15:0
     - signed
     - 1/16 mm
     - -2048 to 2047.9375 mm
   * - y
     - 31:16
     - signed
     - 1/16 mm
     - -2048 to 2047.9375 mm
   * - tx
     - 47:32
     - signed
     - 2\ :sup:`-14`
     - -2 to 1.99994
   * - ty
     - 63:48
     - signed
     - 2\ :sup:`-14`
     - -2 to 1.99994
   * - px
     - 79:64
     - signed
     - 1 MeV/c
     - -32768 to 32767 MeV/c
   * - py
     - 95:80
     - signed
     - 1 MeV/c
     - -32768 to 32767 MeV/c
   * - pz
     - 111:96
     - unsigned
     - 1 MeV/c
     - 0 to 65535 MeV/c
   * - E
     - 127:112
     - unsigned
     - 1 MeV
     - 0 to 65535 MeV

A Lambda line uses the same layout with its own momentum scale. Its x, y, tx and ty have the track formats
above. Its px, py, pz and E have an LSB of 2 MeV, because the sum of two tracks' fields needs 17 bits.

Configuration formats
---------------------

The cuts and windows are set through the registers (see *Bonito-HCF interface*, Register map). Each has
a Lambda-pass value and an Xi-pass value.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - LSB
     - Meaning
   * - DCA2
     - 16 unsigned
     - 1/256 mm\ :sup:`2`
     - Largest squared distance of closest approach
   * - ZLO
     - 16 unsigned
     - 1/4 mm
     - Lower downstream cut on the decay point
   * - ZHI
     - 16 unsigned
     - 1/4 mm
     - Upper downstream cut on the decay point
   * - M2LO, M2HI
     - 32 unsigned
     - 1 MeV\ :sup:`2`
     - Mass-squared window, both ends included

Pair test
---------

A prefilter lane tests one pair of lines per cycle: the held line L (a proton in the Lambda pass, a Lambda
line in the Xi pass) against the streamed pion line P. The distance between the two lines is measured in the
transverse plane at equal z. It is smallest at z* = -dot / S, where it equals \|cross\| / sqrt(S). The
lane tests this without division.

Difference of the lines, each 17 bits signed::

    dx  = L.x  - P.x          LSB 1/16 mm
    dy  = L.y  - P.y
    dtx = L.tx - P.tx         LSB 2^-14
    dty = L.ty - P.ty

Products and sums, exact (35 bits signed, S 34 bits unsigned)::

    cross = dx * dty - dy * dtx      LSB 2^-18 mm
    dot   = dx * dtx + dy * dty      LSB 2^-18 mm
    S     = dtx * dtx + dty * dty    LSB 2^-28

Narrowing to multiplier width::

    Sn     = S >>> 12                LSB 2^-16, must be below 2^18
    crossn = cross >>> 12            LSB 2^-6 mm, must lie in -2^17 .. 2^17 - 1
    cross2 = crossn * crossn         LSB 2^-12 mm^2 (36 bits unsigned)

The pair passes when all of the following hold, with the pass's own DCA2, ZLO and ZHI:

1. Sn is not 0 (parallel lines fail) and is below 2\ :sup:`18`.
2. crossn lies in -2\ :sup:`17` to 2\ :sup:`17` - 1.
3. cross2 * 2\ :sup:`12` <= DCA2 * Sn (the squared distance of closest approach is within the cut).
4. ZLO * Sn <= -dot <= ZHIeff * Sn (the decay point lies between the downstream cuts).

In the Lambda pass ZHIeff is ZHI. In the Xi pass ZHIeff is the smaller of ZHI and the vertex z of the lane's
Lambda, because the Xi-minus must decay upstream of its Lambda. In the Xi pass a lane also skips the pair of
a Lambda and its own daughter pion. All comparisons are made at full width, so steps 3 and 4 lose nothing.
The pair test has ten multipliers, of which three are squares (dtx\ :sup:`2`, dty\ :sup:`2`,
crossn\ :sup:`2`).

Invariant mass
--------------

The mass unit sums the two four-momenta and compares the mass squared with the pass's window::

    E  = E1 + E2
    Px = px1 + px2,  Py = py1 + py2,  Pz = pz1 + pz2
    m2 = E*E - Px*Px - Py*Py - Pz*Pz             LSB 1 MeV^2, signed

In the Lambda pass the first operand is the proton. In the Xi pass it is the Lambda line, whose momentum and
energy fields are doubled (shifted left by one) to bring them to the 1 MeV scale before the sum. Every sum is
exact in 18 bits, and m2 is exact in 38 bits signed. The pair is a candidate when M2LO <= m2 <= M2HI. The
unit has four squares.

Candidate order
---------------

Candidates are numbered in the order in which the lanes see them. A pass runs in groups of ``LANES`` held
lines: group g holds lines g*LANES to g*LANES + LANES - 1 (fewer in the last group). Within a group every
pion passes in pion order, and for each pion the lanes are taken in lane order. So the order of candidates
is the order of (group, pion, lane). Pions are numbered 0, 1, 2 and so on in the order in which they arrive,
and protons likewise. The k-th Lambda of an event (from 0) has Lambda index k. A Lambda beyond the 64th of an
event is dropped and counted, and is not built, reported or used in the Xi pass.

The reference model takes ``LANES`` as an input, because the order depends on it.

Lambda line
-----------

For each Lambda, the candidate builder re-reads both daughter records (proton p, pion q) and computes
the decay vertex and the Lambda line. It uses dx, dy, dtx, dty, dot and S exactly as the pair test, with p
as L and q as P.

Vertex z, LSB 1/4 mm, 16 bits unsigned::

    vz = floor(-dot * 2^12 / S), limited to 0 .. 65535

Vertex x and y, the mean of the two lines at vz, LSB 1/16 mm, 16 bits signed::

    vx = ((p.x + q.x) * 2^12 + (p.tx + q.tx) * vz) >>> 13, limited to -32768 .. 32767
    vy = ((p.y + q.y) * 2^12 + (p.ty + q.ty) * vz) >>> 13, limited likewise

Summed momentum, 17 bits, at 1 MeV::

    Px = p.px + q.px,  Py = p.py + q.py,  Pz = p.pz + q.pz,  E = p.E + q.E

Lambda slopes, LSB 2\ :sup:`-14`, 16 bits signed. When Pz is 0 both slopes are 0::

    tx = floor(Px * 2^14 / Pz), limited to -32768 .. 32767
    ty = floor(Py * 2^14 / Pz), limited likewise

Lambda position at z = 0, LSB 1/16 mm::

    x = ((vx * 2^12) - tx * vz) >>> 12, limited to -32768 .. 32767
    y = ((vy * 2^12) - ty * vz) >>> 12, limited likewise

Lambda momentum and energy at 2 MeV::

    px = Px >>> 1,  py = Py >>> 1,  pz = Pz >>> 1,  E = E >>> 1

"Limited" clamps the value to the range given. The quotients are floor divisions, so a negative quotient
with a remainder is rounded down. The builder stores the line in the Lambda store, records the daughter
pion index and vz in its table, and sends a Lambda record to the result buffer.

Mass code
---------

A record carries the candidate's mass squared as a 20-bit code, floor(m2 / 16) limited to 0 .. 2\ :sup:`20` -
1, so its LSB is 16 MeV\ :sup:`2`. A candidate's m2 lies inside a window of unsigned bounds, so it is never
negative.

Event flow
----------

An event runs through the block in these steps. The numbers are for ``LANES`` = 2.

1. The loader writes the event into the free track bank. Protons go upward from address 0 and pions
   downward from address 255. A record of kind "other" is dropped and counted. A proton or pion that finds
   all 256 places taken is dropped and counted as overflow. A marker record stores nothing. The record that
   carries ``last`` closes the event, whatever its kind, and the loader hands the bank to the finder. The
   loader sorts each record in the ``clk`` cycle after it moves, or, for a record that waits for a bank (see
   *Bonito-HCF interface*, Track input), in the cycle in which that bank is released. The record that carries
   ``last`` closes the event in that cycle.
2. When the finder takes the event, which is also where its Lambda pass starts, the active configuration is
   loaded from the shadow registers if a commit is pending (see *Bonito-HCF interface*, Configuration
   updates), and the event keeps that configuration to its end. This happens for every event, so an empty
   event also takes a pending commit, and its end-of-event record carries the new sector number.
3. Lambda pass. For each group, the scheduler reads ``LANES`` protons (one bank read each), then streams every
   pion past all lanes, one a cycle. Pairs that pass the lane test enter the pair queue with both
   four-momenta, the mass unit tests them, and each Lambda's daughter indices enter the Lambda FIFO.
4. The candidate builder takes Lambdas from the FIFO in order, re-reads both daughters, computes the line
   and stores it.
5. When every pair of the Lambda pass has left the mass unit, the Lambda count is final and the Xi pass
   begins. For each group, the lanes hold Lambda lines, which are read from the Lambda store while the
   previous group streams, and the pions stream again. A group starts only when all of its Lambdas are built.
6. When the last Xi pair has left the mass unit and the builder is idle, the end-of-event record is sent
   to the result buffer and the bank is released to the loader.

An event with no proton, no pion or no Lambda still gives its end-of-event record. An event with no Lambda
has no Xi pass.

Cycle behaviour
---------------

Track banks
^^^^^^^^^^^

Each bank has two 256x64 SRAMs, one for each record half, and a single port. An SRAM is enabled only in a
cycle in which a read or write is issued, so a stalled read is never repeated. Its address, data and enables
are registered in the channel beside its pins, and its read data are registered there again one cycle after
the SRAM gives them. A read issued in cycle n therefore delivers its record to the scheduler in cycle n + 3
(address register, SRAM, output register).

Bank port arbitration
^^^^^^^^^^^^^^^^^^^^^

The loader uses only the bank that it owns. The finder's bank port serves, in order of priority:

1. a daughter read of the candidate builder,
2. a proton read of the scheduler,
3. a pion read of the scheduler.

A builder read delays the pion stream by one cycle. The builder's read data land in its own capture
register and do not depend on the lane enable, so a full pair queue can never wait on the builder.

Lanes, enable and skid buffer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lanes and the pion delay line advance together on one registered enable. The pair queue holds
``3 * LANES`` entries and a head register, from which the mass unit reads, so a pair reaches the mass unit's
input two cycles after it leaves its lane. The queue's nearly-full flag is a register, and the enable follows
it one cycle later. The flag is set when the entries held after a cycle's writes exceed the depth less
``2 * LANES``, or the depth less ``LANES`` while the flag is already set, because one more advance can still
come in the first case and none in the second. So no pair is ever dropped. When the enable is low the
scheduler issues no pion read, and the reads already in flight (up to three) land in a skid buffer at the pion
register, from which they enter the lanes, in order, once the enable returns.

The same rule bounds what a stall costs. The flag falls as soon as the entries held after a cycle's writes are
no more than the depth less ``LANES``, so the enable returns while the queue still holds pairs for the mass
unit. With two lanes, a single pion that passes in no lane, between pions that pass in both, therefore costs
the mass unit no cycle. A Lambda pass in which every fourth pion passes in no lane and each of the others in
both lanes lasts no longer than a pass of as many pairs in which every pion passes in both lanes, each counted
from the event's last record to its end-of-event record with the block idle before the event.

Groups
^^^^^^

A group boundary travels down each lane with its pairs. Each lane keeps the momentum of its current and of
its previous held line, and a pair takes the momentum of its own group. This is enough only if no lane holds
pairs of three groups at once, so a group occupies at least ``LANE_DEPTH`` lane advances between its start
and the next group's start at the lane input. A short group is padded with empty slots, and empty slots,
like pions, count only in cycles in which the enable is high. The padding costs nothing for groups of more
pions than the lane depth.

Lambda FIFO and builder
^^^^^^^^^^^^^^^^^^^^^^^

The Lambda FIFO holds up to 64 entries (each a proton index and a pion index), so the mass unit never waits on
the builder. A Lambda from the mass unit is registered at the builder's input and enters the FIFO, and its
count, one cycle later. The builder needs two bank reads and one division of up to 47 by 34 bits, and takes
about 100 cycles a Lambda, which overlaps the Lambda pass.

Result buffer and chain
^^^^^^^^^^^^^^^^^^^^^^^

Lambda records come from the builder and Xi records from the mass unit. When both are ready in the same cycle
the Lambda record is written first. The result buffer stops the mass unit when it is full, which backs up
through the pair queue to the lane enable. The merge reads the result buffer's head register, which is
refilled whenever it is empty or taken, so a record written in cycle n can enter the merge register at the end
of cycle n + 2 at the earliest. The chain merge takes records from the chain input and from the result buffer
in turn (see *Bonito-HCF interface*, Chain).

Bank release
^^^^^^^^^^^^

The bank is released to the loader when the Xi pass has read its last pion, the builder is idle and the
end-of-event record is written. A bank released in cycle n can receive the loader's first write in
cycle n + 1.

An event with no pair to test (no proton or no pion) issues no bank read at all, so its end-of-event record
follows the moment the finder takes it by the same number of cycles whatever its track counts.

Cycle budget
^^^^^^^^^^^^

For the reference event (64 protons, 128 pions, 16 Lambdas) with two lanes, of whose 8,192 Lambda-pass pairs
61 to 93 pass the prefilter in the four events of the reference test case:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Lambda pass, 32 groups of 2 proton reads and 128 pion reads
     - 4,160
   * - Daughter reads of the builder, two for each Lambda
     - 32
   * - Xi pass, 8 groups of 128 pion reads
     - 1,024
   * - Drain between the passes, pipeline drain, results, end-of-event record
     - about 100
   * - Total
     - about 5,320

The next event loads into the other bank during this time, so the event period in a steady stream equals
this total. The limit is 5,600 cycles. The budget holds while the mass unit keeps up with the lanes. The mass
unit tests one pair a cycle, so when more pairs pass the prefilter than the Lambda pass has cycles (4,160),
each one beyond that adds about one cycle to the period.

Resets
------

The block has two resets, one for each clock. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clears
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Loader, banks' control, scheduler, lanes' valid bits, queue, mass unit, builder, Lambda store table
       valid bits, result buffer, chain merge and credit counter, registers and counters
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles
     - AXI slave

Each reset pin is sampled by a two-flop synchronizer that asserts and releases on its own clock's rising
edge. ``test_mode`` bypasses both synchronizers, so that a tester controls the resets directly.

The core synchronizer's output is the core's early reset. The core's internal reset follows it by three
``clk`` cycles. The AXI slave drops its ready outputs at the first ``aclk`` edge that sees the early reset,
which comes before the internal reset asserts, so no AXI transfer is accepted while the core is in reset.

The AXI access crossing (request and acknowledge toggles in both domains) is cleared when either internal
reset is asserted, and restarts from that cleared state. This is what each reset alone does:

- ``rst_n`` alone clears the whole core, so every event in the block is lost, ``trk_in_ready`` is low, no
  record is sent and no credit is returned. The cuts, windows and counters return to their reset values.
  An AXI access that was accepted and not yet answered is answered once, with SLVERR, and has not acted.
  A response that is already on the pins has been answered. It stays there, unchanged, until the master
  takes it.
  The AXI slave accepts nothing more until the core's internal reset has been released.
- ``aresetn`` alone clears the AXI slave and the access crossing. An access in progress is abandoned without
  a response, as AXI4 requires of a master that is reset with its slave. A write whose address and data
  handshake took place at an ``aclk`` edge before ``aresetn`` fell has acted once, and any other access in
  progress has not acted. A response that is on the pins when ``aresetn`` falls is withdrawn at the second
  ``aclk`` edge after the fall. The core, its configuration and its counters are kept.

Every copy of a row shares one ``rst_n`` and one ``aresetn``, because the chain's credit count is only
consistent when both ends of a link are reset together.

Floorplan and clocking
----------------------

Size
^^^^

The outline is a rectangle whose height is 1.25 times its width, sized so that standard cells and SRAMs
fill 56% of the core. It is fixed at RTL freeze from the measured standard-cell area after routing. The
first plan took 1,180,000 um\ :sup:`2` of cells and 473,700 um\ :sup:`2` of SRAM (four 784.48 x 118.78 um and
two 784.48 x 64.36 um), which gave a core of about 2.95 mm\ :sup:`2`. The first synthesis measured
1,894,466 um\ :sup:`2` of cells with scan flops (see Sizing). The clock tree, hold buffers and repair add
to that. A plan of 20% more left the first routed run (r07) at 59.7%, because its cells grew to
2,483,770 um\ :sup:`2`, 8% above the plan, so the outline was then sized with 30% more.

The RTL is frozen at commit e9a371e. Routing of run r10 measured 2,560,435 um\ :sup:`2` of standard cells (clock
tree, repair and port buffers included, fill excluded), and with the SRAMs at 56% this fixes the core at
2,081.76 x 2,600.64 um (5.41 mm\ :sup:`2`). Later RTL changes need a reason from a report, a review or a
failing test.

Regions
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - SRAM column
     - North-west, 100 um in from the west core edge
     - From north to south: Lambda low, Lambda high, bank B low, bank B high, bank A low, bank A high, pins
       facing south, each over a channel that holds only its own registers, tie cells and hold buffers
   * - Write corridor
     - Between the west core edge and the column
     - The loader's write bus up to the bank channels, which it enters at their west mouths
   * - Control region
     - East of the column
     - Pair queue, mass unit, Lambda FIFO, candidate builder, AXI slave and registers at the north edge
   * - Lane region
     - Full width below the column
     - Lane 0 in the west half, lane 1 in the east half, the pion register and skid buffer at the column's
       south-east corner and the delay line between the lanes
   * - Chain strip
     - Along the south edge
     - Chain input registers at the west edge, output registers at the east edge, merge and result buffer in
       the middle, the loader under the track pins

The SRAMs' clock-to-output time is 5.22 ns at the slow corner, so each SRAM's read data are registered in
the channel directly south of it, and go on to the lanes one cycle later. Read data leave each channel at
its east mouth and write data enter at its west mouth.

Clocks
^^^^^^

``clk`` runs at 7.14 ns and ``aclk`` at 14.28 ns, a synchronous divide-by-2 of ``clk`` whose rising edges are
aligned with ``clk``'s. Paths between them are single-cycle paths of 7.14 ns. Both enter at the north edge.
Insertion delay is at most 2.7 ns and skew at most 0.6 ns at the slow corner, measured over every register
and SRAM clock pin. The ``aclk`` tree is balanced to the ``clk`` tree. The chain port registers hang on a
short branch of the tree.

The distribution is designed rather than left to the tree builder. The ``clk`` pin drives a buffer at the
pin and a 1,320 um trunk to the middle of the core, and a binary H-tree of ``sg13g2_buf_16`` splits the core six
times into 64 regions, with a tap at the middle of the sinks of each region that holds any. A node that falls
on the SRAM column moves past its side edge, because the SRAMs block Metal4. The tree builder works only below
the taps. The trunk and H-tree nets carry a rule of twice the width and twice the spacing on Metal4 and Metal5,
and every clock net above the leaves is routed on those two layers. ``aclk`` gets a trunk beside ``clk``'s and
the same number of large buffers, so that the balance struck at the slow corner holds at the fast one.

The SRAM inputs need up to 1.05 ns of hold at the slow corner. The SRAM clock pins are clocked at most
0.3 ns ahead of the channel registers, so that the SRAMs stay within the skew limit with room for tree
imbalance, and the remaining hold is met by delay cells on the SRAM address, data and enable inputs. Each
channel reserves room for them. The read path does not need an earlier SRAM clock: 7.14 - 1.05 x 5.22 - 0.21
leaves about 1.45 ns for wire and setup.

Clock gates sit in every unit that has a natural enable (lane advance, FIFO writes, register writes, table
writes). Each gate's test enable is driven by ``scan_en``. The clock-tree stage copies every gate over groups
of its registers taken by place, eight registers to a copy, and splits a copy again while its registers span
more than 200 um. Each copy drives one ``sg13g2_buf_8`` beside it, so that it sits among its registers near the
leaves of the tree and no gate needs a subtree of its own.

Test
^^^^

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``aclk`` flops, so no chain
crosses clocks. No chain ends on a synchronizer's first stage, and every chain ends on a flop with a reset, so
that each ``scan_out`` is known after its domain's reset. The scan ports stand in the RTL, where
``scan_out`` is tied low, and the chains are stitched after placement. In ``shift`` mode both clocks run at
40 ns, and the chip must bypass its ``aclk`` divider.

Power
^^^^^

Metal1 rails follow the rows. TopMetal1 straps, 3 um wide, run north to south in VDD and VSS pairs every
60.48 um. They are the macro's supply pins, and the chip joins them from TopMetal2. The west edge of the SRAM
column lies midway between two straps, so that no strap crosses an SRAM edge. Every rail is joined to every
TopMetal1 strap of its net by a via stack two cuts wide, which takes two or three of the Metal2 and Metal4
tracks under the strap.

Metal5 runs east to west like the rails, so its straps lie along the middle of a row, clear of the rail
stacks, with VDD and VSS in neighbouring rows. A pair of 1.6 um straps takes 11 of the 288 Metal5 tracks in 32
rows, so one pair is placed every 32 rows (120.96 um), and the grid takes about 5% of Metal5 over the rows.
The 1.6 um width holds a row of three TopVia1 cuts at each crossing. The core's Metal5 straps stay off the SRAM
column, where Metal5 is the only signal layer. Over each SRAM a macro grid places one VDD and one VSS strap
inside the band of its VDD! pins (the lower 38.8 um) and inside the band of its VDDARRAY! pins (from 45.5 um
to its top, 18.9 um tall on the 64x64). These take 8% of the Metal5 tracks over a 256x64 and 14% over a
64x64. Signals use Metal1 to Metal5.

The static drop inside the macro is at most 2% per rail, which leaves 1% for the chip's grid above it. The
estimates below are for the placed database before the clock tree, with the timer's default activity (129 mW
at the typical corner). The worst spots are the clock gates, which drive their whole gated branch until the
tree is built. The Metal5 straps carry little current, and the estimate is the same without them. These
figures are estimates.

.. list-table::
   :header-rows: 1

   * - Corner
     - TopMetal1 fed
     - VDD
     - VSS
   * - typical
     - along every pin
     - 0.48%
     - 0.40%
   * - typical
     - only at both ends of every pin
     - 0.95%
     - 0.86%
   * - slow
     - along every pin
     - 0.30%
     - 0.32%

Sizing
------

``LANES`` is 2 or 3, because one lane takes about 10,400 cycles for the reference event and can never meet
the 5,600-cycle limit. The first synthesis counted both, on the same RTL and settings.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Cells without buffers and ties
     - Flip-flops
     - Standard-cell area (um\ :sup:`2`)
   * - 2
     - 103,662
     - 97,274
     - 16,219
     - 1,614,000
   * - 3
     - 133,597
     - 125,799
     - 18,881
     - 1,993,500

``LANES`` is 2, the count nearer the plan. Both counts lie far above the 33,000 cells first planned, because
each lane holds ten pipelined multipliers of 17 to 18 bits, every IHP flip-flop carries a reset pin (a sixth
of the cells are flip-flops), and the IHP mapping builds adders from small cells. The planned size is
therefore corrected to about 100,000 cells with two lanes. The design was neither padded nor cut to meet
either figure. The counts are recorded in *Bonito-HCF run records*, first synthesis.
