Floorplan and placement of the top
==================================

``make floorplan-link place-link picture-link`` on the netlists of
``link_synthesis.rst``: the first placement on the first (68,992 cells), the
others on the one with the APB and training fixes (68,839). The eight quads
are hard macros from the routed quad's views (LEF and slow-corner timing
view written from ``6_final.odb`` and its SPEF). Functional SDC at the slow
corner, ideal clocks, scan flops and clock gates in. Floorplan and placement
take 2 minutes on six threads, half of it in global placement and its
repair.

Floorplan
---------

``flow/fsb_link/floorplan.tcl`` sizes the band from the synthesized netlist:
the top's cell area, with each flop at its scan flop's size, at 50% of the
band, or the nets that run along the row on half of the M4 and M6 tracks,
whichever needs more. The cells decide it now:

::

   Top floorplan: 610 nets along the row (33.5 um), top cells with scan 14723.2 um2 (61.6 um), band 62.64 um, core 478.22 x 173.88 um

====================== ===================================================
die                    482.54 x 178.20 um (core 478.22 x 173.88 um)
quads                  55.944 x 110.16 um each, in a row on the south edge,
                       quad 0 west, at a stride of 60.288 um
channels               4.344 um, no rows in them
band                   62.64 um above the quads' 1.08 um halo
rows used              49.3% at the floorplan, 52.3% after placement
====================== ===================================================

The pins are as ``pins.tcl`` had them on the stand-in: each PHY pin under its
quad's pin, ``link_clk`` in the channel between quads 3 and 4, the fabric
slices above their columns on the north edge with the handshakes above the
centre channel, APB, its clock, resets and scan on the west edge. The grid is
M5 in the band and M8/M9 over the die, with M9 joined down to the quads' M6
supply pins. ``scripts/check_floorplan.tcl`` passes on the placed top: pins
on their edges, lanes in order, every quad's keep-out empty, nine chains
(eight of 3,153 or 3,154 link_clk flops, one of 49 apb_clk flops), no
synchronizer in a chain, and ``scan_en`` buffered at a fanout of 32 at most.

First placement: PHY buffers and cells in the channels
------------------------------------------------------

The first placement met timing by 53.6 ps, but 2,809 cells stood in the
channels, up to 110 um below the band: 1,037 port buffers, most of them
the PHY pins', 833 repair buffers and about 500 flops of the store and the
receive columns. Every PHY
pin of the top lies 2.16 um under its quad's pin, and the quad buffers the
bit inside (0.79 fF), yet each port got a buffer that could only be
legalized into a channel or the band, so each of those nets ran up and back
down. Repair then added buffers along them: the top had 23,362 buffers. A
trial global route of this placement failed, with 522 nets to take across
the channel between quads 6 and 7 over 390 tracks.

Its worst path was the CRC combine from column 7 to the check at the centre,
where a full adder cell used as an XOR drove a long wire:

::

   Fanout    Cap   Slew  Delay   Time   Description
        1   30.3  126.1   49.6  237.9 v max_length25883/Y (BUFx3_ASAP7_75t_R)
        1   14.8  470.2  394.3  632.2 ^ _084006_/SN (FAx1_ASAP7_75t_SL)
        1    1.8   34.6  126.9  759.1 ^ load_slew25901/Y (BUFx2_ASAP7_75t_R)

The PHY nets are now kept as synthesis wired them
(``flow/fsb_link/phy_ports.tcl``, before global placement), so they get no
port buffer and no repair. A placement blockage over the channels stopped
detailed placement, because the end caps that the tap step puts in the
channel rows lay under it, as on the quad (``quad_keepout.rst``). Instead the
rows now end half a channel from each quad (``MACRO_ROWS_HALO_X = 2.16``),
so the channels have no rows, taps or cells, and stay for wires.

============================= ======================== ========================
figure                        PHY buffers, channel     PHY nets kept, no
                              rows                     channel rows
============================= ======================== ========================
worst setup slack             +53.6 ps                 +78.6 ps
total negative slack          0                        0
worst hold slack (ideal)      +18.3 ps                 +18.3 ps
cells, with taps and quads    100,616                  81,503
buffers                       23,362                   10,179
tap and end cells             8,455                    2,687
cells in the channels         2,809                    0
slew limits broken            1                        0
rows used                     54.5%                    52.3%
trial global route            fails between quads 6,7  157 tracks short
SLVT share of cells           4.1%                     3.3%
============================= ======================== ========================

The two runs also differ by the 153 cells of the APB and training fixes,
none of them in the channels or on the paths above.

Placed timing
-------------

::

   worst setup slack 78.6 ps, total negative slack 0.0 ps, worst hold slack 18.3 ps
       78.6  31  u_rx.u_free_list.free[124]$_DFFE_PP_/QN -> u_rx.u_free_list.candidate[1]$_DFF_P_/D
       79.1  15  u_tx.g_column[5].u_column.packed_cmd[37]$_DFF_P_/QN -> u_tx.g_column[5].u_column.crc_partial[6]$_DFF_P_/D
       80.8  12  u_tx.u_header.header[27]$_DFF_P_/QN -> u_tx.u_crc.crc[14]$_DFF_P_/D

The worst path is local to the free list, which sits at x = 203 um: the
search for the lowest free entry of 128 is built as a chain of 31 cells of
about 30 ps. Next are the column CRC partials of the transmit columns and the
header into the transmit CRC, 12 to 15 cells deep. None of them is a wire
problem.

The paths that crossed the row in the first plans all have more slack:

================================================ =========
path                                             slack
================================================ =========
CRC combine, eight positioned partials to check  +253.8 ps
quads' CRC partials into the column positions    +164.1 ps
``fab_rx_*_ready`` to the egress pointers (R11)  +102.4 ps
egress select to ``fab_rx_c_data``, ``_cmd``     +113.3 ps
``fab_tx`` data into the transmit columns        +406.1 ps
transmit columns to the quads' ``tx_data``       +541.6 ps
launch and replay control to the quads           +204.5 ps
replay sequence into the credit counters         +98.7 ps
stripe read and index to the quads               +328.5 ps
================================================ =========

``fab_rx_c_ready`` reaches column 7's read pointer through two gates and
five buffers across 200 um, and loads nothing else. The stripe reads'
return data has 497 ps.

Not checked
-----------

Timing is with ideal clocks: the quads' views carry their own clock
insertion, which the top's tree has to match. Hold at the fast corner,
routing and the grid's drop are not run. The trial global route (25% of
M2 to M7 held back, no clock rules) ended 157 tracks short on 145 gcell
edges, all at x = 240 to 290 um and y = 113 to 140 um, the foot of the band
at the centre, where 1,040 to 1,196 nets cross the row against the 610 that
the floorplan counts at the quads' pins. The PHY nets take no buffer, so hold
repair after the clock tree cannot mend them. The via stacks from M9 to the
quads' M6 pins keep the default cut pitch on V6 to V8, which sign-off may
refuse.
