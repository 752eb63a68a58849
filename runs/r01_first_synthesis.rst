Run 01: first synthesis and the lane count
==========================================

Synthesis of the full RTL at commit dcc5a25 at the slow corner (1.08 V,
125 C), 8.68 ns, with every register kept under its name, for ``NUM_LANES``
3, 4 and 5 (``NUM_LANES=N SYNTH_OUT=... `` and the synthesis script of
``tools/``). Instances count standard cells and SRAMs, not pads; they include
the buffers and inverters that synthesis adds (about 12,500 at 4 lanes).

.. list-table::
   :header-rows: 1

   * - Unit
     - 3 lanes
     - 4 lanes
     - 5 lanes
   * - each equalizer lane (with its two SRAMs)
     - 9,197 to 9,293
     - 9,282 to 9,312
     - 9,282 to 9,363
   * - decision unit
     - 13,330
     - 14,219
     - 15,265
   * - bearing unit
     - 10,720
     - 12,264
     - 13,753
   * - down-converter
     - 6,591
     - 7,670
     - 8,780
   * - feedback store (with its SRAM)
     - 3,213
     - 3,401
     - 3,602
   * - ADC interface, FIFO, SPI, registers, BIST, test and datapath control,
       core glue
     - 5,016
     - 5,145
     - 5,307
   * - instances
     - 68,640
     - 82,142
     - 95,876
   * - registers
     - 12,601
     - 15,651
     - 18,704
   * - cell area (mm2, with SRAMs and pads)
     - 2.53
     - 2.94
     - 3.35

Every lane count is far above the hand-off sheet's estimate of about 31,000
instances. Three lanes come nearest, but a three-lane chip serves three
carriers with seven SRAMs, while the sheet asks for up to four beacons,
nine SRAMs and a workload of four carriers adapting for the functional
IR-drop target. Choosing three lanes would cut the chip's function to meet a
cell estimate, so ``NUM_LANES`` stays at 4. Nothing was added to or taken
from the design to move the count.

Where the cells go, against the plan's estimate of 7,800 flops and about
34,000 cells:

* 15,651 registers, twice the plan. The bearing unit holds 2,816 correlation
  accumulator bits (16 elements, I and Q, 22 bits, four carriers), which the
  plan did not have: the second review moved the bearing from the
  equalizer's weights to correlations of the cursor samples with the
  decisions. Each lane holds about 1,290 registers (pipeline, delay line,
  43-bit accumulators, detector histories and an 88-flop BIST stage).
* Every register has an enable, and without clock gating each enable costs
  about two cells (10,741 ``a22oi`` and most of the 9,190 inverters).
  Inferred clock gates would remove most of them; they are not used yet,
  since the layout's clock-tree plan has one branch per shift group.
* Each complex multiplier (three real multipliers, pipelined) costs about
  4,600 cells, five times the plan's 930 per real multiplier.

The synthesis estimate has a worst slack of -1.69 ns at 4 lanes before any
repair; placement (run 02) shows where.

Sign-off's size check allows 1.5 times the locked 62,000 cells, buffers and
ties aside, so 4 lanes passes it. The excess over the sheet's estimate is an
open item of the README.
