Idle and full-load power
========================

The console's standby budget sets one power target for the link layer:
standard-cell power while the link is idle must stay at or below 18% of
standard-cell power at full load. Idle means that the link is trained and
both ends send idle flits only. The memories are left out of both figures.

At idle only the lanes that carry header and CRC bits and the idle-flit
framing have to stay clocked. In each quad these are the ``rx_clk`` input
register, the FIFO entries and deskew path of the active lanes, the receive
CRC and the edge bits of ``phy_tx_data``. The input register loads a lane's
word only when that word or the one it holds is non-zero. A lane whose words
have been zero for ``DESKEW_WORDS + 3`` cycles stops its window slots and its
current, previous and aligned registers. The receive CRC's tap matrices read
the two lanes that idle flits use from copies of their own beat, which change
only when a flit differs from the one before, so the matrices stay still while
idle flits repeat. The 48 middle bits of ``phy_tx_data`` have a
gate of their own, and branch gates stop the replay, receive stripe, wide
register and training branches of the quad's ``link_clk`` tree. In the top,
root gates stop whole groups of gates with their share of the tree
(specification, section Power and scan). The ratio therefore depends mostly
on how many lanes stay active and on the trees that every quad clocks.

Method
------

``make metrics-power`` runs ``scripts/power_ratio.sh`` with its settings
from ``metrics.mk``. It measures both levels on their routed netlists with
the testbench's own activity, and ends with ``power_ratio: PASS`` or
``FAIL``.

Workloads
~~~~~~~~~

Both windows come from the top-level testbench, which prints them itself.
The idle window starts 50 cycles after link-up, and the load window 150
cycles after the traffic sources start, so neither holds training or the
ramp of the queues.

========== ============================ ============== ====== =====================================
window     bench run                    from, to (ns)  cycles traffic
========== ============================ ============== ====== =====================================
idle       ``+test=idle``               346, 746       400    trained link, idle flits both ways
load       ``+test=sustained_workload`` 446, 2,046     1,600  800 cycles of all five classes
                                                              saturating both ways, C and D with
                                                              and without data, then 800 cycles
                                                              of A, B, E and D with data always
                                                              valid and C idle
========== ============================ ============== ====== =====================================

The load window fills 99.8% of the slots in both directions (the bench's
``slot_fill_pct``), which is what we call full load. Both runs must end in
``BENCH PASS`` on the gate-level netlists, or the check fails.

Activity
~~~~~~~~

The bench runs in Verilator on the routed netlist of the top with the routed
quad's netlist in each of its eight places, so every cell of both levels
toggles as it does in the layout, clock gates included. The simulation has
no cell delays, so glitches are not counted. Flops start at zero, as in the
RTL runs. The simulator writes activity from time zero, so each window is
the difference of two runs stopped at its two ends.

Only nets are traced, and each cell pin takes the activity of its net. A net
that the simulator merged with another (a buffer's two ends, a quad port and
the net it meets) takes the activity of the net it equals. The check fails
when more than 0.1% of cell pins are left without activity, and when the
power tool annotates less than 99% of the pins from the activity file.

Power analysis
~~~~~~~~~~~~~~

OpenSTA reads the two netlists, the typical Liberty of the three thresholds
(TT, 0.7 V, 25 C) and of the two memory shapes, the functional SDC with
propagated clocks, the top's SPEF from its routed database and the quad's
typical SPEF from its sign-off run under each ``u_quadN``. It sums
``instance_power`` (internal, switching and leakage) over every leaf cell,
once per window, and books each cell to its quad or to the top.

The ratio is the idle standard-cell power of the top and all eight quads
divided by the same sum at load. The check fails above 18%, and it also
fails when the quad's sign-off run was not made from the quad's current DEF,
when a window, a bench verdict or a level's figure is missing, and when any
step times out.

What is counted
~~~~~~~~~~~~~~~

================================================ ======= ======================================
part                                             counted note
================================================ ======= ======================================
flops, logic and buffers of both levels          yes     internal, switching and leakage
clock trees, clock gates, hold and port buffers  yes
taps and fill cells                              no      physical only, not in the netlists
replay and receive SRAMs (32)                    no      summed apart and reported
glitches                                         no      the activity has no cell delays
PHY, fabric, pads and the chip's clock tree      no      outside the block
================================================ ======= ======================================

The SRAMs are left out because the target is defined on standard-cell power.
Their views are typical-only stand-ins of the release, whose power is only
what their Liberty states, so any figure with them in is an estimate (see
`With the SRAMs`_).

Present figures
---------------

The combined change of release 1.1 met the target at 17.8%. The top laid out
again for release 1.2, with the quads unchanged, gave 18.1%, and the top of
release 1.3, whose clock tree no longer pads the branches above the gates,
gives 17.9%.
The earlier versions of the quad were measured with ``make metrics-power`` in the same way, and the
fourth attempt has its own table (`Input register gating`_).

==================================== ======= ======= ===== ==========================================
layouts                              idle mW load mW ratio run, record
==================================== ======= ======= ===== ==========================================
release 1.3, tree above the gates    13.41   74.99   17.9% ``make metrics-power``, release 1.3, run
                                                           record Counters of a new session
release 1.2, top laid out again      13.62   75.28   18.1% ``make metrics-power``, release 1.2, run
                                                           record Mends at the ports
combined change, both levels         13.55   75.99   17.8% ``make metrics-power`` on the layouts of
                                                           ``23d8145``, Combined idle power change
lane gating, both levels at 638a64a  15.20   75.71   20.1% ``make metrics-power``, release 1.0
frozen RTL                           21.14   78.89   26.8% commit ``1d16775``, Idle power by part
lane gating (in the design)          15.45   78.31   19.7% ``quad_idle_power_final``, Quad idle power
lane words read from the FIFO        16.57   78.95   21.0% ``quad_lane_structure_final``, Quad lane
                                                           structure
==================================== ======= ======= ===== ==========================================

The last three rows were all measured in the routed top of the frozen
RTL.

The combined change gates the FIFO's input register lane by lane and gives
the CRC's matrices their beat copies, and its layouts delay the PHY inputs
for hold by the fast corner's ``rx_clk`` insertion. The eight quads fall from
11.92 to 10.23 mW at idle while their load figure stays at 44.1 mW, and the
ratio is 17.8%, with 0.13 mW to spare. The window after traffic gives
18.7%, against 21.3% before. The run record Combined idle power change has
the figures by part before and after. On release 1.2's top the quads drew
the same to within 0.01 mW, and the top 3.395 mW at idle (3.318) and
31.286 mW at load (31.931), 18.1%. The whole rise lay in the ``link_clk``
tree above the clock gates (0.923 to 1.033 mW), which the tree builder had
padded with chains of buffers to hold a skew limit of 30 ps. Built with a
limit of 50 ps, release 1.3's top has 101 buffers there in place of 183,
and draws 3.187 mW at idle and 30.989 mW at load, so the ratio is **17.9%**,
0.09 mW under the bound, and 18.7% after traffic (run record Counters of a
new session, with the figures by part).

The lane gating is the version in the design. It took the eight quads from
17.61 to 11.92 mW at idle, while the top stayed at 3.53 mW, and the clocked
share of the quads' flops fell from 57.5% to 22.0%. The third version moved
each lane's deskew window into the elastic FIFO, so that a word is stored
once. Its slots and gates went as planned, but the lanes' read select over
20 entries decodes in every cycle, even on quiet lanes, and the quads rose to
13.04 mW at idle. It stays out of the design.

On the layouts of release 1.0 (commit ``638a64a``) the ratio was 20.1%,
15.20 mW at idle over 75.71 mW at load, the same in every later run on those
layouts up to commit ``5b4bade``.

The table below is written by ``make power-table`` from ``make
metrics-power`` in the ``make signoff`` run of release 1.3 (``doc/release.rst``).

.. include:: generated/power_table.rst

The eight quads take 10.22 mW at idle and 44.00 mW at load, the top 3.19 and
30.99 mW. At this load the idle budget is 13.50 mW, and the block is 0.09 mW
under it.

Quads 3 to 6 draw about 0.5 mW more at idle than the others with the same
netlist. A probe of the idle run shows why: lane 0 of those quads carries
changing header bits, so they have two active lanes where the others have
one.

What is left at idle
~~~~~~~~~~~~~~~~~~~~

Idle flits are not all zeros. A probe bound into the top's RTL bench
(``+test=idle``) counted the non-zero words on each lane: lane 3 of every
quad and lane 0 of quads 3 to 6 carry a non-zero word in every second cycle
(the header bits of beat 0 and the CRC bits of beat 1), and the other 20
lanes carry only zeros. So 12 of the 32 lanes are active at idle, as the
budget in the specification (section Idle power budget) assumes, and every
bit that is ever set changes in every cycle.

Against that budget an active lane still takes 0.31 mW instead of 0.15 mW,
its deskew registers, slots and the tree below its lane gate. A quad's
trees above the gates take 0.26 mW against 0.25 mW, and the rest of a quad
0.55 mW against 0.67 mW, since the receive CRC's matrices and the quiet lanes'
input registers now stop. The ``link_clk`` tree above the gates is the
largest single part of a quad at idle, 0.17 mW, and it grew by 0.03 mW a quad
with the seven new gates. Two lane changes were named but not tried: a
one-hot read pointer rotated by each lane's lag, which would switch two
select lines a cycle instead of a whole decode, and a FIFO depth of 32.

Before the combined change the quads' clock buffers took 3.33 mW at idle and
7.57 mW at load, by cell, in the split of ``make metrics-power-parts`` on
commit ``e291eaf``, and the largest share was the ungated leaves: 13 BUFx8
leaf buffers on each quad's ``rx_clk`` and 8 on its ``link_clk``. The input
register gates took most of the ``rx_clk`` leaves below them, which is where
its tree's 0.50 mW went. A buffer's figure includes the switching of the
clock pins and wires that it drives, so smaller leaves would save part of
their internal power only. That was not tried.

Leakage is not what sets the ratio. Of the 13.55 mW at idle, 0.24 mW is
leakage at the typical corner, so moving cells to a higher threshold would
change little.

Idle after traffic
~~~~~~~~~~~~~~~~~~

The bench's idle run starts right after training, when the sequence,
acknowledge and NAK counters in the header are still zero. Idle flits sent
later carry whatever values traffic left, and those decide which lanes carry
changing bits. ``+test=idle_after_traffic`` sends traffic both ways for 300
cycles, drains it, and measures 400 cycles of idle flits from there.
``make metrics-power`` reports that window beside the judged one, here on
commit ``2a14db9`` (release 1.0 layouts) and on the combined change:

================ ======= ======= ===== ======= ======= =====
window           1.0     1.0     1.0   1.1     1.1     1.1
                 idle mW load mW ratio idle mW load mW ratio
================ ======= ======= ===== ======= ======= =====
after training   15.20   75.71   20.1% 13.55   75.99   17.8%
after traffic    16.10   75.71   21.3% 14.19   75.99   18.7%
================ ======= ======= ===== ======= ======= =====

A probe of the RTL bench of release 1.0 (a copy of ``tb/fsb_link_tb.sv`` in
``/tmp``, not kept) counted the non-zero words of each lane in the window
after traffic.
Again 12 lanes carry a non-zero word in every second cycle, but other ones:
lane 0 of quads 0, 1 and 3 to 6, where the counters now sit, and lane 3 of
quads 1 to 6, where the CRC nibble happens not to be zero. Quad 7 has no
active lane and draws 0.84 mW, while quads with two active lanes draw 1.66
to 2.05 mW, so an active lane costs roughly 0.5 mW. Lanes 0 and 3 of every
quad, 16 lanes, is the most that idle flits can keep active; from that cost
it would add about 2 mW to the window after traffic, or about 24% of load.
That last figure is an estimate, not a run.

Input register gating
~~~~~~~~~~~~~~~~~~~~~

The fourth attempt gated the elastic FIFO's input register lane by lane, so
that a lane whose words are zero stops its 16 flops and their share of the
``rx_clk`` tree (run record Quad input register gating). It was measured in
three versions on a branch, each with its own quad layout in the routed top
of commit ``e291eaf``:

=================================================== ======= ======= =====
version                                             idle mW load mW ratio
=================================================== ======= ======= =====
design (``make signoff`` on ``e291eaf``)            15.20   75.71   20.1%
gate open on a changed word                         14.95   77.20   19.4%
gate open on a non-zero word, lag and select masks  14.76   77.48   19.0%
gate open on a non-zero word                        14.75   76.49   19.3%
=================================================== ======= ======= =====

The gates save 0.74 mW at idle in the parts they touch, most of it in the
``rx_clk`` tree, but the new layouts gave 0.3 mW of that back in parts the
change does not touch, and raised the load figure. No version reaches 18%,
and each takes about 65 ps from the PHY inputs' setup margin, because the
gate's clock leaves the tree earlier than the flops'. None was taken alone.

Version A' is in the design since the combined change, together with the
CRC's beat copies. Most of the lost margin came from the hold delay on each
PHY input, which the flow sized with the slow corner's ``rx_clk`` insertion
at the fast corner. With the fast corner's insertion and the gates as leaves
of the tree, the gates' enables keep +76.4 ps at the quad's sign-off, 21 ps
less than the worst path of release 1.0.

Where the idle power goes
-------------------------

``make metrics-power-parts`` splits the power of the quads and of the top by
part, in all three windows, from the same netlists, parasitics and activity
as ``make metrics-power``. Registers are grouped by name, clock gates and
clock buffers by the gate above them, and every other cell by the nearest
register it feeds, so its sums match each level's figures exactly. The run
record Combined idle power change has the split of release 1.0 and of the
combined change. The columns below are the older split of the frozen RTL and
the lane gating (run record Quad idle power), in mW over the eight quads at
the typical corner:

========================================== ====== ====== ====== ======
part                                       frozen gating frozen gating
                                           idle   idle   load   load
========================================== ====== ====== ====== ======
deskew current, previous, aligned          2.79   1.51   6.32   6.39
clock tree, ``link_clk`` above the gates   3.12   1.12   3.12   1.12
receive CRC                                1.55   1.49   4.20   4.07
clock tree, ``rx_clk`` above the gates     1.29   1.24   1.29   1.24
deskew word index and write counter        2.12   0.13   2.13   0.13
FIFO input register                        1.02   1.04   3.84   4.03
deskew window slots                        1.23   0.71   3.99   4.10
transmit edge bits                         0.70   0.65   1.11   1.07
clock tree, under the lane gates           0.31   0.92   0.31   2.61
``phy_tx_data`` register                   0.82   0.35   1.74   1.83
framing, header and CRC bits               0.51   0.51   0.55   0.57
FIFO pointers and synchronizers            0.38   0.41   0.38   0.41
FIFO entries                               0.32   0.31   2.51   2.50
clock gate cells                           0.36   0.22   0.52   0.64
training                                   0.19   0.34   0.52   0.40
transmit control and replay index          0.26   0.26   0.34   0.34
clock gate enables                         0.29   0.19   0.39   0.34
outputs and unconnected logic              0.10   0.14   2.35   2.78
receive share payload                      0.10   0.09   1.78   1.70
quiet-lane counters                        0.00   0.17   0.00   0.17
clock tree, under the FIFO entries gates   0.05   0.05   0.28   0.28
receive stripe registers                   0.07   0.02   1.68   1.74
transmit middle bits                       0.02   0.02   3.43   3.04
memory inputs                              0.00   0.01   0.10   0.10
clock trees under the branch gates         0.00   0.00   1.65   2.31
all other parts                            0.01   0.01   0.01   0.01
**eight quads**                            17.61  11.92  44.51  43.91
========================================== ====== ====== ====== ======

The lane paths and the ``link_clk`` tree above the gates gave most of the
saving. The lanes' share of the tree now sits below the lane gates, so that
row grew while the row above the gates shrank by three times as much. At
idle the largest parts left are the active lanes' deskew registers, the
receive CRC and the two trees above the gates, 5.4 mW together.

With the SRAMs
--------------

For information only, ``make metrics-power`` in the release 1.1 run gives
the 32 SRAMs 4.13 mW at idle and 90.62 mW at load (0.52 and 11.33 mW per
quad), as in release 1.0. With them in, the ratio would be 17.67 over
166.61 mW, or 10.6%. That figure rests on the memories' typical-only views
and is an estimate, and it is not what the target measures.

The sign-off power check reports a different total. It covers the whole
sustained run at the typical corner, counts the memories, and takes each
quad at the figure of its own run. In release 1.1 the quad draws 25.06 mW
(run ``fsb_quad_full``), and the block 229.4 mW (run ``fsb_link_full``),
of which the top's own cells are about 29.0 mW.

Refreshing the figures
----------------------

After a new layout of either level, run the quad's whole sign-off first,
since the check reads the quad's netlist and SPEF from it and refuses a run
made from another DEF. Then:

::

   make metrics-power THREADS=N
   make power-table

and update the run names and the commit above. The gate-level bench build
takes about a quarter of an hour and is kept while its sources stay the
same. A simulation run that takes longer than 900 s (``POWER_RUN_SECONDS``)
fails the check.

Not measured
------------

* Glitches. The activity has no cell delays, so a matrix fed through a
  multiplexer would look still while it toggles in silicon. The CRC's beat
  copies are registers for that reason (design review, finding I1), but
  glitch power elsewhere is not counted.
* Power at the slow or fast corner. Only the typical corner is measured,
  and the limit is a ratio, which moves less with the corner than either
  figure.
* Idle with the link trained but one end silent, or in training. Neither is
  the idle state of the target.
