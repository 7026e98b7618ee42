Counters of a new session and the tree above the gates
======================================================

Release 1.2 held the records of the peer's counters at zero for two training
periods after our first flit. A peer that keeps its last session's
acknowledge, NAK count and credit returns until its receiver is up could still
get one of those headers past the hold on a channel longer than about 19
cycles each way, and a stale NAK count then hid the peer's next NAKs for
good. The same layout also missed the idle power ratio (18.1% against 18%).
This record covers the mend of the first, the new test, the top laid out
again once for both, and its sign-off.

The header rule
---------------

The transmitter cannot tell an old header from a new one, so no hold of fixed
length covers every channel. The protocol now has a rule that both ends keep
(specification, section Training): from its first flit until its receiver is
up, a transmitter sends 0 as acknowledge, NAK count and credit returns. Our
receiver's acknowledge and NAK count were already 0 while it is down. Its
credit returns followed the pool registers until it came up, and APB can
still write those, so ``fsb_rx`` now drives ``local_credit`` to 0 while its
link state is held cleared (``6cb39af``). The two-period hold stays, as a
guard against a peer that breaks the rule. The channel limit left the
integration notes, and the review of the rule (design review, section
Counters of a new session) added the limit that training's own 255-cycle wait
sets (about 68 cycles each way in the worst case).

The long channel case at the end of ``test=nak_replay`` drives a peer that
keeps the rule over a channel of 95 cycles each way, lowers ``POOL_A`` from
25 to 10 while our transmitter is up and our receiver down, and then NAKs one
flit (test plan, section on ``nak_replay``). Built with the RTL of release 1.2
(``7fac5d8``) it fails::

   ERROR cycle 4588: DUT header at cycle 4587, before the peer's end marker reaches its pins, carries acknowledge 0, NAK count 0 and credit returns 25 25 25 25 25
   ERROR cycle 4683: peer takes class A credit return 25 first after training, the DUT's pool being 10 with 0 delivered
   ERROR cycle 4723: peer holds 18 class A credits, where the DUT's pool of 10 allows 3
   BENCH FAIL 19 errors

On the mended RTL it passes, with the replay 7 cycles after the NAK, and
``tb/run.sh`` passes 22 of 22 with every other run's figures unchanged.

The tree above the gates
------------------------

The first layout of the mended RTL, with the flow unchanged, drew more at idle
still: 18.2% (top 3.526 mW idle, 31.391 mW load, ``make metrics-power``). The
split by part of release 1.1's top, rebuilt from ``331ab93`` for this
comparison, against release 1.2's put the whole rise in the ``link_clk`` tree
above the clock gates, which runs at idle. That part of the tree grew from 123
buffers in 10 levels to 183 in 13, while the trees behind the gates shrank,
which lowered the full-load figure.

The tree builder's log showed why. It keeps about 60 ps back for what
legalizing and routing may add, which takes up the whole limit of 30 ps
(``CTS-0911 ... takes up the limit of 30 ps. A limit of about 70 ps leaves
room``). To hold the always-running registers and gates within that limit of
the quads' registers, it padded their branches with chains of single-fanout
buffers, 90 of them in the first mended layout. With a limit of 50 ps
(``e855781``) the tree came out the same as with 70 ps, with 101 buffers
above the gates in 12 levels and 28 ps of skew before routing.

======================================= ========= ========= ========= =========
``link_clk`` at the top                 1.1       1.2       30 ps     50 ps
======================================= ========= ========= ========= =========
buffers above the gates                 123       183       189       101
levels above the gates                  10        13        14        12
tree buffers in all                     2,955     2,409     2,467     2,521
tree above the gates, idle, mW          0.923     1.033               0.831
top idle / full load, mW                3.318 /   3.395 /   3.526 /   3.187 /
                                        31.931    31.286    31.391    30.989
idle over full load, both levels        17.8%     18.1%     18.2%     17.9%
flow setup / hold, ps                                       63.7 /    35.4 /
                                                            7.9       8.0
======================================= ========= ========= ========= =========

The columns 30 ps and 50 ps are the mended RTL. The flow's setup slack fell
by 28 ps with the looser limit, on a path inside a receive class queue whose
capture clock came 61 ps early. Sign-off times it at +53.0 ps. The quads
draw what they drew in release 1.2 to within 0.01 mW in each window. Of the
top's 0.208 mW less at idle, 0.202 mW is the tree above the gates. No other
part of the top moved by more than 0.03 mW (receive check 0.056 to 0.026 mW,
clock gate enables 0.052 to 0.075 mW).

The largest parts of the top by ``make metrics-power-parts``, in mW, on the
layouts of release 1.1, release 1.2 and release 1.3 (the last from the
release run below, identical to the trial layout's split):

====================================== ===== ===== ===== ====== ====== ======
part                                   idle                load
-------------------------------------- ----------------- --------------------
\                                      1.1   1.2   1.3   1.1    1.2    1.3
====================================== ===== ===== ===== ====== ====== ======
``link_clk`` tree above the gates      0.923 1.033 0.831 0.923  1.033  0.831
transmit column edge bits              0.368 0.357 0.367 0.723  0.735  0.704
receive store control                  0.227 0.227 0.226 0.587  0.586  0.588
tree under the receive column gates    0.188 0.193 0.184 0.737  0.725  0.749
receive column CRC positioned          0.166 0.165 0.166 1.866  1.884  1.758
quad inputs                            0.147 0.151 0.140 0.551  0.566  0.548
receive link                           0.119 0.124 0.125 0.189  0.214  0.190
tree under the receive store gates     0.124 0.110 0.124 0.245  0.217  0.246
transmit credit                        0.101 0.104 0.102 0.170  0.166  0.155
top, all parts                         3.318 3.395 3.187 31.931 31.286 30.989
eight quads, all parts                 10.23 10.22 10.22 44.06  43.99  44.00
====================================== ===== ===== ===== ====== ====== ======

Layout and sign-off
-------------------

The top was laid out once for both changes, and ``make signoff`` in a clean
clone of ``3d05899`` rebuilt both levels and ran the whole sign-off under the
release bars (document Releases, Release 1.3). Its final DEF of the top is
identical by SHA-256 to the trial layout above. Both levels repeat release
1.2's result, and the top's figures were recorded beforehand::

   SIGNOFF FAIL fsb_quad (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed, 584 s
   PASS  ir           2 of 2 items passed, 1841 s
   PASS  drc          3 of 3 items passed, 2667 s
   FAIL  mutants      1 of 2 items passed, 2739 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL fsb_link (not signed off): 28 passed; failed: mutants, levels; not applicable: lock, antenna, rebuilt, faults

================================ ============== ==============
figure                           release 1.2    release 1.3
================================ ============== ==============
top setup, SS / hold, FF         +58.2, +8.5 ps +53.0, +8.1 ps
flat setup, slow / hold, fast    +58.3, +8.0 ps +35.5, +4.8 ps
top cells (synthesis)            74,199         75,588
``link_clk`` skew, SS / FF       46.3, 26.7 ps  51.2, 39.2 ps
SLVT share, top                  3.6%           2.5%
idle over full-load power        18.1%          17.9%
================================ ============== ==============

Flat timing reads the quads' own parasitics and puts the worst setup path
inside the top's receive class queue at +35.5 ps, as the flow's own final
report does, while sign-off with the quads' views gives +53.0 ps. The
survivors of the mutant runs are release 1.2's six at each level. ``make
metrics`` at the end of the same run ends with 7 passed and 0 failed.

What was not run or not checked
-------------------------------

* The header rule is judged only in the long channel case, and only up to the
  cycle in which the peer's end marker first reaches our pins.
* No run tries a channel near the limit that training's 255-cycle wait sets;
  that limit is derived, not simulated.
* A peer that breaks the rule on a channel longer than about 19 cycles still
  gets a stale NAK count past the hold. A scratch run with the peer's rule
  turned off showed it.
* The split by part of the first mended layout was not made, only its total.
* Synthesis gives the top 1,389 cells more than in release 1.2, where the
  change needs about 40 gates. Where synthesis spent the rest was not
  traced.
