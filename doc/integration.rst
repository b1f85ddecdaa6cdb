Bonito-HCF integration notes
============================

These notes tell you how to place and connect Bonito-HCF in a chip. The views that they refer to are built
by ``make views`` from the routed block.

Clock pins
----------

Drive ``clk`` at 7.14 ns and ``aclk`` from the chip's divide-by-2 of the same clock, with the rising edges
aligned. The ``aclk`` pin may arrive up to 0.2 ns before or after the ``clk`` pin, because paths between
the two clocks are timed as single-cycle paths of 7.14 ns inside the macro. The macro's constraints apply
this difference as source latency on ``aclk``, early and late. In ``shift`` both clocks run at 40 ns, so
the chip must bypass its ``aclk`` divider there and drive ``aclk`` from the test clock.

Resets
------

Every copy of a row takes the same ``rst_n`` and the same ``aresetn``, because the credit count of each
chain link is only consistent when both of its ends are reset together. Keep both clocks running while
either reset is low, for at least the lengths given in *Bonito-HCF specification*, Resets.

Abutment
--------

Copies are placed side by side in one row, west to east, with no space between them. Each
``chain_out_*`` pin on the east edge has the same layer (Metal3) and the same offset from the south edge as
its ``chain_in_*`` partner on the west edge, so two abutted copies connect pin to pin with no routing.
Tie ``chain_in_valid`` of the westmost copy low, and return credits to the eastmost copy's
``chain_out_credit`` as *Bonito-HCF interface*, Chain, describes.

Power
-----

The supply pins are the TopMetal1 straps of the macro's grid. Connect them from TopMetal2, which belongs to
the chip. The macro keeps its own static drop within 2% of the supply on each rail, which leaves 1% for the
chip's grid above it.

Timing views
------------

The macro's Liberty views at the slow, typical and fast corners carry its clock latency, so every arc counts
from the ``clk`` or ``aclk`` pin. ``make views`` writes them from the routed database, one corner to a
session, together with the LEF abstract, the netlist, the SPEF of each corner, the constraints of both modes
and the GDS, into ``build/views``. The delay arcs carry no derate and no driving cell, so your constraints
apply the 5% derates to them as to every other cell. A timer never derates a setup or hold value, so those
values already hold the 5% derates on the macro's own input paths and clock tree, as flat timing of your chip
would apply them.

The port budgets of *Bonito-HCF interface*, Timing at the ports, count from the mean clock arrival at the
macro's registers, which lies behind the clock pin. For each corner the views therefore include a short Tcl
file (``bonito_hcf.slow.latency.tcl`` and so on) that sets ``copy_latency(clk)`` and ``copy_latency(aclk)`` to
that arrival in ns. Add it to every input and output delay that you give relative to the macro's clock pin.

The SRAMs' fast view is characterized at -55 C, against -40 C for the standard cells, so fast-corner
figures of paths through an SRAM rest on that view. ``make views VIEW_DB=...`` writes views from an earlier
database while the block is being built, and their figures are then estimates. Check the line of each view
log that counts the drivers without full parasitics: it must be zero for a view from the routed block.

Transistor-level netlists
-------------------------

``make views`` also writes the macro's CDL netlist, ``bonito_hcf.cdl``, for your layout-versus-schematic run.
Its subcircuit ``bonito_hcf`` instantiates the kit's standard cells, whose subcircuits your deck takes from the
kit's cell netlist, and the kit's SRAMs, whose netlists the file names with ``.INCLUDE`` at their place in the
kit. Fill cells carry no devices and are left out. ``bonito_hcf.blackbox.cdl`` is the same netlist with each
SRAM declared by its pins only, for a comparison that treats the SRAMs as black boxes.

Two-copy test top
-----------------

``bonito_pair`` is a test top that holds two copies of the macro, ``u_west`` and ``u_east``, side by side.
The copies abut, so that every ``chain_out_*`` pin of ``u_west`` meets its ``chain_in_*`` partner on
``u_east`` with no routing between them. The top adds no logic of its own apart from a buffer at each port
and the clock tree to both copies. You use it to prove the abutment and to compare the chain path's timing
from the Liberty views with flat timing of the same layout.

Both copies share the clocks, the resets and the test controls. Each copy has its own track input and its
own AXI port, named with the prefixes ``west_`` and ``east_``. The chain ports of the top are those of a row
of two: ``chain_in_*`` belongs to ``u_west`` and ``chain_out_*`` to ``u_east``. Scan chain *i* of the top runs
through chain *i* of ``u_west`` and then chain *i* of ``u_east``, so the top keeps eight chains and chain 7
stays on ``aclk``. In the RTL each copy ties ``scan_out`` low, so the top's ``scan_out`` is low in RTL
simulation too.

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
process their events independently. Hold ``scan_en`` and ``test_mode`` low in functional use. Drive the
resets as for one copy, with the lengths of *Bonito-HCF specification*, Resets. Both copies leave reset
together, so the link between them starts with 8 credits in ``u_west``.

The testbench plays the two neighbours of the row. As the west neighbour it starts each reset with 8
credits for ``u_west``'s input FIFO, sends on ``chain_in_*`` only while it holds one, and gains one for each
cycle in which ``chain_in_credit`` is high. As the east neighbour it receives on ``chain_out_*`` and returns
one credit on ``chain_out_credit`` for each record that it has taken, with at most 8 records outstanding.

Every record of ``u_west``, local or passed on from ``chain_in``, passes through ``u_east``'s merge, where it
takes turns with ``u_east``'s own results as *Bonito-HCF interface*, Chain, describes. The records of each
source keep their order, and the order between sources is free. Give the two copies different SECTOR values
(and commit them before the first event) so that you can tell their records apart at ``chain_out``. A record
taken from ``chain_in`` when both copies' input FIFOs are empty, both hold a credit and neither has a local
result waiting leaves on ``chain_out`` six cycles later, three in each copy.

When you reset the row with ``rst_n`` in mid-traffic, reset its neighbours with it, because every event in
the copies and every credit of the links is lost. The pin passes two synchronizer stages and three delay
stages, so a record can still leave on ``chain_out`` up to the fifth ``clk`` edge after ``rst_n`` falls, and
it is a valid result. From the sixth edge after the fall to the fifth after the rise, ``trk_in_ready``, the
AXI ready outputs, ``chain_out_valid`` and ``chain_in_credit`` of both copies stay low. The testbench's
``test=reset`` run does this at the minimum length: the fitter withdraws the record that it is offering, the
west neighbour stops sending and the east neighbour stops returning credits, and afterwards both start again
with 8 credits and the events counted from 0. With ``aresetn`` alone the copies go on with their events,
configuration and counters, and the master, reset with the slave, abandons its access in progress.

Timing
^^^^^^

Every port of the test top keeps the budget of the copy pin behind it (*Bonito-HCF interface*, Timing at
the ports), counted from that copy's clock pin plus its latency from the views. ``chain_in_data`` thus
arrives up to 2.5 ns after the mean clock arrival at ``u_west``'s registers, and ``chain_out_data`` is
valid 2.5 ns before the next clock edge reaches the registers of the next copy east. The clock ports sit
midway between the two copies' clock pins, and each clock reaches both copies through a symmetric tree.

At this level the allowed 0.2 ns between the ``aclk`` and ``clk`` pins is applied as uncertainty between the
two clocks (0.41 ns for setup and 0.25 ns for hold, each including the clock's own uncertainty). As source
latency on ``aclk``, which the macro's own constraints use, it would also count on every path from ``aclk``
to ``aclk``, whose two ends see the same edge.

The chain path between the copies is timed twice. Sign-off times the top with each copy as its Liberty view,
and ``make flat-timing`` times the same layout flat from the netlists and parasitics of both levels.
``make correlate`` runs both at every corner, one corner to a session, and fails when the chain path's setup
or hold slack differs between them by more than 3% of the period (0.214 ns).

Building the test top
^^^^^^^^^^^^^^^^^^^^^

``make pair`` builds the layout in ``build/bonito_pair`` from the views: synthesis of the top alone, the
floorplan with both copies placed by abutment and a pin straight out from each copy pin, the power grid, the
port buffers and antenna cells, the clock tree, routing and the GDS. The grid is a TopMetal2 grid over the
whole die, which joins both copies' TopMetal1 supply pins and stands in for the chip's. The top's own cells
stand in margins around the copies, with Metal1 rails, Metal5 straps and TopMetal1 straps of their own. Each
copy input, and each gate that a copy drives, gets an antenna cell beside it, because the copies' abstracts
carry no antenna figures. The chain inputs of ``u_east`` need none, since they touch the pins of ``u_west``
that drive them. A hold stage after the clock tree repairs the reset inputs in ``shift`` at the fast corner,
where the tester drives both resets directly.

