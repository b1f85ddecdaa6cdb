Bonito-HCF interface
====================

This document gives everything that can be seen at the ports of one copy of Bonito-HCF: the signals, the
handshakes, the result records, the registers, and the outcome wherever two requests meet on one address or
resource. The arithmetic behind the records is in *Bonito-HCF specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - Core clock, 140 MHz
   * - ``aclk``
     - in
     - 1
     -
     - north
     - AXI clock, ``clk`` divided by 2, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - Core reset, active low
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - north
     - AXI reset, active low
   * - ``trk_in_valid``
     - in
     - 1
     - ``clk``
     - south
     - Track record valid
   * - ``trk_in_ready``
     - out
     - 1
     - ``clk``
     - south
     - Track record accepted when ``valid`` and ``ready`` are high at a rising edge
   * - ``trk_in_data``
     - in
     - 128
     - ``clk``
     - south
     - Track record (x, y, tx, ty, px, py, pz, E from bit 0)
   * - ``trk_in_kind``
     - in
     - 2
     - ``clk``
     - south
     - 0 proton, 1 negative pion, 2 other track, 3 marker
   * - ``trk_in_last``
     - in
     - 1
     - ``clk``
     - south
     - Last record of the event
   * - ``chain_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - Record from the west neighbour
   * - ``chain_in_data``
     - in
     - 112
     - ``clk``
     - west
     - Record from the west neighbour
   * - ``chain_in_credit``
     - out
     - 1
     - ``clk``
     - west
     - One credit returned to the west neighbour for each cycle it is high
   * - ``chain_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - Record to the east neighbour
   * - ``chain_out_data``
     - out
     - 112
     - ``clk``
     - east
     - Record to the east neighbour
   * - ``chain_out_credit``
     - in
     - 1
     - ``clk``
     - east
     - One credit from the east neighbour for each cycle it is high
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[7:0]``
     - in, out, in
     -
     - ``aclk``
     - north
     - Write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``aclk``
     - north
     - Write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``aclk``
     - north
     - Write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[7:0]``
     - in, out, in
     -
     - ``aclk``
     - north
     - Read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``aclk``
     - north
     - Read data
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - Bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - north
     - Scan chain inputs, chain 7 on ``aclk``
   * - ``scan_out``
     - out
     - 8
     -
     - north
     - Scan chain outputs, low until the chains are stitched

In functional use ``scan_en`` and ``test_mode`` are held low. Every output is driven by a register, so
every input sees only register setup and every output only clock-to-output and wire.

Timing at the ports
-------------------

Budgets count from the mean clock arrival at the registers. Each input is driven by a ``sg13g2_buf_4``
(the clocks by a ``sg13g2_buf_8``), and each output drives the load below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (``func``)
     - Output delay (``func``)
     - Load
   * - ``trk_in_*``
     - ``clk``
     - 3.6 ns
     - 3.6 ns
     - 180 fF (a long route to the fitter)
   * - ``chain_*``
     - ``clk``
     - 2.5 ns
     - 2.5 ns
     - 12 fF (the neighbour's input register, by abutment)
   * - ``axi_*``
     - ``aclk``
     - 6.4 ns
     - 6.4 ns
     - 180 fF
   * - ``scan_*``
     - ``clk`` (chain 7 ``aclk``)
     - 2.5 ns
     - 2.5 ns
     - 55 fF

In ``shift`` every port has 10 ns each way, a quarter of the 40 ns period. The ``aclk`` pin may arrive up to
0.2 ns before or after the ``clk`` pin.

Track input
-----------

The upstream fitter sends an event as a sequence of records, the last with ``trk_in_last`` high. The
handshake is valid/ready: a record moves at a rising ``clk`` edge at which both are high. ``trk_in_valid``
must stay high and the record unchanged until it moves. ``trk_in_ready`` can fall while ``trk_in_valid`` is
high. It is low during reset. When an event's last record moves while the other bank is still with the finder,
the loader can take one more record, which waits in the loader, and ``trk_in_ready`` is then low until that
bank is released. A record of kind 3 (marker) stores nothing. It exists so that an empty event can be framed:
a single marker record with ``last`` high is an empty event, which gives an end-of-event record with all
counts 0.

Chain
-----

A record moves east in the cycle in which ``chain_out_valid`` is high. There is no ready. Instead the east
neighbour returns one credit for each record that it takes out of its input FIFO, as a one-cycle pulse on
its ``chain_in_credit``, which arrives on this copy's ``chain_out_credit``. After reset each copy holds 8
credits, the depth of its neighbour's input FIFO, and sends only while it holds a credit. At the east end
of the row, the receiver must return credits in the same way. At the west end, ``chain_in_valid`` is tied low.

The merge takes whole records from its input FIFO (chain traffic) and from its result buffer (local
results). When both have a record waiting in the same cycle, it takes them in turn. The turn passes only when
the merge takes a record while both wait, and the first turn after reset goes to the chain. When only one has
a record, that one goes. A record from ``chain_in`` that meets an empty input FIFO, a free output register and
a credit reaches ``chain_out`` three cycles after it is taken from the pins: input register, merge register,
output register.

Records
^^^^^^^

Every record is 112 bits. The first three fields are common.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 111:110
     - Type: 0 Lambda, 1 Xi-minus, 2 end of event (3 is never sent)
   * - 109:106
     - Sector number (register SECTOR)
   * - 105:90
     - Event number, counted from 0 after reset for each event that the loader closes, modulo 65,536

Lambda record (type 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 89:84
     - Lambda index in the event, 0 to 63
   * - 83:76
     - Proton index
   * - 75:68
     - Pion index
   * - 67:52
     - Vertex z, unsigned, 1/4 mm
   * - 51:36
     - Vertex x, signed, 1/16 mm
   * - 35:20
     - Vertex y, signed, 1/16 mm
   * - 19:0
     - Mass code, 16 MeV\ :sup:`2`

Xi-minus record (type 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 89:84
     - Lambda index
   * - 83:76
     - 0
   * - 75:68
     - Pion index
   * - 67:20
     - 0
   * - 19:0
     - Mass code, 16 MeV\ :sup:`2`

End-of-event record (type 2). Counts that can pass their field saturate at its largest value.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 89:81
     - Protons stored
   * - 80:72
     - Pions stored
   * - 71:65
     - Lambdas kept (at most 64)
   * - 64:50
     - Xi-minus candidates
   * - 49:41
     - Other tracks dropped
   * - 40:32
     - Protons and pions dropped for overflow
   * - 31:17
     - Lambdas dropped beyond the 64th
   * - 16:0
     - 0

Order
^^^^^

Within one copy, events leave in the order in which they were loaded, and the end-of-event record is the
last record of its event. Among themselves, Lambda records leave in Lambda index order and Xi-minus records
in candidate order (see *Bonito-HCF specification*, Candidate order). The order between a Lambda record and
an Xi-minus record of the same event is free, because the builder can still be building while the first Xi
groups stream. A receiver that needs Lambda records first must sort them within the event.

AXI4-Lite slave
---------------

The slave serves one access at a time. It raises ``axi_awready`` and ``axi_wready`` together, for one ``aclk``
cycle, when both ``axi_awvalid`` and ``axi_wvalid`` are high and it is idle. It raises ``axi_arready`` for one
cycle when ``axi_arvalid`` is high and it is idle. When a read and a write are both waiting in the same cycle,
the read goes first. The access then crosses to the ``clk`` domain, where the core takes it at a ``clk`` edge,
and returns its response, which is held until the master takes it. The core takes an access in the ``clk``
cycle after the ``aclk`` edge that accepts it, and a read returns the register's value in that cycle. A write
acts at the next ``clk`` edge, which is the ``aclk`` edge that raises its response, so a read that follows the
response always sees the write.

Responses are OKAY, except for an access that a core reset interrupted (see *Bonito-HCF specification*,
Resets), which is answered with SLVERR, a read with data 0. An address that is not in the map reads as 0, and
a write to it does nothing, both with OKAY. The two low address bits are ignored.

All ready outputs are low while either internal reset is asserted.

Register map
^^^^^^^^^^^^

Every register is one 32-bit word. ``rst_n`` returns every register to its reset value, and ``aresetn`` alone
changes none. The access types are:

- RO: read only. A write is answered OKAY and changes nothing.
- WO: write only. It reads 0.
- RW: read and write. Write strobes select the bytes that a write changes, and a byte whose strobe is 0 keeps
  its value. Bits above the field read 0 and ignore writes.
- WC: read, and write to clear. A write of any value with any strobes, all 0 included, clears the counter.

The last column says what a write does while an event is in the block.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
     - Write while an event runs
   * - 0x00
     - ID
     - RO
     - 0x4243_0001
     - Block identifier and version
     - Nothing
   * - 0x04
     - CTRL
     - WO
     - 0
     - Bit 0 COMMIT. A write with bit 0 at 1 and strobe 0 high marks the shadow set pending (see
       Configuration updates). Any other write does nothing.
     - Marks the set pending. The event keeps its active set, and the next event to start takes the shadow set.
   * - 0x08
     - STATUS
     - RO
     - 0
     - Bit 0 commit pending. Bit 1 finder busy, from the cycle after the finder takes an event until its
       end-of-event record is written. Bit 2 bank A holds an event, bit 3 bank B holds an event, each from the
       second ``clk`` cycle after the loader closes the event, which is also the cycle in which an idle finder
       takes the event, until the finder releases the bank. The first event after reset goes to bank A, and
       the banks then alternate. Bits 31:4 read 0.
     - Nothing
   * - 0x0C
     - SECTOR
     - RW
     - 0
     - Bits 3:0, the sector number in every record (shadowed)
     - Shadow only. The event keeps its active value.
   * - 0x10
     - LAM_DCA2
     - RW
     - 0x0000_0400
     - Lambda pass DCA2, bits 15:0 (shadowed)
     - Shadow only
   * - 0x14
     - LAM_ZLO
     - RW
     - 0x0000_0028
     - Lambda pass ZLO, bits 15:0 (shadowed)
     - Shadow only
   * - 0x18
     - LAM_ZHI
     - RW
     - 0x0000_1000
     - Lambda pass ZHI, bits 15:0 (shadowed)
     - Shadow only
   * - 0x1C
     - LAM_M2LO
     - RW
     - 0x0012_4F80 (1,200,000)
     - Lambda window, lower end, bits 31:0 (shadowed)
     - Shadow only
   * - 0x20
     - LAM_M2HI
     - RW
     - 0x0013_AF10 (1,290,000)
     - Lambda window, upper end, bits 31:0 (shadowed)
     - Shadow only
   * - 0x24
     - XI_DCA2
     - RW
     - 0x0000_0400
     - Xi pass DCA2, bits 15:0 (shadowed)
     - Shadow only
   * - 0x28
     - XI_ZLO
     - RW
     - 0x0000_0008
     - Xi pass ZLO, bits 15:0 (shadowed)
     - Shadow only
   * - 0x2C
     - XI_ZHI
     - RW
     - 0x0000_1000
     - Xi pass ZHI, bits 15:0 (shadowed)
     - Shadow only
   * - 0x30
     - XI_M2LO
     - RW
     - 0x0019_F0A0 (1,700,000)
     - Xi window, lower end, bits 31:0 (shadowed)
     - Shadow only
   * - 0x34
     - XI_M2HI
     - RW
     - 0x001B_63B8 (1,795,000)
     - Xi window, upper end, bits 31:0 (shadowed)
     - Shadow only
   * - 0x40
     - EVENTS
     - WC
     - 0
     - Events finished, counted when the end-of-event record is written
     - Clears. The event's end is counted after it.
   * - 0x44
     - OTHER
     - WC
     - 0
     - Other tracks dropped, counted when the loader sorts the record
     - Clears. Tracks that the loader sorts after the clear are counted.
   * - 0x48
     - OVERFLOW
     - WC
     - 0
     - Protons and pions dropped for overflow, counted when the loader sorts the record
     - Clears, as OTHER
   * - 0x4C
     - LAMBDA_DROPPED
     - WC
     - 0
     - Lambdas dropped beyond the 64th of an event, counted when the mass unit passes them
     - Clears. Lambdas that the mass unit passes after the clear are counted.
   * - 0x50
     - LAMBDAS
     - WC
     - 0
     - Lambdas kept, counted when the mass unit passes them
     - Clears, as LAMBDA_DROPPED
   * - 0x54
     - XIS
     - WC
     - 0
     - Xi-minus candidates, counted when the mass unit passes them
     - Clears. Candidates that the mass unit passes after the clear are counted.

The addresses 0x38, 0x3C and 0x58 to 0xFC are not in the map. The counters are 32 bits and wrap, and they do
not saturate as the end-of-event fields do. Each count is registered where it enters the register block, so a
counter takes its increment two ``clk`` cycles after the end-of-event record is written, after the loader
sorts a dropped track or after the mass unit passes an Xi-minus candidate, and three cycles after the mass
unit passes a Lambda. Every count is therefore in its counter before the record that reports it leaves on
``chain_out``, and every count of an event is in before its end-of-event record. Because the Xi pass starts
only after every pair of the Lambda pass has left the mass unit, LAMBDAS and LAMBDA_DROPPED hold every Lambda
of an event before its first Xi-minus record leaves.

Configuration updates
^^^^^^^^^^^^^^^^^^^^^

Every configuration register (SECTOR and the cuts and windows) is a shadow register. Reads return the shadow
value. A write changes only the shadow. Writing CTRL.COMMIT = 1 marks the whole shadow set pending. In the
cycle in which the finder takes the next event (empty events included) and starts its Lambda pass, the shadow
set as it stands in that cycle is copied to the active set, and that event keeps it to its end. So every event uses
one consistent set, and an event that has already started is never affected. A write between the commit and
the copy is copied too, and a write after the copy waits for the next commit. STATUS.0 is high from the commit
until the copy. After reset the shadow and active sets both hold the reset values. To configure before
traffic, write the registers, then CTRL.COMMIT, and the first event uses the new set.

Meeting cases
-------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AXI write and read of one register in the same ``aclk`` cycle
     - The read is served first and returns the old value. The write then acts.
   * - AXI write that clears a counter, acting in the same ``clk`` cycle as an increment of that counter
     - The counter takes the value of that cycle's increment (1), so no event is lost.
   * - AXI read of a counter, taken by the core in the same ``clk`` cycle as an increment of that counter
     - The read returns the count before the increment.
   * - AXI write to a cut or window while an event uses it
     - The write reaches only the shadow register. The active set changes only at the start of a Lambda pass
       after a commit.
   * - Commit write acting in the same ``clk`` cycle as a Lambda pass starts
     - The commit marks the set pending after that cycle's copy, so it applies from the next event's Lambda
       pass.
   * - Write to a shadow register acting in the same ``clk`` cycle as the copy to the active set
     - The copy takes the value before the write. The new value waits for the next commit.
   * - Commit write while a commit is pending
     - The set stays pending and is copied once, at the next event's start.
   * - Local result and chain traffic at the merge
     - They take turns, one record each. The turn passes only when the merge takes a record while both wait,
       and the first turn after reset goes to the chain.
   * - Builder daughter read and pion stream on the bank port
     - The builder read goes first, and the pion stream waits one cycle.
   * - Loader and bank handover
     - The loader writes only a bank that it owns. When an event's last record moves while the other bank is
       still with the finder, the loader can take one more record, which waits in the loader, and
       ``trk_in_ready`` is then low until that bank is released.
   * - Lambda record and Xi-minus record for the result buffer in the same cycle
     - The Lambda record is written first.
