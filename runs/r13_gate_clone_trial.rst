Run 13: clock gates cloned by location (trial)
==============================================

Release 1.1's clock tree is 83,700 um2 larger than 1.0's (run r12). One
possible cause was that each gate's registers lie spread over its unit, so
that its subtree has to span the whole bank: in the release's tree step
the bearing unit's banks of 52 registers got subtrees of 4 levels, 18 to 21
cells and 1,558 to 2,421 um of wire, with 425 to 694 ps of latency below the
gate. The group trees must
then delay the free registers by as much, which the release's 873 chained
16x buffers do.

This trial split each gate's registers before the tree was built: halves
across the longer side of their spread until each part held at most 32
registers within 120 um, one gate clone a part, placed at the part's
centre with the same clock, enable and test inputs. It ran on the
placement of the release build (commit b85a6a4 with the change in its
tree script only), to the end of the tree step, where the tree's cells were
counted in the database.

.. list-table::
   :header-rows: 1

   * - After the tree step
     - Release (run r12)
     - Clones
   * - clock gates
     - 244
     - 1,350 (1,106 clones)
   * - clock tree cell area (um2)
     - 213,421
     - 276,981
   * - 16x buffers, 16x inverters
     - 1,089, 4,612
     - 1,853, 5,351
   * - functional skew, all of clk (ns, estimate)
     - 0.402
     - 0.476
   * - cell area without fill, taps, pads and SRAMs (um2)
     - 1,999,970
     - 2,068,989

More and smaller subtrees made the tree larger, with more delay chains, and
the skew rose. The spread of the banks is not what makes the tree large: a
gated subtree of any size still adds the gate and at least one pair of
levels below it, and the group tree balances every free register against
that. The trial was stopped at the tree step and is not kept. The change
that follows from it is to feed each gate from a higher level of its group
tree, early by its own latency, so that the free registers need no delay.
Run r15 tried it, found that it did not help either, and found the cause in
the tree's leaves.
