Run 08: the kit's extra DRC rule decks and the hold margin at the memories
=========================================================================

The kit's extra DRC rule decks had never run on this chip: the whole
sign-off leaves them out (``decks.extra_rules = false``), because one of
them ran for over two hours flat on one thread in run r06. This run gave
them to the sign-off command once, on the final GDS of run r07 (the layout
of commit 96d0207, unchanged since), with ``make drc-extra``. The
configuration ``signoff/extra_drc/conversano.toml`` equals
``signoff/conversano.toml`` but for ``decks.extra_rules = true`` and a
patience of 12, and the run was::

   signoff run signoff/extra_drc/conversano.toml --only drc -j 15 --out build/signoff/extra_drc -v

started at 17:05 on a 15-core machine, with other work beside it.

Extra rule decks
----------------

The command cut the extra rules into six parts, each a flat KLayout run on
one thread, and ran at most four of them side by side, beside the main
rules (front end, back end and wells) and the density deck. Times and
results are from the parts' own logs (``drc/extraN.log``):

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Time
     - Markers
   * - extra0
     - 179 front-end, pad, seal-ring and device rules (Act, AFil, Cnt,
       CntB, Gat, GFil, NW, pSD, Pad, Seal, TGO and others)
     - 11,370 s
     - 0
   * - extra1
     - LU.a (latch-up: P+ Activ in NWell to its tie)
     - 867 s
     - 0
   * - extra2
     - LU.d
     - 1,326 s
     - 0
   * - extra3
     - LU.d1
     - 1,302 s
     - 0
   * - extra4
     - LU.c, LU.c1
     - 5,137 s
     - 0
   * - extra5
     - 88 metal rules (M1 to M5 and TopMetal fill, slits, Via1 to Via4
       enclosures)
     - 828 s
     - 0

The main rules ran in the same run and found nothing, as in run r07
(``front``, 536 s; ``wells``, 545 s; ``back``, 710 s), and the density deck
gave the figures of run r07 in 1,186 s.

Every part ended with no marker. The whole run took 11,747 s (3 h 16 min),
almost all of it in part extra0, and the command passed the deck::

   PASS  drc          3 of 3 items passed, 11747 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 863 KLayout rules, density; markers in .../extra_drc/drc
           note: not counted: 816 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   figures: drc_violations=0
   SIGNOFF PARTIAL conversano (not signed off): 1 passed; not run: lock, design, ...

The verdict is PARTIAL because ``--only`` ran the DRC check alone. The
816 Pad.fR markers are the same ones that every whole run notes inside the
kit's pad cells. No marker needed a fix, so the layout and the GDS of run
r07 stand, and the release's whole sign-off (run r09) judged the same
layout.

Hold at the memory pins
-----------------------

Sign-off's worst hold slack, +0.036 ns at the fast corner, is a BIST
address into a tap store: ``u_core.u_mbist.g_lane[0].addr_stage[5]`` to
``A_BIST_ADDR[5]`` of lane 0's tap store. The path is the flop, two
inverters that setup repair put in and two hold buffers. The memory's clock
pin is 0.034 ns later than the flop's, and the kit's model asks 0.307 ns of
hold at that pin (sign-off's ``timing/func/fast_1p32V_m40C/hold.rpt``)::

   0.0584    0.0009    1.3457 ^ u_core.u_lane[0].u_eq.u_taps.u_macro/A_BIST_ADDR[5] (RM_IHPSG13_1P_512x32_c2_bm_bist)
             0.3071    1.3098   library hold time
                       0.0359   slack (MET)

``make memory-hold`` lists the worst hold slack of every memory's pin
groups at the fast corner, over the three modes, from the timing views of a
sign-off run. The table below is from the whole sign-off run of release 1.0
(run r09, the same layout), where every figure equals run r07's
(``build/signoff/final6``):

Worst hold slack in ns at the memory pins, fast corner (fast_1p32V_m40C), over the modes func, capture, shift

.. list-table::
   :header-rows: 1

   * - Memory
     - address
     - data
     - enables
     - BIST address
     - BIST data
     - BIST enables
   * - lane 0 taps
     - 0.126
     - 0.111
     - 0.133
     - 0.036
     - 1.412
     - 0.214
   * - lane 0 ring
     - 0.246
     - 0.137
     - 0.260
     - 0.150
     - 0.367
     - 0.161
   * - lane 1 taps
     - 0.150
     - 0.130
     - 0.104
     - 0.127
     - 0.474
     - 0.387
   * - lane 1 ring
     - 0.157
     - 0.118
     - 0.151
     - 0.118
     - 0.185
     - 0.154
   * - lane 2 taps
     - 0.144
     - 0.161
     - 0.256
     - 0.146
     - 0.270
     - 0.221
   * - lane 2 ring
     - 0.090
     - 0.124
     - 0.136
     - 0.142
     - 0.633
     - 0.129
   * - lane 3 taps
     - 0.114
     - 0.064
     - 0.139
     - 0.134
     - 0.172
     - 0.162
   * - lane 3 ring
     - 0.057
     - 0.126
     - 0.083
     - 0.109
     - 0.251
     - 0.156
   * - feedback store
     - 0.078
     - 0.099
     - 0.148
     - 0.135
     - 0.245
     - 0.127

Mode func: 790 memory pins, worst 0.036 ns, u_core.u_mbist.g_lane[0].addr_stage[5]$_DFF_P_/Q to u_core.u_lane[0].u_eq.u_taps.u_macro/A_BIST_ADDR[5].

Mode capture: 790 memory pins, worst 0.036 ns, u_core.u_mbist.g_lane[0].addr_stage[5]$_DFF_P_/Q to u_core.u_lane[0].u_eq.u_taps.u_macro/A_BIST_ADDR[5].

Mode shift: 790 memory pins, worst 0.036 ns, u_core.u_mbist.g_lane[0].addr_stage[5]$_DFF_P_/Q to u_core.u_lane[0].u_eq.u_taps.u_macro/A_BIST_ADDR[5].

All 790 timed memory input pins meet hold at the fast corner in every mode,
so the flow's hold margin covers the SRAM input hold at every memory. It
does not arrive at sign-off as 0.15 ns, though: the flow repairs hold
against its own parasitic estimate, once after the clock trees and once
at global routing, and the routed wires and sign-off's extraction take up
to 0.114 ns of it. Seven of the 54 pin groups end below 0.10 ns, on five
memories. The three modes give the same figures to the digits shown. Below
each group's clock mux a memory and the flops that launch into it share one
tree whichever clock the mux selects, and the part above the mux is common
to both ends of the path. The bit masks (``A_BM``, ``A_BIST_BM``) are tied
high and have no timed path.

Placement by unit
-----------------

``make unit-map`` draws the routed layout's cells by unit and the routing
density per 100 um tile (``doc/units.png``, ``doc/routing.png``; 14 s). It
shows that the floorplan's lane channels hold only lanes 1 and 2: lane 0's
logic lies in the upper centre column and lane 3's in the centre band east
of the feedback store, and each lane's burst detector sits in the west
memory column. The specification's floorplan section now says so. Timing
and routing are met with this placement, so the layout was not changed.
Signal wire fills 15% of the free tracks, and at most 46% in one tile, at
the east edge of the west band.
