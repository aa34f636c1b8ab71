First synthesis
===============

The RTL of commit f17912d was synthesized at SS with RVT and LVT cells and
SLVT barred (``make synth``).

.. code-block:: text

   cells 107284
   registers 28660
   area 40246.877
   worst slack -159.5832

The area includes 24,028 um2 of SRAMs, so the standard cells take 16,714 um2.
The slices hold most of the design: the 32 PV lanes have 14,208 flops (444 a
lane, half of them the accumulators and drain banks) and the 32 QK lanes 6,144.
A slice comes to about 2,356 cells.

The count is above the plan's estimate of 80,000 placed instances and close to
the 110,000 cells for which one sign-off run fits this machine. LANES stays at
32. At 16 lanes the tile could not process one pair every 4 cycles, which the
throughput target rests on, and the 16-lane variant is not built. The outline
was sized from this run at 63% (363.264 x 181.632 um).

The worst path before any repair runs from the scheduler's rank register
through 36 unbuffered loads into the KV write enables, which the placement's
repair buffers.
