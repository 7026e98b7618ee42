Top clock trees
===============

``make cts-link`` on the placement of ``link_congestion.rst`` (routability
at 90%), with the slow and the fast corner loaded (``CORNERS = slow fast``,
each with the quads' view of that corner) and hold repaired to 8 ps at both.
The tree step and its repair take under a minute on eight threads.

What the trees drive
--------------------

``flow/fsb_link/clock.tcl`` checks the nets by query before the tree
builder runs:

::

   clock: link_clk drives gate 1154 block 8 register 972
   clock: apb_clk drives register 55

``link_clk`` enters at the south edge in the channel between quads 3 and 4,
where there are no rows, so its first buffer stands at the foot of the band
110 um up. It drives the 1,154 clock gates of the top's column slices,
store and egress (with 23,100 registers behind them), 972 free registers
and the eight quads' ``link_clk`` pins on their north edges. The tree
builder reads the quads' insertion from their timing views (173.6 to 211.4
ps at SS from the pin to their registers) and starts the quads' pins that
much earlier than the top's registers. ``apb_clk`` from the west edge
reaches the 55 APB registers only. Each ``rx_clk_q`` net runs 2 um from
its pin to its quad's ``rx_clk`` pin and is held as that wire
(``set_dont_touch``); the builder made no tree on it.

::

   [INFO CTS-0901]  Latency 251.9 - 489.0 ps, skew 237.1 ps, largest slew at a register 45.4 ps, wire 59269 um
   [WARNING CTS-0912] The tree of link_clk has a skew of 16.7 ps, and routing may add 29.1 ps. That passes -max_skew.
   [WARNING CTS-0928] By the timer the registers of link_clk lie 94.2 ps apart, over all ways and edges, derates included. That passes -max_skew.

The 237 ps between first and last sink are the quads' pins against the
top's registers, by design. At the fast corner the quads' pins see 130 ps
and the top's registers 250 to 290 ps. Only the root's nets have double
spacing (``-apply_ndr root_only``), since the default for a die half
covered by blocks with tree models rules every level.

============================== ======== ======== =============
clock                          buffers  depth    latency (SS)
============================== ======== ======== =============
``link_clk``                   2,578    3 to 10  251.9-489.0 ps
``apb_clk``                    15       4        189.5-190.8 ps
``rx_clk_0`` to ``rx_clk_7``   0        0        11.0 ps (wire)
============================== ======== ======== =============

Repair against the tree
-----------------------

The SDC is read again with ``clock_tree_built`` set, so the port delays
count from the built tree. 10,586 endpoints then missed hold; the closest
ones left after repair are scan inputs fed straight from the previous
flop's ``QN``, with 35 ps between the two flops' clocks at FF, and hold
repair stopped at its cap:

::

   [INFO RSZ-0032] Inserted 16377 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 16377 buffers, because its limit is 16377.

========================== ============ ============
figure                     placed       tree built
========================== ============ ============
setup slack, SS            +84.3 ps     +28.6 ps
hold slack, worst          +1.3 ps      -80.6 ps
hold misses                0            512
hold buffers               0            16,377
========================== ============ ============

After the repair no ``link_clk`` or ``apb_clk`` path misses hold at either
corner: the closest top-to-top paths have +7.8 ps, paths into the quads'
``tx_data`` over +60 ps, paths out of the quads +15.5 ps. The 512 misses
are all ``phy_rx_data`` ports into the quads (-58.2 ps FF, -80.6 ps SS):

::

    0.0    0.0 v input external delay
    1.6    1.6 v phy_rx_data[6] (in)
    0.1    1.7 v u_quad0/phy_rx_data[6] (fsb_quad)
    5.5    5.5   clock network delay (propagated)
   46.4   59.9   library hold time
  -58.2   slack (VIOLATED)

The SDC counts these inputs from the mean arrival at the top's ``rx_clk_q``
registers, and there are none: the registers are in the quad, whose view
carries its 50 ps of ``rx_clk`` insertion in the hold time. The quad's own
sign-off times the same ports against its registers and passes. The nets
are kept unbuffered by design (``phy_ports.tcl``), so no repair can reach
them; the reference of these port delays has to follow the quads' tree.

Not checked: whether a smaller hold margin or chains ordered by clock gate
would save most of the 16,377 buffers.
