Idle and full-load power
========================

The console's standby budget sets one power target for the link layer:
standard-cell power while the link is idle must stay at or below 18% of
standard-cell power at full load. Idle means that the link is trained and
both ends send idle flits only. The memories are left out of both figures.

At idle only the lane paths and the idle-flit framing have to stay clocked.
In each quad these are the ``rx_clk`` input register, the FIFO entries of the
lanes that carry header and CRC bits, one deskew slot per lane a cycle and
the ungated branch of the link clock tree (word and bit select, CRC partial,
header and CRC slices, transmit output register). Every other register sits
behind a clock gate that stays closed while idle flits arrive, and in the top
root gates stop whole groups of gates with their share of the tree
(specification, section Power and scan). The ratio therefore depends mostly
on how much of the clock tree and of the lane path keeps running.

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

The table comes from ``make metrics-power`` on the layouts of the frozen RTL
(runs ``quad_fifo_gating_final`` and ``link_root_gates_final``, the quad's
netlist and SPEF from sign-off run ``fsb_quad_full``), recorded at commit
``1d16775``. The scripts have not changed since. ``make power-table``
writes the table from that run's output.

.. include:: generated/power_table.rst

The ratio is **26.8%** (21.14 mW idle over 78.89 mW at load), so the target
of 18% is missed. The idle budget at this load is 14.2 mW, and the eight
quads alone take 17.6 mW. The top idles at 10.3% of its own load, because its
root gates stop its column slices and receive store. The quads idle at 34% to
45% of their load. Quads 3 to 6 draw about 0.5 mW more at idle than the
others, with the same netlist and the same idle traffic, and we have not
found why. One difference between the quads is that the bench gives each
quad's receive clock its own phase.

The quad's idle power comes from its lane path and its share of the clock
tree, which idle flits need. Four quad changes that would cut it (one deskew
select index a lane, one window write counter a quad, the middle bits of
``phy_tx_data`` behind a gate, and lane gating while a lane carries only
zeros) were left out at the RTL freeze because the equivalence check gave
no answer on them (specification, section RTL freeze). The quad's gating is
being changed again, and the table will be made again from the new layouts.

Where the idle power goes
-------------------------

The breakdown by part was made once, on the first routed top and the quad of
that time (ratio 31.5%, 24.64 mW idle over 78.17 mW), and has not been
repeated on the frozen RTL. Its method and the full table are in the run
record Idle power by part. In short, in mW at the typical corner:

================================================ ======== ======== ======== ========
part                                             quads    quads    top      top
                                                 idle     load     idle     load
================================================ ======== ======== ======== ========
clock buffers, inverters and gates               4.87     6.65     4.79     7.29
lane path (FIFO, deskew, CRC, transmit register) 9.29     19.46
header, CRC, link and replay registers                             1.45     2.10
gated egress, ingress and queue flops                              0.05     11.0
other logic and flops                            3.36     15.4     0.85     16.27
**total**                                        17.52    41.52    7.12     36.66
================================================ ======== ======== ======== ========

The lane path alone took about 16 mW at idle over the eight quads, with its
share of the tree, more than the whole idle budget. Idle flits carry zeros
on lanes 1 and 2 of every quad, so the idle power is set by the clocks and
not by data. Since then the top's root gates halved the top's idle power
(7.12 to 3.53 mW), while the quads' stayed at 17.6 mW although their FIFO
entries are now gated lane by lane.

With the SRAMs
--------------

For information only, the same run gives the 32 SRAMs 4.13 mW at idle and
90.62 mW at load (0.52 and 11.33 mW per quad). With them in, the ratio would
be 25.27 over 169.52 mW, or 14.9%. That figure rests on the memories'
typical-only views and is an estimate, and it is not what the target
measures.

The sign-off power check reports a different total, 232.8 mW for the top in
run ``fsb_link_full``. It covers the whole sustained run at the typical
corner, counts the memories, and takes each quad at the 25.22 mW of its own
run (``fsb_quad_full``), of which 20.13 mW are its four memories.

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

* The breakdown by part on the frozen RTL, so the spread between quads
  and the 3 mW rise of the quads' load power against the first routed top are
  not explained.
* Power at the slow or fast corner. Only the typical corner is measured,
  and the limit is a ratio, which moves less with the corner than either
  figure.
* Idle with the link trained but one end silent, or in training. Neither is
  the idle state of the target.
