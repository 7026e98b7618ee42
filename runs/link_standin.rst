Top flow on a stand-in top
==========================

The top's RTL was not complete (``fsb_rx``, ``fsb_tx_credit`` and
``fsb_tx_replay`` are missing and there is no ``rtl/fsb_link.f``), so the
top flow was brought up on a stand-in outside the repository with the top's
ports, the eight quads as the placed quad's LEF and Liberty, column
registers, a CRC combine and an APB register block (9,189 cells with the
quads).

The first floorplan stopped when the last quad was placed: ``u_quad7`` would
have ended at x = 479.976 um, 0.024 um past the core's east edge (the
router's line is in ``tools/logs/layout.txt``). Each quad's origin was rounded up to the M5 track pitch, so that the top's
PHY pins stand on tracks under the quads' own, and the roundings added up
along the row. The stride from quad to quad is now rounded once, the core
width is seven strides and a quad rounded up to 0.432 um (sites and M5
tracks), and both scripts use the same stride. The channels came out
4.344 um wide.

The band above the quads is sized from the nets that run along the row (the
nets that join quads of both halves, and the header, CRC, flag and training
bits that every quad sends to the centre) on half of the M4 and M6 tracks,
or from the top's cells at 50% utilization, whichever needs more. The
stand-in gave 611 nets and 33.5 um, against 6.8 um for its cells, so the band
is 34.56 um and the die 482.5 um by 150.1 um.

After placement the stand-in met the slow corner with 95 ps to spare, on the
CRC combine. The floorplan check passes: quads, pins on their edges, the
lanes in order, nine chains of the top's own flops, and ``scan_en`` buffered.
These figures say only that the flow runs; the real top has to be run once
its RTL is complete.
