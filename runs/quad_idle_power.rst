Quad idle power
===============

On the frozen RTL ``make metrics-power`` gave an idle-to-load ratio of 26.8%
against the specification's 18% (run records Idle power by part, section
Measured again on the frozen RTL). The eight quads alone took 17.61 mW at
idle, more than the whole idle budget of about 14.2 mW, and most of that was
the lane paths with their share of the clock tree. Every lane clocked its
whole path in every cycle, although lanes 1 and 2 of every quad carry only
zeros in idle flits.

::

   u_quad4        2.539     5.608     45.3%
   top            3.531    34.383     10.3%
   sum           21.141    78.894     26.8%
   power_ratio: FAIL: idle at 26.8% of full load (at most 18.0%)

Changes
-------

The four quad changes held back at the freeze went in, rebased by hand on
the frozen RTL, and three more were added:

* one word select a lane instead of four copies, and one window write counter
  a quad instead of one a lane;
* the 48 middle bits of ``phy_tx_data`` on a gate that opens for full,
  replayed and training beats and for one cycle after;
* quiet lanes: a lane whose words have been zero for ``DESKEW_WORDS + 3``
  cycles stops its window slots and its current, previous and aligned
  registers, and a FIFO part or slot is written only when the incoming word or
  the one it holds is non-zero;
* each lane's word offset became a lag behind the quad's write counter,
  loaded on the training clock like the bit offsets, so no per-lane index
  counts at idle;
* one branch gate for each of the replay, receive stripe, wide register and
  training branches, fed by ``link_clk``, with the 15 finer gates below them,
  and a lane gate above each lane's slot gates and select gate;
* the training request and status registers on the training branch, and the
  marker and pattern comparators masked outside training.

The branch gates as synthesis names them are ``u_replay_branch_gate.u_cell``,
``u_receive_branch_gate.u_cell``, ``u_wide_branch_gate.u_cell`` and
``u_training_branch_gate.u_cell``. The flow's clock step places exactly these
four under the pin, since it takes every gate on ``link_clk`` outside the
lanes. Its report step did not handle a gate below a gate and stopped with
an error at the first finer gate, so the layout below was made with a copy of
``flow/fsb_quad/post_cts.tcl`` whose depth count steps through a gate's clock
pin, given on the command line as ``POST_CTS_TCL``. The committed script
still needs that change.

A first layout also had a lane gate above each lane's eight FIFO entry gates
on ``rx_clk``. It cost 100 ps of setup slack on the PHY inputs (+5.1 ps
against +106.9 ps without it), because the deeper gates pulled the
``rx_clk`` tree's latency away from the input register's, so it was taken
out again.

Checks
------

=============================================================== ==========================================
check                                                           result
=============================================================== ==========================================
``signoff run signoff/fsb_quad.toml --only design,bench``       PASS, 12 of 12 items (``rtl_bench``)
``signoff run signoff/fsb_link.toml --only design,bench``       PASS, 20 of 20 items (``rtl_bench_link``)
``make compare-quad``, seeds 1 to 4, against ``204dd72``        200,000 cycles each, no difference
``make compare-quad`` on 20 changed copies                      17 fail as they should, 3 equivalent
``make final-quad THREADS=3`` (``quad_idle_power_final``)       setup +75.3 ps slow, hold +6.2 ps fast
``signoff run signoff/fsb_quad.toml --only rtl``                PASS, 7 of 7 items (``rtl_rtl``)
``signoff run signoff/fsb_quad.toml --only parasitics``         PASS, 3 of 3 items (``quad_power_c``)
=============================================================== ==========================================

The RTL-to-netlist check proved all 359 compared outputs and 2,364 of 2,396
register next states, and rests the other 32 (the receive CRC register) on 64
random runs of 20,000 cycles, with no difference. The frozen RTL's sign-off
left the same 32 points to random runs.

Power
-----

``make metrics-power THREADS=3`` ran with the routed quad of this RTL
(sign-off run ``quad_power_c`` for its netlist and extraction) in the routed
top of the frozen RTL, whose layout was copied unchanged. The top still has
the old quad's timing view, so its tree reaches the quads' pins about 25 ps
early now.

::

  u_quad4        1.919     5.530     34.7%
  top            3.530    34.398     10.3%
  sum           15.453    78.313     19.7%
  quads           4216     14920     22.0%
  power_ratio: FAIL: idle at 19.7% of full load (at most 18.0%)

=================== ========== ========== ========== ==========
figure              frozen     frozen     new        new
                    idle mW    load mW    idle mW    load mW
=================== ========== ========== ========== ==========
eight quads         17.61      44.51      11.92      43.91
top                 3.53       34.38      3.53       34.40
ratio               26.8%                 19.7%
quad flops clocked  57.5%                 22.0%
=================== ========== ========== ========== ==========

``make metrics-power-parts`` splits the quads' power by part from the same
netlists, parasitics and activity. Registers are grouped by name, clock
gates and clock buffers by the gate above them, and every other cell by the
nearest register it feeds. Its sums match the quads' figures above exactly.
The frozen column comes from the same script run on the frozen layouts and
activity (``POWER_ACTIVITY``, ``QUAD_NETLIST`` and ``LINK_NETLIST`` pointed
at them). Figures in mW over the eight quads:

========================================== =========== ========= =========== =========
part                                       frozen idle new idle  frozen load new load
========================================== =========== ========= =========== =========
deskew current, previous, aligned          2.79        1.51      6.32        6.39
clock tree, link_clk above the gates       3.12        1.12      3.12        1.12
receive CRC                                1.55        1.49      4.20        4.07
clock tree, rx_clk above the gates         1.29        1.24      1.29        1.24
deskew word index and write counter        2.12        0.13      2.13        0.13
FIFO input register                        1.02        1.04      3.84        4.03
deskew window slots                        1.23        0.71      3.99        4.10
transmit edge bits                         0.70        0.65      1.11        1.07
clock tree, under the lane paths gates     0.31        0.92      0.31        2.61
phy_tx_data register                       0.82        0.35      1.74        1.83
framing, header and CRC bits               0.51        0.51      0.55        0.57
FIFO pointers and synchronizers            0.38        0.41      0.38        0.41
FIFO entries                               0.32        0.31      2.51        2.50
clock gate cells                           0.36        0.22      0.52        0.64
training                                   0.19        0.34      0.52        0.40
transmit control and replay index          0.26        0.26      0.34        0.34
clock gate enables                         0.29        0.19      0.39        0.34
outputs and unconnected logic              0.10        0.14      2.35        2.78
receive share payload                      0.10        0.09      1.78        1.70
quiet-lane counters                        0.00        0.17      0.00        0.17
clock tree, under the FIFO entries gates   0.05        0.05      0.28        0.28
receive stripe registers                   0.07        0.02      1.68        1.74
transmit middle bits                       0.02        0.02      3.43        3.04
memory inputs                              0.00        0.01      0.10        0.10
clock tree, under the receive stripe gates 0.00        0.00      0.64        0.93
clock tree, under the wide registers gates 0.00        0.00      0.65        0.95
clock tree, under the replay gates         0.00        0.00      0.36        0.43
all other parts                            0.01        0.01      0.01        0.01
**eight quads**                            17.61       11.92     44.51       43.91
========================================== =========== ========= =========== =========

The lane paths and the tree above the gates gave most of the saving. The
lanes' tree now sits below the lane gates, so that row grew while the row
above the gates shrank by three times as much. Load power fell by 0.6 mW.

The target is still missed by 1.35 mW. Of the budget in the specification
(section Idle power budget), an active lane takes 0.30 mW against 0.15 mW,
the quad's trees 0.30 mW against 0.25 mW and the rest of a quad 0.74 mW
against 0.67 mW. Quads 3 to 6 take about 0.7 mW more than the others at idle;
from the per-quad figures we take it that their lane 0 carries changing
header bits and stays active, which we have not checked bit by bit.

The change that remains is structural. Today every word is stored twice,
once in the elastic FIFO and once in its lane's window, and the current
register then picks it out of the window. If each lane instead reads the
FIFO at its own offset behind the common read pointer, the FIFO holds
``DESKEW_WORDS`` more entries and is written once a word, and the window's
slots, slot gates and lane gates go. ``DESKEW_WORDS`` keeps its meaning and
its range of 6 to 12, and the offset is loaded in training as the lag is
now. From the table, the slots, the tree below the lane gates and the FIFO
entries come to about 1.9 mW at idle, of which we expect one store's worth
to go. A smaller saving is left in the lag loading logic, which follows the
write counter in every cycle although only training uses it (part of the
0.34 mW of training).

What was not run: the top was not laid out again with the new quad, its
whole sign-off and the quad's (gatesim, mutants, coverage, timing at every
corner, DRC, LVS) were not run, the continuous integration equivalence step
(``make equiv-quad``) was not tried, and the internal quad bench was not
updated for the new gates.
