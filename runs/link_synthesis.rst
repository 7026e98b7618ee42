First synthesis of the top
==========================

``make synth-link`` on the complete top RTL of commit 2dc0d30
(``rtl/fsb_link.f``), with the eight quads as black boxes read from the
routed quad's slow-corner timing view (``make abstract-quad`` on
``6_final.odb``). It took 29 s on six threads.

::

   fsb_link: cells 68992, flops 25284, clock gates 1154, buffers 338, inverters 7784, macros 8, SLVT 7.6% of standard cells

The top's own logic is 68,984 cells, 3.4 times the 20,000 that the floorplan
was first drawn for (R10 in ``doc/design_review.rst``). This count is the
planned size of the top from now on. Its standard-cell area is 12,877 um2
(40,844 um2 less the quads' 27,966 um2 in their timing view), and 14,720 um2
once every flop is counted at its scan flop's size, which is what the band
is sized from (``link_placed.rst``).

The netlist is flat and only registers and clock gates keep their module's
name, so the counts by block come from a second synthesis of the same RTL
and constraints that keeps the module hierarchy. It gave the same 68,992
cells and 25,284 registers.

=========================================== ====== ====== ===== =====
block                                       cells  flops  gates SLVT
=========================================== ====== ====== ===== =====
``fsb_tx``                                  17,761 4,148  74    1.3%
- eight columns                             15,515 3,808  72
- CRC, header, credit, replay, launch, ...  1,752  340    2
- between its blocks                        494    0      0
``fsb_rx``                                  43,803 20,878 1,073 0.8%
- eight columns                             20,185 12,415 296
- store (class queues, entries, dispatch)   20,705 7,977  775
- free list                                 1,054  143    1
- egress control                            680    167    1
- link (sequence, NAK)                      599    156    0
- check (CRC, header)                       238    19     0
- between its blocks                        342    1      0
top, between the blocks                     6,374  9      0     72.9%
``fsb_apb``                                 840    188    6     1.4%
``fsb_train``                               200    57     1     0.5%
reset synchronizers                         6      4      0
**top, without quads**                      68,984 25,284 1,154 7.6%
=========================================== ====== ====== ===== =====

Of the 6,374 cells between the blocks, nine are the link reset registers
and the rest the last stages of the egress selects: 1,671 of them drive a
``fab_rx`` command or data port directly, and synthesis built the selects
across ``fsb_rx``'s border, so they belong to ``fsb_rx``, which then has
about 50,200 cells. They hold most of the SLVT cells, because the ports'
outside delay leaves them half a cycle.

``fsb_rx`` is nearly half flops: the egress entries of the columns (six
of each class, each with the column's 16 command bits and, for C and D, 64
data bits) and the class queues of the store. The 25,284 flops, 37% of the
cells, are what makes the top large; its logic is shallow.

Timing by synthesis's own layout estimate missed the clock by 104 ps, on the
read pointer of a column's egress entry through its select to
``fab_rx_c_cmd[69]``. After placement the worst path to a ``fab_rx``
command port has 120 ps of slack.

The fixes to the APB access phase and to the end of the training period,
made in the working tree while the layout ran, take 153 cells off: 68,839
cells with the same 25,284 flops and 1,154 clock gates, 7.8% SLVT. The
placements after the first one use that netlist.

Not checked here: the counts of the second synthesis by block are not the
layout netlist's, only its total is.
