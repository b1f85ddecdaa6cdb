Run r17: trials of timing-driven global placement, judged at the tree stage
==========================================================================

The r15 and r16 records left timing-driven global placement as one candidate for lane 0's setup miss. It had
been off since it stopped in the resizer (RSZ-2008) on an older OpenROAD. Run r17 tried it again with OpenROAD
26Q2, from the r13 power-grid database (flow of commit 46f9b15), in build folders of their own, at eight threads
as the flow's placement runs. The trials differ from the committed ``flow/place.tcl`` only as listed; trial d,
the only one that reached a legal placement, is kept as ``runs/r17/place_trial.diff``. None is part of the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the flow
     - Placement repair, setup WNS / TNS (ns)
     - Result
   * - r13 (baseline)
     - none
     - -0.199 / -0.2 (after repair), -0.20 / -0.22 (final)
     - legal, 2,613,107 um\ :sup:`2`
   * - a
     - ``-timing_driven``
     - -1.728 / -32.1
     - legal, 2,618,490 um\ :sup:`2`; 11,547 ``sg13g2_buf_1`` and 1,089 ``sg13g2_buf_2`` (r13: none)
   * - b
     - a, with the flow's bar on the two smallest buffers and the delay cells set before global placement
     - -0.007 / -46.6 (after repair)
     - legalization failed on one cell (DPL-0036), a 12 um ``sg13g2_buf_16`` in the 10 um strip between lane
       0's fence and the core's west edge
   * - c
     - b, with cells in that strip handed to the fence
     - -0.007 / -46.6 (after repair)
     - legalization stopped on a lane cell (DPL-0017)
   * - d
     - b, with both lane fences 15 um from the core's side edges instead of 10 um
     - -0.076 / -46.7 (after repair), -0.08 / -0.08 (final)
     - legal, 2,692,358 um\ :sup:`2` (3% more than r13)

Trial a shows why the smallest buffers matter here: the timing-driven mode runs the resizer's design repair
inside global placement, before the flow bars ``sg13g2_buf_1`` and ``sg13g2_buf_2``, and keeps its buffers. Its
worst path (``runs/r17/worst_place.tcl``) runs from ``g_lane[0].u_lane/dy[7]`` into a partial product of
``u_dot_right`` through single-drive XNOR gates that drive 45 to 78 fF each, 8.31 ns in all.

Trial d, judged at the tree stage with the committed scan and tree scripts:

.. list-table::
   :header-rows: 1

   * - Slow corner unless marked
     - r13
     - r17 trial d
   * - Setup WNS / TNS after the tree stage's repairs (ns)
     - -0.281 / -5.3
     - -0.284 / -7.4
   * - Setup WNS / TNS at the tree stage's end (ns)
     - -0.655 / -11.7
     - -1.372 / -35.2
   * - Hold WNS at fast at the tree stage's end (ns)
     - 0.000
     - -0.216
   * - clk insertion delay / skew (ns)
     - 3.900 / 0.941
     - 3.981 / 0.782

The better reading after placement did not carry through the tree: at the tree stage's end, which tracked the
first global route in r15, setup is 0.7 ns worse than r13's and hold at fast is left open. Timing-driven
placement is therefore not adopted, and the trial was not taken to global route.

Also read
---------

- The r16 multiplier synthesized with the flow's ABC speed script instead of its area script
  (``ABC_SCRIPT=abc_speed bash runs/r16/multiplier.sh OUT_DIR``) reads 4.51 ns (24 gates, 34,842 um\ :sup:`2`)
  against 2.89 ns (26 gates, 33,884 um\ :sup:`2`). A delay target (``abc -D 7140``) changed neither, so the area
  script stays.

Not run
-------

- Global route, detailed route and any ``signoff run`` of the trials.
