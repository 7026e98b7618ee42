Release 1.1 sign-off from a clean checkout
==========================================

A clean clone of commit ``331ab93`` with an empty ``build/`` ran ``make
signoff THREADS=8 SIGNOFF_THREADS=12``. It rebuilt both levels from the RTL
(5 minutes), wrote the hand-off views, and ran the sign-off of the quad
(about 8 minutes) and of the top (about 60 minutes) under the release bars,
then the scan shift, four-state and target checks, in 104 minutes in all. Run folders
``fsb_quad_full`` and ``fsb_link_full`` of the clone's ``build/signoff/``.
The top's DRC runs of other seeds (below) shared the machine with it.

The DEF files of both levels came out with the same checksums as in the
working build on which ``make metrics-power`` first measured the change
(run record Combined idle power change) and in a second clone of
``437fdc3``, so the layouts are the same in all three.

The clone does not sit beside the folder that holds the locked limits, so
the lock check reports "not applicable" in both runs. ``signoff run --only
lock`` on the same commit in the working checkout passes at both levels (3
of 3 items each), and ``signoff lock`` passes.

The main testbench's five files are among the locked files since commit
``8798f2d``. ``signoff run --only lock,design,bench`` on that commit passed
at both levels (lock 3 of 3, design 14 of 14, bench 14 of 14 at the quad and
22 of 22 at the top), and the bench was not changed afterwards.

The record of figures (``runs/signoff.csv``) was written for these layouts
before the release run, by ``signoff run --record --only`` on the checks that
give each figure, since a release run cannot record. The top's
``power_mw`` kept the whole run's figure, because a run without ``levels``
reports the top's own cells alone (29.0 mW against 229.4 mW). Both release
runs pass ``record``.

Sign-off, quad
--------------

::

   FAIL  mutants      1 of 2 items passed, 424 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL fsb_quad (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

The control draw passes with 19 of 20. The survivors are the six faults of
release 1.0, numbered 1, 9, 13, 15, 17 and 20 in this draw (verification
document, section Idle power change).

Sign-off, top
-------------

::

   PASS  ir           2 of 2 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 1814 s
           note: the deck ran on 187 of the die's 931 windows; --seed draws others
   FAIL  mutants      1 of 2 items passed, 2040 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  sdc          29 of 29 items passed, 3479 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL fsb_link (not signed off): 28 passed; failed: mutants, levels; not applicable: lock, antenna, rebuilt, faults

The control draw passes with 16 of 20. The survivors over all modules, 0, 4,
19, 20, 21 and 30, are the faults of release 1.0's 0, 3, 18, 19, 20 and 30.

================================ ============== ==============
figure                           release 1.0    release 1.1
================================ ============== ==============
quad setup, SS                   +97.6 ps       +76.4 ps
quad hold, FF                    +7.9 ps        +8.0 ps
top setup, SS                    +92.5 ps       +79.1 ps
top hold, FF                     +6.9 ps        +3.4 ps
flat setup, slow / hold, fast    +92.0, +5.4 ps +71.2, +4.2 ps
IR drop, quad VDD / VSS          0.324, 0.319%  0.324, 0.319%
IR drop, top VDD / VSS           0.708, 0.701%  0.708, 0.698%
SLVT share, quad / top           0.1%, 3.3%     0.2%, 5.3%
quad cells (synthesis)           6,847          7,079
top cells (synthesis)            74,382         73,821
quad scan flops                  2,384          2,432
``link_clk`` skew, SS / FF       60.1, 31.4 ps  50.3, 33.0 ps
``rx_clk_q`` skew, SS / FF       5.8, 4.0 ps    15.3, 10.7 ps
idle over full-load power        20.1%          17.8%
================================ ============== ==============

Three figures worsen. The quad's worst setup path now runs from a PHY input
into an input register gate's enable, through six hold buffers, against the
gate's clock at the leaf level of the ``rx_clk`` tree; in release 1.0 it ran
into the input register itself (run record Combined idle power change). The
top's worst hold path is a scan input into the APB read data register in the
functional mode at FF (``scan_in[40]``), which the hold repair took to its
margin; it is met. The ``rx_clk_q`` skew grew because the input register's
flops now hang directly below their gates, earlier than the FIFO entries'
flops behind their subtrees. Clock insertion passes, and the receive side's
paths into the entries keep their hold.

Project checks
--------------

::

   scan shift of fsb_quad: pass, 4 chains, 2432 flops, 1 s
   scan shift of fsb_link: pass, 41 chains, 44731 flops, 4 s
   four-state link_four_state_tb: pass, 1 s
   four-state quad_four_state_tb: pass, 0 s
   four-state link_four_state_tb: pass, 3 s   (routed netlist)
   power_ratio: PASS: idle at 17.8% of full load (at most 18.0%)
   vt_share: PASS (at most 35% SLVT at each level; taps, fill and macros left out)
   outline: PASS: 0 of the targets missed
   ir_split: PASS
   flat_timing: PASS
   clock_insertion: PASS
   liberty_check: slow: 288 values (phy 96, scan 96, top 96), worst +0.774 ps
   liberty_check: PASS
   7 passed, 0 failed

``make metrics`` ends with 7 passed and 0 failed, so every target that the
project checks itself is met. ``make metrics-power`` repeats the working
build's figures to the microwatt:
13.545 mW at idle over 75.993 mW at load, and 18.7% after traffic. The
outline check gives a starting utilization of 54.41%.

DRC over more of the die
------------------------

Each draw of the DRC check takes a fifth of the windows. On the release
layouts (a clone of ``437fdc3`` whose DEF files have the release's
checksums), ``signoff run --only drc --seed N`` ran with its own ``--out``
for four more draws at the top and two at the quad:

====== ===== ================ ========= ================= =======
level  seed  windows checked  result    stock markers     time
====== ===== ================ ========= ================= =======
top    none  187 of 931       pass      140,770           1,814 s
top    11    187 of 931       pass      140,744           2,313 s
top    12    187 of 931       pass      141,446           2,258 s
top    13    187 of 931       pass      139,061           2,139 s
top    14    187 of 931       pass      141,666           2,142 s
quad   none  36 of 72         pass      16,170            335 s
quad   11    36 of 72         pass      14,114            440 s
quad   12    36 of 72         pass      15,635            485 s
====== ===== ================ ========= ================= =======

The quad's draws ran in the working build, whose quad DEF has the release's
checksum. No draw found a marker outside the rules that stock blocks break
too, so nothing in the flow changed. Which windows a draw takes is not
reported, so the share of the die covered by all draws together is not
known.
