Chip integration notes
======================

``fsb_link`` is a hard block of 483.84 x 183.60 um that sits against the
PHY on its south edge. Its eight lane quads (``u_quad0`` to ``u_quad7``,
west to east) stand in a row along that edge, each under its own 64-bit
column of fabric pins on the north edge, and the band of top logic lies
above the row. APB, its clock, the resets and the scan ports enter on the
west edge. The east edge has no pins.

The ports and registers are specified in the Paducah-FSB interface
document, and the port budgets are derived in the timing constraints
document. Every figure here names the run that produced it. The figures
come from release 1.3 (commit ``3d05899``, document Releases), where ``make
signoff`` in a clean checkout laid out the quad and then the top and ran the
whole sign-off of each, as runs ``fsb_quad_full`` and ``fsb_link_full``, and
then ``make metrics``. The quad has +76.4 ps of setup slack at the slow
corner and +8.0 ps of hold slack at the fast one, and the top +53.0 ps and
+8.1 ps. Figures that name commit ``638a64a`` are from release 1.0's layouts
and were not measured again.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``.
The chip needs those of ``fsb_link``:

============================================== ==================================================
file                                           contents
============================================== ==================================================
``fsb_link.gds``                               layout with the quads merged in
``fsb_link.lef``                               outline, pins, and obstructions on every layer
``fsb_link_{slow,typical,fast}.lib``           timing view of each corner, with clock-tree arcs
                                               on the clock pins
``fsb_link.v``                                 routed netlist, quads as instances of ``fsb_quad``
``fsb_link.spef``                              parasitics of the top's own nets
``fsb_link.func.sdc``, ``fsb_link.shift.sdc``  the block's constraints of each mode, written out
============================================== ==================================================

A flat netlist or flat timing of the chip also needs the quad's views from
``build/handoff/fsb_quad/``. The memory release has no GDS for its shapes,
so the 32 memories are empty cells in the GDS and must be merged in by the
chip when their layouts exist.

Outline and blockages
---------------------

====================== ============================= ==================================
item                   size (um)                     note
====================== ============================= ==================================
top die                483.84 x 183.60 (88,833 um2)  the outline fixed at RTL freeze
top core               479.52 x 179.28               margin 2.16 on every side
quad die               56.16 x 112.32                margins 1.08 at the sides, 2.16
                                                     above and below
quad core              54.00 x 108.00
quad ``q`` origin      (2.16 + 60.48 q, 5.40)        unrotated, 4.32 um channels
band of top logic      62.64 tall, from y = 118.80   above the quads' 1.08 um halo
====================== ============================= ==================================

The outline has not changed with the new layouts. The quad's figures are
those of its routed DEF in run ``fsb_quad_full`` (die 56.16 x 112.32 um,
6,307.9 um2, core 54.00 x 108.00 um).

For the chip the block is a full obstruction. Its LEF obstructs M1 to M9 and
the threshold layers over the whole die, so the chip must not route over
it. Inside the block the channels between quads have no rows. The rows from
2.16 to 4.32 um above the die's south edge are kept for the PHY port buffers
by a soft placement blockage. Over the quads only M7 is free for the top's
signals, because the quads use M1 to M6 and M8 and M9 carry power.

Pins
----

Every signal pin lies on the die edge on a routing track: M5 on the south
and north edges, M4 on the west edge. Pins are 0.024 um wide and 0.288 um
deep. ``make pin-table`` writes the full list of the 4,553 signal pins in
order along each edge (``scripts/pin_table.tcl``, generated file
``doc/generated/fsb_link_pins.rst``) and the summary below, both from the
routed top at commit ``638a64a``. Positions are along the edge in
um from the die's south-west corner (x on the south and north edges, y on
the west edge). A group's runs are its stretches of
neighbouring pins.

.. include:: generated/fsb_link_pin_groups.rst

South edge
~~~~~~~~~~

The PHY pins follow the PHY's lane order, lane 0 at the west. Each PHY pin
lies directly under the matching pin of its quad, so a quad's 129 pins span
53.76 um over the quad, and the next quad's pins start 60.48 um further east.
Within a quad the order is:

#. lane 0: ``phy_rx_data`` bits 0 to 15, then ``phy_tx_data`` bits 0 to 15
#. lane 1, the same
#. ``rx_clk_q``
#. lanes 2 and 3, the same.

For example, quad 0 holds ``phy_rx_data[0]`` at x = 3.372, ``phy_tx_data[15]``
at 16.380, ``rx_clk_0`` at 30.252 and ``phy_tx_data[63]`` at 57.132, and quad
1 starts with ``phy_rx_data[64]`` at 63.852. ``link_clk`` is the only pin in
a channel, at x = 241.932 between quads 3 and 4. Within a quad the pins are
0.384 to 0.432 um apart.

North edge
~~~~~~~~~~

Each quad's column of fabric pins lies over that quad, 416 pins on its
56.16 um:

#. data bits ``64q`` to ``64q+31``, four pins a bit in the order
   ``fab_tx_c_data``, ``fab_tx_d_data``, ``fab_rx_c_data``, ``fab_rx_d_data``
#. the command bits ``16q`` to ``16q+15`` of class A, B, C, D and E in turn,
   ``fab_tx_x_cmd`` and ``fab_rx_x_cmd`` alternating bit by bit
#. data bits ``64q+32`` to ``64q+63`` as in the first group.

The 24 valid, ready and has-data pins of the ten channels lie over the
channel between quads 3 and 4, from x = 239.868 to 243.996, in name order.
Pins are 0.096 to 0.192 um apart, since 3,352 pins share 480 um of M5
tracks.

West edge
~~~~~~~~~

From the south: ``scan_in[i]`` and ``scan_out[i]`` alternating for chains 0
to 40, then ``scan_en``, ``test_mode``, ``link_rst_n``, ``apb_rst_n``,
``apb_clk`` and the APB signals in name order, spread evenly over the edge at
about 1.08 um.

Supply
------

The block is fed on its M9 straps, which are its supply pins (from the same
``make pin-table`` run):

====== ===== ====== ===== ===== =================== ==============================
rail   layer straps width pitch first and last x    extent
====== ===== ====== ===== ===== =================== ==============================
VDD    M9    88     1.6   5.4   7.02 to 476.82      y = 2.15 to 181.45, vertical
VSS    M9    89     1.6   5.4   4.32 to 479.52      y = 2.15 to 181.45, vertical
====== ===== ====== ===== ===== =================== ==============================

The straps come in pairs, each VDD strap 2.7 um east of a VSS strap with
1.1 um between them, and M8 has the same pairs running east to west. The grid below
joins M9 to M8, M7 and down to the cells' M1 and M2 rails, and the M7 straps
land on each quad's M6 supply pins (specification, section Power grid).

Bumps
~~~~~

No bump plan is specified, so the block asks the chip for the pattern below,
and sign-off feeds the straps from it through the ``[power]`` table of the
top's sign-off configuration. ``flow/fsb_link/bumps.tcl`` writes that table
from the routed top's M9 straps.

* Bump columns stand 50 um apart, the first at x = 16.92 um, ten across the
  die.
* Each column holds VDD and VSS in turn every 25 um, the first at
  y = 16.8 um, seven up the die.
* A column starts on the other rail than its neighbour, so column 0 starts
  on VDD and column 1 on VSS.
* Every bump is a 16 um pad, fed at three points 6 um apart up each M9 strap
  of its rail that it covers whole.

====== ===== ============ ============================================
rail   bumps feed points  first bump (um)
====== ===== ============ ============================================
VDD    35    273, on M9   (16.92, 16.8), and (66.92, 41.8) in column 1
VSS    35    261, on M9   (16.92, 41.8), and (66.92, 16.8) in column 1
====== ===== ============ ============================================

The array is centred, so the outer bumps sit 16.92 um from the west and east
edges and 16.8 um from the south and north edges on both rails. Each rail
has one bump in 2,500 um2, and along a column its bumps are 50 um apart. If
the chip's bumps differ from this pattern, the drop has to be analysed
again.

Static drop
~~~~~~~~~~~

The static drop at the typical corner (0.7 V), with 2.5 mW per SRAM macro:

============================== ======== ======== ======= ============================================
level                          VDD      VSS      limit   run
============================== ======== ======== ======= ============================================
quad, on its own M6 pins       0.324%   0.319%   1%      ``fsb_quad_full``, release 1.3
top, the quads' current in     0.71%    0.70%    2%      ``fsb_link_full``, release 1.3
both levels together           1.03%    1.02%    3%      ``make metrics-ir``, release 1.3
============================== ======== ======== ======= ============================================

The worst nodes of the top lie over ``u_quad5`` (VDD, 4.95 mV at
(332.64, 60.86) um) and ``u_quad3`` (VSS, 4.89 mV at (211.68, 60.48) um), in
run ``fsb_link_full`` of release 1.3.

The block draws about 229 mW at the typical corner in the sustained run,
memories included, about 330 mA on each rail. That is the top's own 28.1 mW
and eight quads at the 25.06 mW of their own run (power checks of
``fsb_link_full`` and ``fsb_quad_full``, release 1.3).

Clocks
------

============== ========== ================================= ===============================================
clock          frequency  pin                               reaches
============== ========== ================================= ===============================================
``link_clk``   1.0 GHz    south, M5, x = 241.932            the top's registers and gates, and each quad's
                                                            ``link_clk`` pin on its north edge
``rx_clk_q``   1.0 GHz    south, M5, among quad ``q``'s     only quad ``q``'s ``rx_clk`` pin, as a plain
               (8 pins)   lanes (x = 30.252 + 60.48 q)      wire, and inside the quad the FIFO write side
``apb_clk``    100 MHz    west, M4, y = 94.524              only the APB block
============== ========== ================================= ===============================================

The receive clocks come from the PHY with each quad's lanes. They have the
link clock's frequency and an unknown but steady phase, and the block treats
them as asynchronous to ``link_clk``. After training the receive clocks keep
their phases to each other; together they may drift by up to two cycles
either way. ``apb_clk`` is asynchronous to both.
Every clock input is timed as driven by ``BUFx2_ASAP7_75t_R``.

Meeting ``link_clk``
~~~~~~~~~~~~~~~~~~~~

The top's tree starts at the pin and balances the top's registers against
the quads' registers, reaching each quad's pin earlier by the quad's own
insertion delay. The port budgets of the PHY and fabric pins count from the
mean clock arrival at the top's registers, not from the pin. The chip's
tree must therefore bring ``link_clk`` to the pin earlier than to the PHY's
and the fabric's registers by the block's insertion delay, as the hand-off
timing view gives it in its clock-tree arcs on ``link_clk``. At the slow
corner, for a sharp edge at the pin, these are 410.6 ps (shortest) and
484.1 ps (longest) for a rising edge (``fsb_link_slow.lib`` of
``make handoff`` on the layouts of commit ``638a64a``).

``rx_clk_q`` needs no balancing with ``link_clk``. The PHY launches each
word on ``rx_clk_q`` as that clock reaches the top's pin, and each quad
delays its received bits by its own ``rx_clk`` insertion delay, so the chip
has no hold requirement to meet on ``phy_rx_data`` (timing constraints
document, section Partition port budgets).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``make metrics-clock`` measures the insertion delay of each clock to every
sink of both levels, the quads' registers and the SRAMs included, and the
skew over them, without derates. In release 1.3:

========== ====== ============ ============ ========
clock      corner least (ps)   most (ps)    skew (ps)
========== ====== ============ ============ ========
link_clk   SS     419.7        470.9        51.2
link_clk   FF     239.8        278.9        39.2
rx_clk_q   SS     126.3        141.8        15.3
rx_clk_q   FF     70.7         81.5         10.7
========== ====== ============ ============ ========

The SRAMs' clock pins lie between 419.7 and 449.4 ps at SS. Inside a quad,
run ``fsb_quad_full`` of release 1.3 (the layout of release 1.1) puts the mean arrival at the quad's
registers at 227.8 ps for ``link_clk`` and 129.2 ps for ``rx_clk`` at the
slow corner, counted from the quad's own pins, with a skew of 15.3 ps over
the quad's registers (``clock_skew_ns``). The ``rx_clk`` spread comes from
the input register's flops, which hang right below their lane gates.

Resets
------

Both resets are active low and asynchronous at their pins, and each is
released through a two-flop synchronizer in its own clock. Their minimum
lengths are those of the specification (section Resets):

=============== ======== =================================================
reset           minimum  clocks that must run while it is low
=============== ======== =================================================
``link_rst_n``  50 ns    ``link_clk``, every ``rx_clk_q`` and ``apb_clk``
``apb_rst_n``   30 ns    ``apb_clk`` and ``link_clk``
=============== ======== =================================================

The PHY must keep every ``rx_clk_q`` running during a link reset, since each
quad synchronizes the link reset into its own ``rx_clk``. While the link
domain is in reset every ``fab_tx_x_ready`` and ``fab_rx_x_valid`` is low,
and APB accesses to link-domain registers end with ``apb_pslverr``. A link
reset of one end retrains both ends of the link. Both resets together act as
the link reset. The raw resets reach only their synchronizers, bounded at
1,000 ps.

Port budgets
------------

The block's constraints give the outside of each interface the share of the
cycle below, counted from the mean clock arrival at the block's registers
(timing constraints document, section Top-level port budgets). The chip's
logic and wires on each interface must fit in that share.

==================================== ============== ============== ==========
ports                                clock          max in / out   min
==================================== ============== ============== ==========
``phy_rx_data`` of quad ``q``        ``rx_clk_q``   350 ps         0
``phy_tx_data``                      ``link_clk``   350 ps         0
``fab_tx_*``, ``fab_rx_*``           ``link_clk``   500 ps         0
``apb_p*``                           ``apb_clk``    5,000 ps (50%) 0
``scan_in``, ``scan_out``, func      chain's clock  100 ps (10%)   0
``scan_in``, ``scan_out``, shift     chain's clock  5,000 ps (50%) 0
``link_rst_n``, ``apb_rst_n``        none           asynchronous
==================================== ============== ============== ==========

Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as
driving 4 fF, with 30 ps of setup and 8 ps of hold uncertainty. The PHY
abuts the south edge, so its 350 ps includes no wire on the chip's side. The
block meets these budgets with setup slack of +53.0 ps at the slow corner
and hold slack of +8.1 ps at the fast corner in run ``fsb_link_full`` of
release 1.3, whose slack check passes all 42 of its items on both modes and
all three corners. Timing with the quads read flat (``make
metrics-flat-timing`` in the same release) gives +35.5 ps of setup and
+4.8 ps of hold.

Scan and test
-------------

Every flop except the synchronizers is a scan flop. ``scan_en`` high selects
the chains, and ``test_mode`` high holds every clock gate open. Both are 0
in functional use. In shift every clock runs at 10 ns (100 MHz) with both at
1, and each chain is clocked by one clock only, so no lockup latches are
needed.

===================== ============= ====== ====== =======
chains                clock         count  length inverts
===================== ============= ====== ====== =======
``4q``                ``link_clk``  8      600    no
``4q+1``, ``4q+2``    ``link_clk``  16     601    yes
``4q+3``              ``rx_clk_q``  8      582    no
32 to 34, 36 to 38    ``link_clk``  6      3,153  yes
35 and 39             ``link_clk``  2      3,154  no
40                    ``apb_clk``   1      49     yes
===================== ============= ====== ====== =======

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and ``q`` runs from
0 to 7. The scan ports sit side by side at the south end of the west edge
(y = 1.548 to 89.100 um), with ``scan_en`` and ``test_mode`` just above them.
A chain inverts when it holds an odd number of scan flops, since each has
only an inverted output. The lengths come from ``make scan-shift-link`` on
the routed netlists of commit ``638a64a``, which shifted a pattern through
all 41 chains at once with no mismatch and ended in ``SCAN PASS``. A full
load takes 3,154 cycles, 31.5 us at 100 MHz.

Power
-----

The limit on power is the ratio of idle to full-load standard-cell power at
the typical corner, at most 18%. The lane gating of the quad brought it from
26.8% on the frozen RTL to 19.7% (run ``quad_idle_power_final``, measured in
the frozen RTL's top), and a third attempt that read each lane's words
straight from the elastic FIFO gave 21.0% and was not taken. The combined
change of release 1.1, the FIFO's input register gated lane by lane with the
receive CRC's beat copies, met the limit at 17.8%. On the top laid out again
for release 1.3, whose clock tree no longer pads the branches above the
gates, the block draws 74.99 mW in its standard cells at full load and
13.41 mW at idle, 17.9% (``make metrics-power`` in release 1.3). The 32 memories add an estimated 90.6 mW at load. The document Idle and full-load power gives the
method, the figures by part and what limits the ratio.

Known limits
------------

The block is not signed off. In release 1.3, as in releases 1.0 to 1.2,
the quad's sign-off fails only its mutant bar, and the top's its mutant bar
and ``levels``, which follows the quad's failed run. Each miss stands in
``signoff/pending`` with its figures:

* At a release the main bench alone catches 24 of 30 mutants at each level
  (runs ``fsb_quad_full`` and ``fsb_link_full``), against 26. None of the
  survivors changes a pin of the block.

Idle after traffic is 18.7% in the same run, since the header counters decide which lanes carry
changing bits at idle. For a standby budget, allow for up to about 20%, an
estimate for idle flits that keep all 16 header and CRC lanes active at
about 0.4 mW a lane (document Idle and full-load power, section Idle after
traffic).

Other limits that concern the chip:

* Timing through the memories rests on their typical-only views with a 10%
  derate, and is an estimate (Memory macro mapping, section Figures on
  typical-only views).
* The IR drop rests on an assumed bump array (see `Bumps`_).
* A header stored in a replay stripe can become fresh again after 256 NAKs
  on one unacknowledged flit (specification, section Known limits).
* The link on the other die must keep the header rule (specification,
  section Training). A peer that sends its last session's counters until
  its receiver is up is kept out only by the records' two-period hold, for
  headers that reach our pins up to about 80 cycles after our end marker
  left them.
* An end restarts training when the link is not up 255 cycles after it took
  the peer's *ready* (specification, section Training). The round trip of
  the channel, from our ready word to the peer's end marker back at our
  receiver, must fit in that wait. With this design at both ends, the
  largest lane skew and the worst phase of the training periods, that holds
  for a channel of up to about 68 cycles each way, and beyond about 130
  cycles each way the link never comes up after a retrain by one end. These
  figures are derived from the pipelines, not simulated.
* A retrain that finds a replay running waits for its end, up to about 540
  cycles behind a replay of 255 flits, before the training words start.
* The skew of ``link_clk`` over both levels is 51.2 ps at SS, most of it
  among the top's own registers (``make metrics-clock``).
