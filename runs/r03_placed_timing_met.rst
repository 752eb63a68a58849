Run 03: placed timing met at the slow corner
============================================

The RTL at commit 39f6753, after the bearing unit, the decision unit, the
feedback store, the down-converter, the ADC interface and the lanes were
pipelined further and the shift groups rebalanced, synthesized and placed by
``make check`` (steps synth and place), then ``make place-report``.

What changed since run 02
-------------------------

* Each unit's long paths were split in the RTL: selects and decodes moved a
  cycle ahead and registered, multipliers built as carry-save terms with the
  final add split over two stages, accumulators added in pieces with late
  carries, and the decision unit's reciprocal input spread over three cycles.
  The loop now takes 9 cycles (limit 10) and a symbol 1,111 (limit 1,152).
* Every unit has its own copy of the chip and datapath resets.
* The flow's bound on ``test_mode`` ran through the group clock muxes into the
  memories' clock pins (-63.4 ns in an intermediate run), and the placer and
  repair worked on those paths; that way is now cut in the flow's
  constraints, with a written reason.
* Each carrier's accumulator rings in the down-converter and bearing unit
  take its lane's shift-group clock, and the shared units were reassigned,
  which brought the chains from 43% to 9.3% apart.

Results
-------

::

   worst slack max 0.40          (all groups, slow corner, before the clock tree)
   tns max 0.00
   group clk:          +0.97 ns  u_core.u_lane[3].u_eq.ring_addr[4]
   group asynchronous: +0.40 ns  u_core.u_bearing.g_ring[1].corr_q[13][6] RESET_B
   [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges (trial global route)
   [INFO GRT-0018] Total wirelength: 6847819 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - worst slack, clk
     - -2.97 ns
     - +0.97 ns
   * - worst slack, all groups
     - -57.6 ns
     - +0.40 ns
   * - instances (cells and SRAMs)
     - 81,470
     - 86,811
   * - registers
     - 15,137
     - 17,415
   * - die
     - 2,807 um
     - 2,891 um
   * - utilization after scan / placed
     - 52.34% / 53.79%
     - 52.71% / 53.57%
   * - scan chains
     - 43% apart
     - 2,111 to 2,327 flops, 9.3% apart

The placed netlist, with 17,406 scan flops stitched into eight chains, was
proved equal to the RTL by the equivalence checker, and the early sign-off on
the placed layout passes lock, sdc, constrained and exceptions in all three
modes.

Not run: the clock tree, routing, hold at the fast corner, and every
sign-off check after placement. The synthesis still fills spare slack with
area, so paths near zero after synthesis can move by about 0.5 ns between
placements; the clock-tree stage will show how much margin remains.
