Run 27: first layout of the training window and the cross section
=================================================================

Release 1.5 decoded a payload symbol wrongly in about one scene in a
thousand where four overlapping beacons are seen from within 5 degrees of
one direction. Model experiments before the change tried the
down-converter window at 27 and 36 frames, random training sequences, other
step schedules, other cursors and loop gains; none of them lowered the count
of wrong scenes. Longer training did, which pointed at the feed-forward taps'
convergence and at the leakage of the 50 kHz neighbours rather than at the
window. Two parts were taken into the RTL at c2c28e5: the lanes' training
window, and the decision unit's cross section, which subtracts the
neighbours' leakage with their recent decisions. In uncommitted model
copies at the 4 dB corner (800 scenes), the window alone left about 10 scenes
wrong and the cross section alone about 14, against 25 without either.
Together they leave 1 (the model notes give the full sweeps).

What ran
--------

``make gds`` then ``make signoff`` in a fresh clone of c2c28e5. Synthesis to
the filled GDS took about 14 minutes, and the sign-off command 77 minutes.

Results
-------

The sign-off command: 27 passed, record failed, routing open on its
``tool:`` row. The record failed as the RTL change moved the figures:

.. code-block:: text

   fail cell_area_um2: 2.5742e+06, recorded as 2.4458e+06 (within 4.89e+04)
   fail excepted_endpoints: 76928, recorded as 70962 (within 0.02)
   fail synth_cells: 91855, recorded as 88346 (within 1.77e+03)
   fail timed_endpoints: 2.2954e+05, recorded as 2.1459e+05 (within 4.29e+03)
   fail wire_length_um: 6.2712e+06, recorded as 6.069e+06 (within 1.21e+05)

Setup slack +0.873 ns, hold +0.094 ns, 49.275 mW, no detailed routing
violation, DRC and LVS clean, gatesim 24 of 24, mutants' bars met.

Two own checks failed:

.. code-block:: text

   FAIL chain_lengths: lengths [2778, 2778, 3710, 3710, 2867, 2867, 2799, 2799]
        flops traced in the final netlist, spread 25.1% (limit 10%)
   FAIL power: only 23133 of 24403 registers found in .../workload.saif

The cross section's 1,440 registers all ran on the decision unit's clock,
so shift group 1 held 7,420 scan flops against 5,556 to 5,734 in the
others. Its taps were one array of 36 entries, over the simulator's limit
for a traced array, so the IR check's activity missed 1,152 of them and
matched only 94.8% of the registers (limit 95%).

Fix, in 3dcd813: each carrier's recent decisions, cross taps and held cross
sum run on the clock of that carrier's lane, and the taps are declared
inside each carrier's block. The placement check in the working build then
gives chains of 2,947 to 3,202 flops (8.0%). Function is unchanged (``make
bench`` 12 passed, ``make regression`` at 3 and 5 lanes passed). Run r28
lays out that commit.

The continuous integration run of c2c28e5 failed in the same way, on the
placed layout's ``chain_lengths`` (16 passed, 1 failed).

Not run: the kit's extra DRC rule decks.
