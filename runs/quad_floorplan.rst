Quad floorplan on the first RTL
===============================

``make place-quad`` on the first two versions of the quad RTL, with the
functional SDC at the slow corner (SS, 0.63 V, 100 C, 5% derates, 10% on the
memories, 30 ps setup uncertainty) and ideal clocks.

========================= ============ ============
figure                    first RTL    second RTL
========================= ============ ============
cells after synthesis     5,898        6,652
flops                     2,152        2,435
clock gates               54           70
cell and memory area      2,983 um2    3,112 um2
core                      52.70 x      53.78 x
                          105.84 um    108.00 um
starting utilization      0.535        0.536
placed cells with taps                 8,530
worst setup slack         +188.9 ps    +220.0 ps
worst hold slack          +8.0 ps      +10.6 ps
scan chains               4            4
========================= ============ ============

The core is sized by ``flow/fsb_quad/floorplan.tcl`` from the netlist's cell
and memory area, at 54% and twice as tall as wide. The quad came out at a
quarter of the 22,000 cells that the plan expected, so the core is 54 um by
108 um instead of 64 by 128. The memory stack on each side (42 um of replay
memory over 33.6 um of receive memory) is taller than the northern two thirds
of that core:

::

   [WARNING FLW-0901] The memory stack reaches 3.67 um into the southern third of the core.

We kept the utilization and the aspect ratio, which are requirements, and
left the stacks flush with the north edge, where they reach 3.7 um into the
southern third. Holding the stacks to the northern two thirds would need a
core about 5% taller, at 51% utilization.

The worst paths run from the deskew window's aligned word to the partial CRC
register, 9 to 13 cells deep. In the worst one (220 ps of slack) the time
goes to the flop (62 ps), the fanout of the aligned bit to the bit select
(two inverters, 88 ps), three levels of AO32 select (235 ps), and the XOR
network of the CRC, built partly of full-adder cells used as three-input XORs
(255 ps). Every cell on it is RVT, so synthesis had time to spare. The
receive clock's worst paths are the scan ports and the PHY inputs, with
more than 260 ps.

The scan step swapped 2,427 flops to scan flops and kept the six
synchronizer flops. The chains were stitched after global placement: 615,
615 and 615 flops on ``link_clk`` and 582 on ``rx_clk``. ``scan_en`` reaches
every scan flop through a tree of fanout 44 at most.

Not yet checked: clock tree, routing, hold at the fast corner.
