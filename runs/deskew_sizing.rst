Deskew window sizing
====================

``DESKEW_WORDS`` is set to the value within 6 to 12 that brings the quad
nearest the planned 22,000 cells. The quad's first RTL was synthesized at
each value with every register kept. Every value lands near a third of the
plan, so 12 is the nearest, and it also gives the widest skew range.

============== ======= ==========
DESKEW_WORDS   cells   registers
============== ======= ==========
6              5,935   2,020
8              6,208   2,152
10             6,768   2,304
12             6,887   2,432
============== ======= ==========

With the 32-word training period and marker re-arm (second RTL) the quad
synthesizes to 6,718 cells and 2,374 registers at 12 before scan (6,652 cells
with the project's synthesis script, run ``quad_rtl2_synth`` in
``runs.csv``).

The plan's estimate assumed far more logic per lane than the design needs:
the deskew window is 16 bits by ``DESKEW_WORDS`` per lane, the elastic FIFO
64 bits by 8, and the rest is the share registers, the partial CRC and the
stripe control. Nothing was added to reach the planned size. The floorplan
follows the synthesized area at 54% utilization, so the quad is smaller than
the plan's 64 um by 128 um (``quad_floorplan.rst``).
