Quad input register gating
==========================

This is the fourth attempt at the idle-to-load power ratio, after the frozen
RTL's root gates (26.8%), the lane gating that is in the design (20.1% on
the release layouts) and the deskew windows moved into the elastic FIFO
(21.0%, not taken). It was built and measured on a branch of commit
``e291eaf`` with its own build folder, and none of it is in the design.

Cause
-----

``make metrics-power-parts`` on the activity of the whole run on
``e291eaf`` (run record Whole sign-off on commit e291eaf) splits the eight
quads' 11.92 mW at idle by part. Two parts stood out as clocked for no
purpose on the 20 lanes that carry only zeros at idle:

============================================ ======= =======
part                                         idle mW load mW
============================================ ======= =======
FIFO input register                          1.033   3.899
clock tree, ``rx_clk`` above the gates       1.239   1.239
clock gate enables                           0.194   0.338
clock tree, under the FIFO entries gates     0.054   0.284
============================================ ======= =======

The FIFO's input register takes every PHY word on ``rx_clk`` without a
gate, so its 512 flops and the tree leaves that drive them run in every
cycle, while the FIFO entries behind it are already gated lane by lane.

Change
------

Each lane's 16 bits of the input register got a clock gate of their own
(``fsb_quad_rx_fifo``). Three versions were tried:

* A: the gate opens when the PHY's word differs from the one the register
  holds;
* B: the gate opens when either word is non-zero, which is the test the FIFO
  entries already use, and in the deskew the lag arithmetic and each lane's
  word select see the write counter only while the training clock, or the
  lane's select gate, is open;
* A': only the gate of B.

Version A' is::

   fsb_icg u_input_gate (
     .clk         (rx_clk),
     .enable      (phy_rx_data[16*lane +: 16] != '0 || !word_zero[lane] || !rx_rst_n),
     .test_enable (test_mode),
     .gated_clk   (input_clk)
   );

   always_ff @(posedge input_clk) begin
     rx_word[16*lane +: 16] <= phy_rx_data[16*lane +: 16];
   end

Every version keeps each register's value in every cycle, since a closed
gate only skips loads of the value already held. ``make compare-quad``
against ``e291eaf`` with seeds 1 to 4 of 200,000 cycles found no difference
on any of the 363 output bits for any of the three, and ``tb/run.sh``
passed the eleven top-level runs, the four quad front runs and the three
internal top runs on each. The internal quad bench fails its two runs on its
gate count (111 gates, 36 of them counted as FIFO entry gates), because its
structure checks expect the design's gates.

Layouts
-------

Each version went through ``make final-quad`` (A and B on 4 and 6 threads,
A' on 12, so the placements differ for reasons beyond the change) and the
sign-off's ``parasitics`` check, and ``make metrics-power`` ran with that
quad in the routed top of ``e291eaf``.

================ =========== =========== ============ =========
layout           setup, SS   hold, FF    hold buffers cells
================ =========== =========== ============ =========
``e291eaf``      +96.2 ps    +7.9 ps     1,388        10,683
A                +31.5 ps    +8.8 ps     1,532        10,938
B                +27.3 ps    +7.9 ps     1,506
A'               +28.8 ps    +5.3 ps     1,603        10,964
================ =========== =========== ============ =========

Setup slack is the flow's own figure. In every version the worst setup path
runs from a PHY input to a new gate's enable:

::

   phy_rx_data[2] (in)       535.5   input delay 390 after the mean rx_clk arrival
   hold1909 ... hold1915     810.5   seven hold buffers
   XOR2x1, OR5x1, OR4x1      957.7
   u_input_gate/ENA          989.2   required, with the gate's clock at 67.5 ps
   slack                      31.5

The gate sits high in the ``rx_clk`` tree, so its clock comes about 55 ps
before the flops' clock (121.8 ps on the same path group in ``e291eaf``),
while the input still passes the hold buffers that the flops need. That
takes about 65 ps from the PHY inputs' setup margin, whose worst path in
``e291eaf`` runs into the register itself at +96.2 ps.

Power
-----

================ ======== ======== ======= ================
layout           idle mW  load mW  ratio   after traffic
================ ======== ======== ======= ================
``e291eaf``      15.200   75.712   20.1%   21.3%
A                14.948   77.201   19.4%   20.6%
B                14.757   77.481   19.0%   20.2%
A'               14.754   76.494   19.3%   20.5%
================ ======== ======== ======= ================

The top's figures move by at most 0.07 mW between the rows. By part, for A' against
``e291eaf`` (eight quads, mW):

============================================ ====== ====== ====== ======
part                                         before after  before after
                                             idle   idle   load   load
============================================ ====== ====== ====== ======
FIFO input register and gate enables         1.227  0.963  4.237  4.644
clock tree, ``rx_clk`` above the gates       1.239  0.671  1.239  0.671
clock tree, under the FIFO entries gates     0.054  0.142  0.284  0.524
all other parts                              9.399  9.694  38.550 39.315
**eight quads**                              11.919 11.470 44.310 45.154
============================================ ====== ====== ====== ======

The gates do what was meant. The parts they touch fall by 0.74 mW at idle,
mostly in the ``rx_clk`` tree, and rise by 0.08 mW at load. The enables
and the register now share the seven hold buffers of each PHY input, which
is why the split between those two rows moves. Parts that the change does
not touch rose by 0.30 mW at idle and 0.77 mW at load. They follow the new
layout's 215 more hold buffers and 12 more ``link_clk`` tree buffers, not
the logic.

In B the two masks did not pay. The training part stayed at 0.32 mW at
idle, and the deskew select registers rose from 6.37 to 7.59 mW at load,
where the mask puts a gate in every lane's select path. Version A's compare
costs 0.29 mW more at idle in the enables than A' on active lanes, where
the word changes in every cycle.

Decision
--------

The change stays out of the design. Its versions measured 19.0 to 19.4%
against the target of 18%, so none closes the target. The simplest, A',
gives 19.3% and costs about 65 ps of the PHY inputs' setup margin and, in
its layout, 0.78 mW at load. B's lower ratio comes from its higher load
figure, not from a lower idle one. Even if every part that it does not touch had kept its figure, the
idle power would be 14.46 mW, 19.1% of the load figure (an estimate from the
table above, not a run). Taking it in would need both levels' whole
sign-off again.

What was not run: the equivalence check, the sign-off's bench and mutant
checks and the rest of the quad's sign-off on these layouts, and a new
layout of the top with the new quad's timing views.
