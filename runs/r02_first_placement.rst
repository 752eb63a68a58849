Run 02: first placement of the full chip
========================================

The RTL at commit 245271f (every unit, before the timing work), synthesized
by ``tools/synth.tcl`` and placed by the layout flow (``make place``, then
``make place-report``) on the floorplan of ``flow/floorplan.tcl``, with scan
flops swapped in and eight chains stitched.

Floorplan
---------

The netlist holds 1,363,694 um2 of cells and 15,137 flops; counted at their
scan twins' size the flops add 219,717 um2, and the nine SRAMs take
687,248 um2. A 52% fill of the core less the reserved 250 um corner gives a
core of sqrt(2,270,659 / 0.52 + 250^2) = 2,104.5 um, snapped to
2,104.80 x 2,105.46 um, and a die of 2,807 um (350.4 um of pad ring on each
side). The plan's 1,780 um core assumed half the flops. The placed
utilization is 53.79% (52.34% after scan, before repair).

Timing at the slow corner, before the clock tree
------------------------------------------------

::

   group          worst slack   failing endpoints
   clk            -2.97 ns      618 (total -581 ns)
   asynchronous   -2.72 ns      518 (reset recovery)
   path delay     -57.6 ns      1,145
   others         met (lowest +1.05 ns, shift_clk0 scan enable)

   Startpoint: u_core.u_bearing.job_carrier[1]$_DFFE_PP0P_
   Endpoint:   u_core.u_bearing.corr_i[3][15][4]$_DFF_PP0_
     ... 30 cells, a nor2_1 driving 0.13 pF at 1.65 ns slew ...
                                 -2.97   slack (VIOLATED)

* The bearing unit (-2.97 ns), the decision unit (-2.27 ns) and the
  down-converter (-2.24 ns) fail on paths of about 30 to 40 cells, partly
  logic depth and partly single weak cells driving wide fanout. The lanes
  fail by -0.5 to -1.2 ns on their accumulators and multiplier stages. SRAM
  read paths meet with +1.24 ns, address paths with +6.9 ns.
* The path-delay group is the ``set_max_delay`` on ``test_mode``, which runs
  through the group clock muxes' selects into clock nets that have no tree
  yet.
* Reset recovery fails because the reset nets are buffered as long chains of
  weak cells before the clock-tree stage builds a reset tree.

A trial global route uses 18.6% of Metal2 to Metal5 with 3 tracks over.

Diagnosis and fixes that followed
---------------------------------

The RTL of the bearing unit, the decision unit, the down-converter and the
lanes is being pipelined further (run 03). The floorplan check passed 14 of
15 items; the scan chain lengths differed by 43% because the shift groups
hold 2,816, 4,951, 4,228 and 3,137 flops, and the groups are being
rebalanced. A placed-layout check added afterwards (``make check-place``)
found 4,684 supply pins of scan-enable buffers off the supply nets in this
run's DEF; the placed database is now globally connected before it is
written.
