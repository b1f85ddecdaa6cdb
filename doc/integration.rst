Bonito-HCF integration notes
============================

These notes tell you how to place and connect Bonito-HCF in a chip. The views that they refer to are not
built yet, and this page says so where it matters.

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

The macro's Liberty views at the slow, typical and fast corners will carry its clock latency. The SRAMs'
fast view is characterized at -55 C, against -40 C for the standard cells, so fast-corner figures of
paths through an SRAM rest on that view. The views, LEF and GDS are not built yet.
