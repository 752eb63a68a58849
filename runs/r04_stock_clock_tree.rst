Run 04: a trial of the stock clock-tree step
============================================

The placed database of run r03 (commit 39f6753) was taken through the
flow's stock clock-tree step, with the tree settings given on the command
line for this trial only (leaf clusters of 8 for the kit's fanout limit, a
cluster diameter of 60 um, 100 um between root buffers) and nothing of the
project's own clock plan. It decides whether the stock step can serve.

::

   [INFO CTS-0010]  Clock net "clk" has 17324 sinks.
   [INFO CTS-0018]     Created 4452 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 47.
   [INFO CTS-0901]  Latency 2837.4 - 4116.5 ps, skew 1279.0 ps, largest slew at a register 155.5 ps
   [INFO CTS-0901]  Latency 1199.1 - 2191.5 ps, skew 992.4 ps   (spi_sck, 110 sinks)
   [WARNING CTS-0935] The ways from the clock to two registers differ in 49 cells.

After the tree, setup repair left one failing endpoint, the forwarded
``adc_bclk`` port (-1.67 ns), whose bound in the flow's constraints now
includes the tree's latency; every register path met, and hold repair ended
at +0.02 ns.

Diagnosis: the stock step builds one tree of 47 levels through the four
group clock muxes, with 4.1 ns of insertion delay and 1.28 ns of skew on
``clk``, against limits of 3.5 ns and 0.6 ns. The chip needs the project's
own clock script: one tree per shift group below its mux at the quadrant
root, balanced against each other, and a bounded depth. That script, and the
forwarded clock's balancing, are the next work; this run's settings were not
committed.
