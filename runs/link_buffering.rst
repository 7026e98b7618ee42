Buffering and hold repair at the top
====================================

The routed top of ``link_root_gates_final`` had 122,631 cells (fill and taps
aside), and 48,391 of them were buffers. Hold repair had put in 23,097 and
``repair_design`` at global route 13,833 ``load_slew`` buffers. We traced
both to their causes and ran the top again from the floorplan with
``make final-link THREADS=7`` (about eight minutes for the top, after the
quad and the top's synthesis). The first run (``link_buffering_first``)
had a hold margin of 4 ps and the quads as before. The final run
(``link_buffering``) has 6 ps, the quads of ``quad_restitch_final`` and a
kept buffer on ``link_rst_n``.

Buffers on nets over the quads
------------------------------

At global route ``repair_design`` found 13,012 nets into or over the quads
that wanted sharper edges and buffered 11,983 of them, and the repair in
``flow/fsb_link/post_grt.tcl`` found 1,700 more. No slew, capacitance or
fanout limit was broken on these nets. The router's repair also cures
crosstalk on wires into and over hardened blocks, by a rule of its own,
and no limit of ours or of sign-off asks for that. The setting that turns
it off is kept in the database, so it is set once ahead of the first
repair of placement, from a hook under ``tools/`` (``PRE_RESIZE_TCL``).
``repair_design`` at global route then buffered 11 nets, and placement
repair 194 nets that broke their slew or capacitance limits or came close
to them. The router's lines are in the tools' log excerpts.

One of the old buffers was load-bearing. The cures had put the only buffer
between ``link_rst_n`` and its synchronizer, and without them the repairs
left the port wired straight to the two flops, which sign-off's electrical
check fails (a port meets logic with no buffer). ``flow/fsb_link/post_grt.tcl``
now puts a kept buffer on ``link_rst_n`` as it already did on
``apb_rst_n``.

Scan chains by clock-tree leaf
------------------------------

Of the hold buffers, 13,431 padded scan inputs. The chains are stitched by
location after global placement, before the tree exists, so a flop's
``QN`` fed the next flop's ``SI`` across two leaves of the tree about two
times in three, with up to 35 ps between their clocks at FF.

``flow/common/scan_restitch.tcl`` now runs after the tree and before its
repair (from ``flow/fsb_link/post_cts.tcl``). It walks each chain from its
scan-in port, past any buffers and inverter pairs that placement repair
put on it, and orders the chain's own flops again. Flops on the same leaf
go next to each other, each nearest the one before, and the leaves follow
in the chain's old order, which keeps the chain's ends at its ports. A
leaf's flops that were more than ``SCAN_LEAF_GAP`` (100) places apart stay
in separate groups, because the chain's strip turns back and a leaf can
sit on both of its ways. Each ``SI`` is then wired straight from the flop
before it, and buffers and inverters left driving nothing are removed.
Chains keep their flops, lengths and ports.

In the final run:

=========== ====== ====== ============================== ==================
chain       flops  leaves shifts within a leaf (before)  flop to flop (um)
=========== ====== ====== ============================== ==================
32          3,153  247    2,796 of 3,152 (995)           7,161 (4,024)
33          3,153  199    2,842 of 3,152 (1,081)         7,985 (4,343)
34          3,153  224    2,786 of 3,152 (1,110)         8,886 (4,523)
35          3,154  295    2,674 of 3,153 (1,006)         9,654 (4,735)
36          3,153  266    2,715 of 3,152 (1,054)         7,377 (4,257)
37          3,153  265    2,756 of 3,152 (1,014)         7,597 (4,244)
38          3,153  246    2,787 of 3,152 (1,065)         7,203 (4,136)
39          3,154  261    2,827 of 3,153 (1,106)         6,809 (3,978)
40 (APB)    49     7      42 of 48 (30)                  124 (131)
=========== ====== ====== ============================== ==================

The chains' wire from flop to flop nearly doubles (about 28 mm more over
the eight link chains), since a leaf's flops form a patch and the old order
ran in bands. Routed wire grew from 856,554 um to 864,467 um in all, and
overflow did not rise.

Hold margin
-----------

The SDC already asks 8 ps of hold uncertainty, and the flow added a margin
of 8 ps on top. The last hold repair runs at global route, so the margin
only has to cover what detailed routing and extraction take from an end
that repair left near it. ``flow/common/hold_drift.tcl`` lists every end
under 40 ps at FF from a saved stage, and ``flow/common/hold_drift.py``
compares two lists end by end. For the ends under 16 ps at the stage:

========================= ====== ========= ========= =========================================
layout, stages            ends   worst     0.1%      worst end
========================= ====== ========= ========= =========================================
before, global route      4,013  -3.4 ps   -1.9 ps   ``u_rx...read_pointer[3]/SI``
before, tree              6,936  -7.4 ps   -2.8 ps   ``u_apb.request_data[6]/D``
first run, global route   5,378  -5.5 ps   -3.2 ps   ``u_apb.apb_prdata[25]/SI``
first run, tree           5,992  -8.4 ps   -2.8 ps   ``u_apb.request_data[4]/D``
final run, global route   5,237  -4.6 ps   -2.1 ps   ``u_rx...entry[15]/SI``
========================= ====== ========= ========= =========================================

The final run's row was read before the buffer on ``link_rst_n`` went in,
from the same tree and the same repairs. The larger losses from the tree
stage come from the setup repair at global route, which the hold repair
there mends. The worst ends sit mostly on the
short APB tree, whose latency moves a few ps with routing. We set
``HOLD_SLACK_MARGIN`` to 6 ps, which covers the worst loss seen (5.5 ps).
The first run had 4 ps and ended at +3.0 ps only because its worst end
started at 8.4 ps. The same placement as the final run, repaired with
4 ps from the tree on (run ``link_buffering_margin4``), missed hold by
0.4 ps at one end and used 370 more hold buffers than 6 ps did, so the
margin is not what sets the count.

Results
-------

Buffers are counted by the names that the steps give them, fill and taps
aside (``flow/common/buffer_counts.tcl`` on ``6_final.odb``). Timing is the
flow's final report with the extracted parasitics at each corner.

==================================== =================== ============== =================
figure                               before              first run      final run
==================================== =================== ============== =================
hold margin                          8 ps                4 ps           6 ps
quads' scan chains                   placed order        placed order   by leaf
cells                                122,631             95,551         100,280
buffers                              48,391              21,116         23,790
hold                                 23,097              9,845          13,929
slew and load (``load_slew``)        13,833              224            125
timing (``rebuffer``, ``wire``)      4,173               4,147          2,857
tree (``clkbuf``)                    2,710               2,277          2,219
ports (PHY, fabric, resets, netlist) 4,578               4,623          4,660
cell area                            19,012 um2          16,892 um2     17,227 um2
setup slack, SS                      +36.9 ps            +58.0 ps       +27.6 ps
hold slack, FF                       +6.1 ps             +3.0 ps        +6.7 ps
hold slack, SS                       +19.0 ps            +19.5 ps       +24.8 ps
overflow after the repairs           47 tracks           44 tracks      41 tracks
router violations                    0                   0              0
==================================== =================== ============== =================

Sign-off's timing and electrical checks on the final run
(``signoff run signoff/fsb_link.toml --only slack,electrical -j 4``,
``build/signoff/phys_slack3``, 22 minutes) pass. Setup slack is +31.9 ps at
SS and hold slack +6.3 ps at FF, against +53.2 and +5.9 ps in the whole
sign-off of the frozen RTL (``fsb_link_full``). The layout before the reset
buffer (``build/signoff/phys_slack``) failed electrical on ``link_rst_n``
alone.

::

   PASS  electrical   13 of 13 items passed, 1291 s
   PASS  slack        42 of 42 items passed, 1297 s
   figures: period_ns=1 setup_slack_ns=0.031918 hold_slack_ns=0.006275

Load power comes from the drop check (record of the supply grid), at the
workload of sign-off's power check. The top's own cells draw 28.7 mW,
against 31.0 mW before, with the quads at 25.22 mW each (230.5 mW in all,
from 232.8).

The hold buffers that are left mostly pad the fabric inputs. By the first
cell that drives each chain of hold buffers, the final run has 9,699 on
paths from input ports, 2,693 from flops (scan shifts between leaves),
730 from logic, 435 in front of output ports and 372 from the quads. The
``fab_*`` inputs may change at the mean clock arrival (a minimum delay of
0 ns), and many of the registers that take them are clocked well after
that mean. The worst of them missed hold by 58 ps after the tree, and
such a path takes four to six buffers. The worst setup path
at SS (``fab_rx_a_ready`` into ``u_rx.u_egress_control.valid[0]``, +27.6
ps) carries three of them. How many the inputs need moved from 7,040 in
the first run to 9,699 in the final run with the placement alone. Fewer
would need earlier clocks at those registers or another minimum delay in
the constraints, which this change leaves as they are.

Lane quad
---------

The quad takes the same re-stitch (``flow/fsb_quad/post_cts.tcl``). Its
tree has large leaves behind the branch gates, so 2,176 of its 2,423
shifts now stay within a leaf (871 before), and scan inputs that need
hold buffers fell from 572 to 98. The quad keeps its margin of 8 ps. Its
own loss from global route to extraction was 3.7 ps at most, and hold
inside a block reads 4 to 6 ps worse in flat timing than in the block's
own run.

====================== ============================ ===========================
figure                 ``quad_fifo_gating_final``   ``quad_restitch_final``
====================== ============================ ===========================
cells                  9,993                        9,580
hold buffers           2,151                        1,739
setup slack, SS        +104.4 ps                    +111.4 ps
hold slack, FF         +7.2 ps                      +7.0 ps
router violations      0                            0
power (sign-off)       25.22 mW                     25.22 mW
====================== ============================ ===========================

Checks of the scripts
---------------------

``scan_restitch.tcl`` stops on a chain without a scan-in net, on a chain
that forks or ends before its scan-out port, and on a step through an odd
number of inverters. It was seen to stop on ``SCAN_CHAINS`` naming chain
99, which has no port, and the final run first stopped on it when placement
repair had put an inverter pair behind chain 32's scan-in buffer, which the
walk then learned to pass. ``bumps.tcl`` stops on a database without the
supply nets or straps (seen on a floorplan), and ``hold_drift.py`` on a
line it cannot read.

``make scan-shift-link THREADS=3`` on the final run's netlists, the top
with the eight quads, shifts every chain and passes:

::

   chain 39:  3154 flops, not inverting, u_tx.g_column[7].u_column.c_data_held[6]$_DFF_P_ to u_tx.g_column[7].u_column.c_data_held[40]$_DFF_P_
   chain 40:    49 flops, inverting, u_apb.apb_prdata[22]$_DFFE_PP_ to u_apb.apb_prdata[4]$_DFFE_PP_
   scan shift of fsb_link: pass, 41 chains, 44691 flops, 16 s

Not run
-------

* The equivalence check of the placed quad does not see the new chains,
  since it holds ``scan_en`` low and runs before the tree. The scan shift
  check covers them instead (below).
* No whole sign-off of the new layouts. The top's drop check is in the
  record of the supply grid. DRC, LVS and the timing audit were not run.
* Ordering the leaves by clock arrival, so that each shift between leaves
  runs from a later leaf to an earlier one, was not tried.
