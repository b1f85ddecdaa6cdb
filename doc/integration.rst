Bonito-HCF integration notes
============================

Bonito-HCF is delivered as one hard macro, ``bonito_hcf``, of 2,101.92 x 2,623.32 um in IHP SG13G2. A row of
the processor holds eight copies side by side from west to east. The copies pass results to each other by
abutment, and they reach the rest of the chip through their north and south edges.

The figures in these notes come from run r28b, which ``make`` built from an empty build folder through detailed
route with the flow of commit 5470470, and through the ECO, final and GDS stages with the flow of commit 680dafb.
Where a figure comes from another run, the text names it.

The macro is routed but not signed off. Its whole sign-off run passed 28 groups and ended in SIGNOFF OPEN,
with setup and hold met (+0.131 ns at slow and +0.015 ns at fast). Only ``drc`` is open, on 1,040 markers of
the kit's NW.b1 well rule inside the SRAM layouts, which the project's own well check on the same GDS does not
find.

Placement and abutment
----------------------

Place every copy in the orientation R0, in one row, with the origins of neighbouring copies 2,101.92 um apart.
The east edge of each copy then touches the west edge of the next. Each ``chain_out_*`` pin on the east edge
has the same layer and the same offset from the south edge as its ``chain_in_*`` partner on the west edge, so
two abutted copies connect pin to pin with no routing.

.. list-table::
   :header-rows: 1

   * - West pin
     - East pin
     - Layer
     - Offset from the south edge
   * - ``chain_in_valid`` (in)
     - ``chain_out_valid`` (out)
     - Metal3
     - 16.38 um
   * - ``chain_in_data[i]`` (in)
     - ``chain_out_data[i]`` (out)
     - Metal3
     - 18.06 + 1.68 i um, from 18.06 um (bit 0) to 204.54 um (bit 111)
   * - ``chain_in_credit`` (out)
     - ``chain_out_credit`` (in)
     - Metal3
     - 206.22 um

Offsets are to the centre of the pin. Each pin is 0.24 um tall and reaches 0.60 um in from its edge. All 114
pairs match in the LEF of r28b. Tie ``chain_in_valid`` and ``chain_in_data`` of the westmost copy low, and
return credits to the eastmost copy's ``chain_out_credit`` as *Bonito-HCF interface*, Chain, describes.

The track input pins lie on the south edge, and the AXI, clock, reset and scan pins on the north edge, all on
Metal2 (253 pins in r28b). The LEF obstructs Metal1 to Metal5 over the whole macro. TopMetal1 carries the
macro's supply pins, and TopMetal2 is left to the chip.

Clock pins
----------

.. list-table::
   :header-rows: 1

   * - Pin
     - Place
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - North edge, Metal2, centre 1,075.20 um from the west edge
     - 7.14 ns
     - 40 ns
   * - ``aclk``
     - North edge, Metal2, centre 1,077.12 um from the west edge
     - 14.28 ns, the chip's divide-by-2 of ``clk`` with rising edges aligned
     - 40 ns, from the same test clock as ``clk``

The ``aclk`` pin may arrive up to 0.2 ns before or after the ``clk`` pin, at every corner and in both modes.
Paths between the two clocks are single-cycle paths of 7.14 ns inside the macro, and this difference comes off
their margin. The macro's constraints apply it as source latency on ``aclk``, -0.2 ns early and +0.2 ns late. In
your own constraints you can apply it as uncertainty between the two clocks only, as the two-copy test top does,
so that paths from ``aclk`` to ``aclk`` do not pay it as well.

In ``shift`` both clocks run at 40 ns with their rising edges aligned, so your chip must bypass its ``aclk``
divider in ``shift`` and drive ``aclk`` from the test clock that drives ``clk``.

The macro's clock latency is in its Liberty views. Each view gives each clock pin the earliest and the latest
arrival at a clocked pin inside the macro (its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, rising
edge), and the latency file beside it gives the mean arrival at the registers, from which the port budgets
count. In r28b:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` earliest / latest
     - ``clk`` mean
     - ``aclk`` earliest / latest
     - ``aclk`` mean
   * - slow (1.08 V, 125 C)
     - 1.830 / 2.382 ns
     - 2.0147 ns
     - 1.954 / 1.969 ns
     - 1.9626 ns
   * - typical (1.20 V, 25 C)
     - 1.194 / 1.603 ns
     - 1.3199 ns
     - 1.281 / 1.297 ns
     - 1.2897 ns
   * - fast (1.32 V, -40 C)
     - 0.837 / 1.154 ns
     - 0.9293 ns
     - 0.913 / 0.931 ns
     - 0.9225 ns

The clock tree meets the specification's three clock targets. The project's own clock check times every
register and SRAM clock pin of both clocks on r28b's routed ECO database, with that database's slow extraction,
and reads an insertion delay of 2.533 ns against 2.7 ns and a skew of 0.580 ns against 0.6 ns. No SRAM is
clocked more than 0.207 ns ahead of its channel registers, against 0.3 ns.

The check's insertion delay is higher than the latest ``clk`` arrival of the slow view (2.382 ns). The check
times the clock with the macro's functional constraints, which derate every delay by 5% late and drive each
clock pin from an sg13g2_buf_8 cell. The Liberty arcs carry neither, because your chip applies its own derates
and drives the pin from its own tree. The derate alone brings 2.382 ns to 2.501 ns.

Resets
------

Each copy has one reset for each clock, and every copy of a row must take the same ``rst_n`` and the same
``aresetn``, because the credit count of each chain link is only consistent when both of its ends are reset
together. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Clears the whole core, so every event in the copy is lost, and returns the cuts, windows and counters
       to their reset values. ``trk_in_ready`` is low, no record is sent and no credit is returned. An AXI
       access that was accepted and not yet answered is answered once with SLVERR and has not acted, and the
       AXI slave accepts nothing more until the core's reset ends.
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles
     - Clears the AXI slave and the access crossing. An access in progress is abandoned without a response, as
       AXI4 requires of a master that is reset with its slave, and a write whose address and data handshake
       took place at an ``aclk`` edge before ``aresetn`` fell has acted once, and any other access in progress
       has not acted. The core, its events, its configuration and its counters are kept.

Each reset pin passes a two-flop synchronizer on its own clock, which asserts and releases on a rising edge,
and the core's reset passes three more ``clk`` stages after it. A record can therefore still leave on
``chain_out`` up to the fifth ``clk`` edge after ``rst_n`` falls, and it is a valid result. Such a record can
belong to an event that then ends without its end-of-event record. From the sixth edge after the fall to the
fifth after the rise, ``trk_in_ready``, the AXI ready outputs, ``chain_out_valid`` and ``chain_in_credit``
stay low. The full rules are in *Bonito-HCF specification*, Resets.

Power
-----

The supply pins are the macro's TopMetal1 straps, 3 um wide, which run north to south from 11 um to 2,612 um
above the south edge. VDD and VSS alternate every 30.24 um, so each net has a strap every 60.48 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - First and last strap centre from the west edge
   * - ``VDD``
     - 35
     - 34.74 um and 2,091.06 um
   * - ``VSS``
     - 34
     - 64.98 um and 2,060.82 um

Your chip's grid joins these straps from TopMetal2, whose straps run east to west across the copies. The
two-copy test top stands in for it with 8 um TopMetal2 straps, one VDD and one VSS strap every 60.48 um, each
joined to every TopMetal1 strap of its net that it crosses.

The static drop limit of 3% of the supply is shared between the two levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - Part
     - Limit per rail
     - Measured
   * - Inside the macro, from the TopMetal1 pins
     - 2%
     - 0.19% on VDD (2.29 mV) and 0.17% on VSS (2.05 mV) at 1.20 V with the workload's 164 mW (r28b sign-off
       run, each TopMetal1 strap fed at every crossing of the test top's TopMetal2 straps)
   * - The chip's grid, to the TopMetal1 pins
     - 1%
     - 0.11% on VDD and 0.10% on VSS in the test top's grid (two-copy top on the r13 views)
   * - In all
     - 3%
     -

The macro's figure holds for a TopMetal2 grid with a VDD and a VSS strap at least every 60.48 um across the
copies, and a coarser grid raises it. Your grid must keep its own drop, from the pads to every crossing over a
copy, within 1%.

The test top's sign-off run on the r28b views passes its drop check as well, but its copies draw no power there,
so that run does not measure the chip grid's share.

Scan and test mode
------------------

Full scan uses eight chains, each from ``scan_in[i]`` to ``scan_out[i]``, and no chain crosses clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each (r28b)
   * - 0 to 6
     - ``clk``
     - 2,364 to 2,368 (chains 0 and 1: 2,368, chain 4: 2,364, the others 2,367)
   * - 7
     - ``aclk``
     - 86

To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at 40 ns as in Clock pins. ``scan_en``
also opens every clock gate. ``test_mode`` bypasses both reset synchronizers and the core reset's three delay
stages, so that your tester drives the resets of the flops directly. Hold ``rst_n`` and ``aresetn`` high while
you shift. In functional use hold both ``scan_en`` and ``test_mode`` low.

Every chain ends on a flop with a reset, so each ``scan_out`` is known after its own domain's reset in
functional use. The flow stitches the chains this way from commit 84ee204 on, and ``make reset-x`` checks it on
the routed netlist with each reset alone and with both together. It passes on r28b.

Views
-----

``make views`` writes every view from the final database into ``build/views``, one corner to a session. Each
file is also a target of its own (``make build/views/bonito_hcf.slow.lib``, for example). ``VIEW_DB`` selects
another database and ``VIEWS_DIR`` another folder. Views written from an earlier stage have estimated
parasitics, and their figures are estimates. The line of each corner's log that counts the drivers without
full parasitics must read zero for a view of the routed block, as it does in r28b.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How to read it
   * - Layout
     - ``bonito_hcf.gds``
     - The whole layout with the kit's standard cells and SRAMs merged in, top cell ``bonito_hcf``, origin at
       the south-west corner. It carries no metal fill. It is a copy of the GDS that ``make gds`` streams.
   * - Abstract
     - ``bonito_hcf.lef``
     - Outline, pins and obstructions, as in Placement and abutment and in Power.
   * - Timing models
     - ``bonito_hcf.slow.lib``, ``bonito_hcf.typical.lib``, ``bonito_hcf.fast.lib``
     - One Liberty view for each corner, with the clock latency of each clock pin. The delay arcs carry no
       derate, so your constraints apply the 5% derates to them as to every other cell. No timer derates a
       setup or hold value, so those values already hold the 5% derates on the macro's own input paths and
       clock tree. ``axi_bresp[0]`` and ``axi_rresp[0]`` are tied to 0 and carry that value as their function.
   * - Clock latency
     - ``bonito_hcf.slow.latency.tcl`` and so on
     - Sets ``copy_latency(clk)`` and ``copy_latency(aclk)`` to the mean clock arrival at the registers, in ns.
       Add it to every input and output delay that you give relative to the macro's clock pin, because the
       budgets of *Bonito-HCF interface*, Timing at the ports, count from that arrival.
   * - Netlist
     - ``bonito_hcf.v``
     - Gate-level Verilog of the final database, with the kit's cells and SRAMs and without supply pins. Read
       it with the kit's Liberty files for flat timing or gate-level simulation.
   * - Transistor-level netlists
     - ``bonito_hcf.cdl``, ``bonito_hcf.blackbox.cdl``
     - For your LVS. The subcircuit ``bonito_hcf`` instantiates the kit's standard cells, whose subcircuits your
       deck takes from the kit's cell netlist, and the kit's SRAMs, whose netlists the file includes with
       ``.INCLUDE`` at their place under ``$PDK_ROOT`` on the machine that wrote it (change the paths if your kit
       lies elsewhere). Fill cells carry no devices and are left out. The black-box netlist declares each SRAM
       by its pins only.
   * - Parasitics
     - ``bonito_hcf.slow.spef``, ``bonito_hcf.typical.spef``, ``bonito_hcf.fast.spef``
     - Extracted with the kit's rules. The kit's rules are nominal, so the slow and fast files scale every
       capacitance by 1.12 and 0.88 in their ``*C_UNIT`` line, which your reader must honour.
   * - Constraints
     - ``bonito_hcf.func.sdc``, ``bonito_hcf.shift.sdc``
     - The macro's own constraints of each mode, for timing it flat from the netlist and the SPEF. Each port
       budget counts from the clock pin of a register whose arrival is the mean arrival at the slow corner.

The SRAMs' fast view is characterized at -55 C, against -40 C for the standard cells. Every fast-corner figure
of a path that starts or ends at an SRAM rests on that view and is an estimate, and so are the macro's fast setup
and hold figures at sign-off, which include such paths. The port arcs of the fast Liberty view begin and end at
registers, so they do not rest on it.

Two-copy test top
-----------------

``bonito_pair`` holds two copies of the macro, ``u_west`` and ``u_east``, side by side, so that every
``chain_out_*`` pin of ``u_west`` meets its ``chain_in_*`` partner on ``u_east`` with no routing between them.
The top adds no logic of its own apart from a buffer at each port and the clock tree to both copies. It proves
the abutment, stands in for your chip's grid, and lets you compare the chain path's timing from the Liberty
views with flat timing of the same layout.

Both copies share the clocks, the resets and the test controls. Each copy has its own track input and its own
AXI port, named with the prefixes ``west_`` and ``east_``. The chain ports of the top are those of a row of
two. Scan chain *i* of the top runs through chain *i* of ``u_west`` and then chain *i* of ``u_east``, so the top
keeps eight chains and chain 7 stays on ``aclk``. In the RTL each copy ties ``scan_out`` low, so the top's
``scan_out`` is low in RTL simulation too.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Connects to
   * - ``clk``
     - in
     - 1
     -
     - ``clk`` of both copies
   * - ``aclk``
     - in
     - 1
     -
     - ``aclk`` of both copies
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - ``rst_n`` of both copies
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - ``aresetn`` of both copies
   * - ``scan_en``
     - in
     - 1
     -
     - ``scan_en`` of both copies
   * - ``test_mode``
     - in
     - 1
     -
     - ``test_mode`` of both copies
   * - ``scan_in``
     - in
     - 8
     -
     - ``u_west.scan_in``
   * - ``scan_out``
     - out
     - 8
     -
     - ``u_east.scan_out`` (``u_west.scan_out`` drives ``u_east.scan_in``)
   * - ``chain_in_valid``, ``chain_in_data[111:0]``
     - in
     -
     - ``clk``
     - ``u_west.chain_in_valid``, ``u_west.chain_in_data``
   * - ``chain_in_credit``
     - out
     - 1
     - ``clk``
     - ``u_west.chain_in_credit``
   * - ``chain_out_valid``, ``chain_out_data[111:0]``
     - out
     -
     - ``clk``
     - ``u_east.chain_out_valid``, ``u_east.chain_out_data``
   * - ``chain_out_credit``
     - in
     - 1
     - ``clk``
     - ``u_east.chain_out_credit``
   * - ``west_trk_in_valid``, ``west_trk_in_data[127:0]``, ``west_trk_in_kind[1:0]``, ``west_trk_in_last``
     - in
     -
     - ``clk``
     - ``trk_in_valid``, ``trk_in_data``, ``trk_in_kind``, ``trk_in_last`` of ``u_west``
   * - ``west_trk_in_ready``
     - out
     - 1
     - ``clk``
     - ``u_west.trk_in_ready``
   * - ``east_trk_in_valid``, ``east_trk_in_data[127:0]``, ``east_trk_in_kind[1:0]``, ``east_trk_in_last``
     - in
     -
     - ``clk``
     - ``trk_in_valid``, ``trk_in_data``, ``trk_in_kind``, ``trk_in_last`` of ``u_east``
   * - ``east_trk_in_ready``
     - out
     - 1
     - ``clk``
     - ``u_east.trk_in_ready``
   * - ``west_axi_*``
     - as ``axi_*``
     - as ``axi_*``
     - ``aclk``
     - ``axi_*`` of ``u_west``, port for port (``west_axi_awvalid`` to ``axi_awvalid`` and so on)
   * - ``east_axi_*``
     - as ``axi_*``
     - as ``axi_*``
     - ``aclk``
     - ``axi_*`` of ``u_east``, port for port

The AXI ports of each copy are the 17 ports of *Bonito-HCF interface*, Ports: ``awvalid``, ``awready``,
``awaddr[7:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``,
``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[7:0]``, ``rvalid``, ``rready``, ``rdata[31:0]`` and
``rresp[1:0]``. Each reaches only the register map of its own copy.

Operation
^^^^^^^^^

Each copy behaves exactly as *Bonito-HCF interface* describes for one copy, and the two copies load and
process their events independently. Hold ``scan_en`` and ``test_mode`` low in functional use, and drive the
resets as in Resets. Both copies leave reset together, so the link between them starts with 8 credits in
``u_west``.

The testbench plays the two neighbours of the row. As the west neighbour it starts each reset with 8 credits
for ``u_west``'s input FIFO, sends on ``chain_in_*`` only while it holds one, and gains one for each cycle in
which ``chain_in_credit`` is high. As the east neighbour it receives on ``chain_out_*`` and returns one credit
on ``chain_out_credit`` for each record that it has taken, with at most 8 records outstanding.

Every record of ``u_west``, local or passed on from ``chain_in``, passes through ``u_east``'s merge, where it
takes turns with ``u_east``'s own results as *Bonito-HCF interface*, Chain, describes. The records of each
source keep their order, and the order between sources is free. Give the two copies different SECTOR values
(and commit them before the first event) so that you can tell their records apart at ``chain_out``. A record
taken from ``chain_in`` when both copies' input FIFOs are empty, both hold a credit and neither has a local
result waiting leaves on ``chain_out`` six cycles later, three in each copy.

When you reset the row with ``rst_n`` in mid-traffic, reset its neighbours with it, because every event in the
copies and every credit of the links is lost. The testbench's ``test=reset`` run does this at the minimum
length: the fitter withdraws the record that it is offering, the west neighbour stops sending and the east
neighbour stops returning credits, and afterwards both start again with 8 credits and the events counted from
0. With ``aresetn`` alone the copies go on with their events, configuration and counters, and the master,
reset with the slave, abandons its access in progress.

Timing
^^^^^^

Every port of the test top keeps the budget of the copy pin behind it (*Bonito-HCF interface*, Timing at the
ports), counted from that copy's clock pin plus its latency from the views. ``chain_in_data`` thus arrives up
to 2.5 ns after the mean clock arrival at ``u_west``'s registers, and ``chain_out_data`` is valid 2.5 ns before
the next clock edge reaches the registers of the next copy east. The clock ports sit midway between the two
copies' clock pins, and each clock reaches both copies through a symmetric tree. The 0.2 ns between the
``aclk`` and ``clk`` pins is applied as uncertainty between the two clocks (0.41 ns for setup and 0.25 ns for
hold, each including the clock's own uncertainty).

The chain path between the copies is timed twice. Sign-off times the top with each copy as its Liberty view,
and ``make flat-timing`` times the same layout flat from the netlists and parasitics of both levels.
``make correlate`` runs both at every corner, one corner to a session, and fails when the chain path's setup
or hold slack differs between them by more than 3% of the period (0.214 ns). On the r28b views the chain path's
slack reads as follows.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, views / flat
     - Difference
     - Hold, views / flat
     - Difference
   * - slow
     - 4.497 / 4.453 ns
     - +0.044 ns
     - 0.521 / 0.523 ns
     - -0.002 ns
   * - typical
     - 5.441 / 5.412 ns
     - +0.029 ns
     - 0.298 / 0.295 ns
     - +0.003 ns
   * - fast
     - 5.950 / 5.933 ns
     - +0.017 ns
     - 0.167 / 0.164 ns
     - +0.003 ns

The test top has been built on the r28b views. Its sign-off run with every group but DRC passed 25 groups,
with a setup slack of +0.237 ns at slow and a hold slack of +0.088 ns at fast. Three groups are open. In ``sdc``
the top's port delays, which add each copy's clock latency, fall outside the range that the check expects
against the mean clock arrival. LVS passes 10 of its 11 items, but it cannot take the macro inside as clean, and
``levels`` cannot accept the macro's GDS, until a whole sign-off run of the macro itself has passed. DRC of the
top has not been run on these views.

Building the test top
^^^^^^^^^^^^^^^^^^^^^

``make pair`` builds the layout in ``build/bonito_pair`` from the views: synthesis of the top alone, the
floorplan with both copies placed by abutment and a pin straight out from each copy pin, the power grid, the
port buffers and antenna cells, the clock tree, routing and the GDS. The grid is the TopMetal2 grid of Power
over the whole die. The top's own cells stand in margins around the copies, with Metal1 rails, Metal5 straps and
TopMetal1 straps of their own. Each copy input, and each gate that a copy drives, gets an antenna cell beside
it, because the copies' abstracts carry no antenna figures. The chain inputs of ``u_east`` need none, since they
touch the pins of ``u_west`` that drive them. A hold stage after the clock tree repairs the reset inputs in
``shift`` at the fast corner, where the tester drives both resets directly.
