Quad at a 2:1 die, with PHY receive hold counted from the pin
=============================================================

Two findings of the first pass asked for a new quad layout. The top missed
hold by 80 ps on all 512 ``phy_rx_data`` inputs (run
``link_rtl2_signoff_fix1``), and the quad's die was 1.969 tall to wide
(``make metrics-outline``), because the core margin was the same on all four
sides.

::

   slack hold/func/FF fail -0.058101 ns (at least 0), phy_rx_data[70] to u_quad1/phy_rx_data[6]; 512 of 53059 endpoints miss
   quad die, height over width     2               1.969 (55.944 x 110.160 um)      metrics-outline, fails

Hold counted from the mean arrival of the quad's own ``rx_clk`` registers
let each input bit reach its first register as early as the clock edge at
the pin, about 75 ps before the edge at the register. The quad's SDC now
sets the minimum input delay of ``phy_rx_data`` to minus that insertion
(``doc/constraints.rst``, section Partition port budgets), so the quad's
hold repair delays every bit inside.

The floorplan now takes the core width in steps of 1.08 um and puts twice
the side margin above and below, which makes die and core exactly 2:1. The
first run of it (``quad_rtl2_aspect_violations``) ended detailed routing with
342 violations, all at x = 46.7 um beside the east receive macro's pins
(167 M4 spacing, 71 M4 shorts, 66 M4 end-of-line keep-outs). The wider core
had moved the east macros four sites east, which put an M5 track 6 nm inside
the receive macro's west edge, where the vias on it met the ends of the M4
pins. The east macros now step west until no M5 track lies within 30 nm
inside that edge, which puts the receive macro back where it was, and the
second run routed clean.

=================================== ================= ==================
figure                              quad_rtl2_final   quad_aspect_final
=================================== ================= ==================
die                                 55.944 x 110.160  56.160 x 112.320
die height over width               1.969             2.000
core                                53.784 x 108.000  54.000 x 108.000
starting utilization                53.6%             53.4%
cells (no fill, taps)               9,573             10,203
hold buffers                        about 2,140       2,436
setup slack, slow, flow             +182.1 ps         +88.3 ps
hold slack, fast, flow              +6.6 ps           +6.3 ps
hold requirement on ``phy_rx_data`` about +50 ps      -95 ps (fast view)
router violations                   0                 0
=================================== ================= ==================

The slow-corner setup slack fell by 94 ps, to a path that the new die moved
(``6_timing.rpt``); we have not traced it further, since it is still met.
The quad's whole sign-off on this layout follows in its own run.
