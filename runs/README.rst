Runs
====

One row for each run that decided something; each has a record beside this
file. WNS and TNS are setup at the slow corner on ``clk``, in ns; hold is at
the fast corner. A dash means the run did not reach that stage.

``signoff.csv`` is generated: the sign-off command writes it with
``signoff run signoff/conversano.toml --record``. It holds the main figures
of run r28, the layout of release 1.6, against which later runs are
compared. Release 1.2's file also held the ECO's rows (``conversano-eco``),
which went with the ECO, and figures of runs r16, r11 and r07 stood in it
before.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - r01 first synthesis
     - dcc5a25
     - synthesis
     - -1.69 (estimate)
     - -
     - -
     - -
     - -
     - 2.94 mm2 cells, SRAMs and pads
   * - r02 first placement
     - 245271f
     - detailed placement
     - -2.97
     - -581
     - -
     - 3 tracks (trial global route)
     - -
     - die 2,807 x 2,807 um, 53.8% placed
   * - r03 placed timing met
     - 39f6753
     - detailed placement
     - +0.97 (+0.40 all groups)
     - 0.00
     - -
     - 6 tracks (trial global route)
     - -
     - die 2,891 x 2,891 um, 53.6% placed
   * - r04 stock clock tree (trial)
     - 39f6753
     - clock tree
     - -1.67 (adc_bclk port only; registers met)
     - -1.7
     - +0.02
     - -
     - -
     - 4,452 clock buffers, skew 1.28 ns, insertion 4.1 ns
   * - r05 first routed chip
     - 7583fbe
     - GDS, whole sign-off
     - +1.21 (sign-off, func)
     - 0.00
     - +0.031 (sign-off, func)
     - none
     - 0 router violations; decks not finished
     - 199 mW workload power, 4,113 clock buffers
   * - r06 routed chip at RTL freeze
     - cc59c1b
     - GDS, whole sign-off
     - +1.11 (sign-off, func)
     - 0.00
     - +0.034 (sign-off, func)
     - none
     - 0 router violations; density and 3 slit markers, two rule decks unfinished
     - 51.73% after scan, core 2,184.96 x 2,188.62 um, die 2,891 um
   * - r07 filled chip
     - 96d0207
     - GDS, whole sign-off
     - +1.11 (sign-off, func)
     - 0.00
     - +0.036 (sign-off, func)
     - none
     - 0 router violations; no marker from the main and density decks (extra decks not run)
     - 51.73% after scan, core 2,184.96 x 2,188.62 um, die 2,891 um
   * - r08 extra DRC decks
     - 00c14b0 (layout of 96d0207)
     - DRC with the extra decks (``--only drc``)
     - -
     - -
     - -
     - -
     - no marker from the main, density and extra decks (863 rules)
     - layout of run r07
   * - r09 release 1.0
     - cdee80a (layout of run r07, rebuilt)
     - GDS, whole sign-off, hand-off set
     - +1.11 (sign-off, func)
     - 0.00
     - +0.036 (sign-off, fast)
     - none
     - no marker from the main and density decks; LVS passes
     - die 8,357,881 um2 (outline goal met), 51.73% after scan
   * - r10 clock gating, first layouts
     - 1b1c01e to 493b2c1
     - GDS; trials of lane channels at placement and global route
     - +1.12 (sign-off, func)
     - 0.00
     - -0.031 (sign-off, shift, fast; mended in the flow)
     - 347 tracks over the adjusted capacity (free); 112,516 with the lanes held in their channels
     - none (router)
     - 74,815 instances after synthesis, die 2,845 um
   * - r11 release 1.1, working build
     - c7a928c (RTL frozen at 1fccc55)
     - GDS, whole sign-off with --record, hand-off set
     - +0.99 (sign-off, func)
     - 0.00
     - +0.030 (sign-off, fast)
     - none
     - no marker from the main and density decks; LVS passes
     - die 8,094,025 um2, 52.14% after scan, 2,026,269 um2 of cells
   * - r12 release 1.1
     - 549ba39 (layout of run r11, rebuilt)
     - GDS, whole sign-off, hand-off set, extra DRC decks
     - +0.99 (sign-off, func)
     - 0.00
     - +0.030 (sign-off, fast)
     - none
     - no marker from the main, density and extra decks; LVS passes
     - die 8,094,025 um2, 52.14% after scan, 2,026,269 um2 of cells
   * - r13 clock gates cloned by location (trial)
     - b85a6a4 (tree script changed, not kept)
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - tree 276,981 um2 against 213,421 (1,106 gate clones); not kept
   * - r14 release 1.1, started first thing in a session
     - 549ba39 (layout of runs r11 and r12, rebuilt)
     - GDS, whole sign-off, hand-off set
     - +0.99 (sign-off, func)
     - 0.00
     - +0.030 (sign-off, fast)
     - none
     - no marker from the main and density decks; LVS passes
     - die 8,094,025 um2, 52.14% after scan, 2,026,269 um2 of cells
   * - r15 wider leaves below the clock gates
     - 5ea6515 (not released; its tree is that of 1.2's base)
     - GDS, whole sign-off with --record, hand-off set
     - +1.06 (sign-off, func)
     - 0.00
     - +0.078 (sign-off, fast)
     - none
     - no marker from the main and density decks; LVS passes
     - die 8,094,025 um2, 52.14% after scan, 1,949,331 um2 of cells, tree 169,810 um2
   * - r16 spare cells and the bearing ECO
     - 28cb384 base, f0e38b5 ECO (released as 1.2 in run r17)
     - base and ECO to GDS, both sign-offs with --record, hand-off set of the ECO
     - +0.96 (sign-off, func, both)
     - 0.00
     - +0.075 base, +0.073 ECO (sign-off, fast)
     - none
     - no marker from the main and density decks; LVS passes; front-end masks equal
     - die 8,094,025 um2, 52.13% after scan, 1,984,170 um2 of cells with 21,604 um2 of spares; 73 spares used
   * - r17 release 1.2, started first thing in a session
     - 80e46bc (layouts of run r16, rebuilt)
     - base and ECO to GDS, both whole sign-offs, hand-off set of the ECO
     - +0.96 (sign-off, func, both)
     - 0.00
     - +0.075 base, +0.073 ECO (sign-off, fast)
     - none
     - no marker from the main, density and extra decks; LVS passes; front-end masks equal
     - die 8,094,025 um2, 52.13% after scan, 1,984,170 um2 of cells with 21,604 um2 of spares; 73 spares used
   * - r18 bursts lost where beacons overlap, two mends in the model
     - 6a57428
     - model only: the second-order decimator and the detector over 16 elements measured, the detector taken
     - -
     - -
     - -
     - -
     - -
     - -
   * - r19 the detector over 16 elements, laid out in the frozen outline
     - e773f8f
     - synthesis to GDS, own checks, whole sign-off with --record, hand-off set
     - +0.67 (sign-off, func)
     - 0.00
     - +0.040 (sign-off, fast)
     - none
     - no marker from the main and density decks; LVS passes
     - die 8,094,025 um2, 56.78% after scan, 2,199,706 um2 of cells with 21,604 um2 of spares
   * - r20 release 1.3
     - 64e9c7d (clone made at e773f8f, brought forward)
     - own checks, whole sign-off, hand-off set
     - +0.67 (sign-off, func)
     - 0.00
     - +0.040 (sign-off, fast)
     - none
     - no marker from the main and density decks; LVS passes
     - as run r19; final DEF equal to r19's by MD5
   * - r21 overlapping bursts from one direction, layout of the head
     - d58f9bd
     - synthesis to the final DEF and GDS, clock and layout checks, sign-off slack and electrical
     - -0.230 (sign-off, func, one endpoint)
     - -0.23
     - +0.064 (sign-off, fast)
     - 5,178 gcell edges over their adjusted capacity after repair, none short of tracks
     - no marker after detailed routing; GDS not checked
     - die 8,094,025 um2, 60.86% after scan
   * - r22 18-frame window, west band clock trees and reset trees
     - 7d96d39
     - synthesis to the final DEF and GDS, clock and layout checks, sign-off of timing, clocks, power and routing
     - +1.043 (sign-off, all groups)
     - 0.00
     - +0.065 (sign-off, fast)
     - 71 tracks on 57 gcell edges, none short of tracks
     - no marker after detailed routing
     - die 8,094,025 um2, 61.47% after scan, 2,451,260 um2 of cells
   * - r23 release 1.4
     - e238654 (clone made at 7d96d39, brought forward)
     - own checks, whole sign-off, hand-off set
     - +1.043 (sign-off, all groups)
     - 0.00
     - +0.065 (sign-off, fast)
     - as run r22
     - no marker from the main and density decks; LVS passes
     - as run r22; final DEF equal to r22's by MD5
   * - r24 decision unit's acquisition, layout of release 1.5's first RTL
     - 4827b4e (clone made at 61acf40, brought forward to 7e9a5b3 for the record)
     - synthesis to GDS, own checks, whole sign-off (SIGNOFF FAIL on gatesim test_mode), hand-off set
     - +0.958 (sign-off, all groups)
     - 0.00
     - +0.067 (sign-off, fast)
     - none short of tracks (as the working build)
     - no marker from the main and density decks; LVS passes
     - die 8,094,025 um2, 61.48% after scan, 2,457,450 um2 of cells
   * - r25 release 1.5: the loop keeps its gains
     - e5372be
     - synthesis to GDS, own checks, whole sign-off twice (the second with --record), hand-off set
     - +0.973 (sign-off, all groups)
     - 0.00
     - +0.063 (sign-off, fast)
     - 9 tracks on 9 gcell edges after global routing, none short of tracks; no violation after detailed routing
     - no marker from the main and density decks; LVS passes
     - die 8,094,025 um2, 61.46% after scan, 2,445,766 um2 of cells
   * - r26 release 1.5 rebuilt with the BIST's length judged
     - cb4703d
     - synthesis to GDS, own checks, whole sign-off (SIGNOFF OPEN, record compared), hand-off set
     - +0.973 (sign-off, all groups)
     - 0.00
     - +0.063 (sign-off, fast)
     - 9 tracks on 9 gcell edges after global routing, none short of tracks; no violation after detailed routing
     - no marker from the main and density decks; LVS passes
     - die 8,094,025 um2, 61.46% after scan, 2,445,766 um2 of cells
   * - r27 first layout of the training window and the cross section
     - c2c28e5
     - synthesis to GDS, own checks (chain lengths and the IR check's register match failed), whole sign-off (record failed, as the figures moved), hand-off set
     - +0.873 (sign-off, all groups)
     - 0.00
     - +0.094 (sign-off, fast)
     - none short of tracks; no violation after detailed routing
     - no marker from the main and density decks; LVS passes
     - die 8,094,025 um2, 2,574,200 um2 of cells
   * - r28 release 1.6: the training window and the cross section
     - 3dcd813 (the record committed as 2b25940, where the hand-off set was made)
     - synthesis to GDS, own checks, whole sign-off with --record (SIGNOFF OPEN), hand-off set
     - +0.947 (sign-off, all groups)
     - 0.00
     - +0.056 (sign-off, fast)
     - 13 tracks on 11 gcell edges after global routing, none short of tracks; no violation after detailed routing
     - no marker from the main and density decks; LVS passes
     - die 8,094,025 um2, 63.99% after scan, 2,588,780 um2 of cells
