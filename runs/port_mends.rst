Mends at the ports
==================

Release 1.1 broke five rules of the specification and the interface at the
top's pins. All five lay in the top's RTL, so the quad did not change and
the top was laid out again once for all of them. This record gives each
defect's cause and mend, the tests that show it, the review of the mends and
the new layout's sign-off.

Defects and mends
-----------------

========================================= ========================================== ===========
defect at the pins                        cause and mend                             commit
========================================= ========================================== ===========
A NAK and an acknowledge in one header    ``fsb_tx_replay`` started from the         ``338f49f``
replayed flits that header acknowledged,  registered oldest flit. The start index
and ``replay_within_window`` fired        now takes the acknowledge of the same
                                          cycle, and a NAK that leaves nothing
                                          unacknowledged starts no replay
``REPLAYS`` counted NAKs that started no  ``replay_started`` came from the NAK, not  ``0726006``
replay (10 for ten failed idle flits)     from the start of a replay
A stale peer NAK count in the first flit  ``fsb_rx_link`` took the peer's counters   ``1840396``, ``a82a808``
after training stalled the link           from every header once its RX was up,
                                          also headers that the peer built before
                                          it came up. The records now stay at zero
                                          until two training periods after the
                                          first flit (``records_open``)
A retrain cut the flit in flight and      ``fsb_tx_launch`` left UP in any cycle,    ``137302f``
dropped committed messages, some taken    and committed flits not yet started were
up to 105 cycles before the training      dropped with the link state. A new STOP
word                                      mode commits nothing more, lets a running
                                          replay end, sends the packed flit whole
                                          and drops to training after a beat 1;
                                          headers keep the last counters
An APB read racing a link reset returned  The response registers reloaded at every   ``2bdf892``
the reset value with OKAY                 edge of the reset. They now load only
                                          with a performed access
========================================= ========================================== ===========

The first mend of the stale counters held the records only until
``tx_up``. Its review (design review, section Mends at the ports, P1) showed
that a peer whose receiver comes up late still sends old counters after our
first flit; a trial with a peer model that cleared its counters only at its
first received flit saw one 5 cycles after ``tx_up``. The hold was then
extended to two training periods (``a82a808``). The late case of
``test=nak_replay`` keeps the peer's old counters until 56 cycles after our
end marker, so that the last is decoded 36 cycles after our first flit. On
the RTL of ``137302f`` it fails::

   ERROR peer cycle 3600: far end sends echo 8 before our first NAK after training
   ERROR cycle 3618: DUT sends 7 class C messages after training against the peer's pool of 6
   ERROR cycle 3755: DUT never replays for the peer's first NAK after training, at flit 0, its old NAK count being 8

The drop to training lets a running replay end rather than abandon it for
the packed flit, as the reviewed proposal did, because new flits must never
overtake a replay; the peer model rejected a new flit sent mid-replay as out
of order. Behind a replay of 255 flits the drop can wait about 540 cycles;
in 30 retrains forced in a replay it took about 18.

Tests
-----

Two runs of the main bench cover the mends (test plan, section Runs).
Built from the final bench with release 1.1's ``rtl/`` (commit ``3706f1c``),
both fail. ``nak_replay`` stops at the design's own assertion
``replay_within_window``; with assertions off, as on a netlist, it reports
52 errors in every group, among them::

   ERROR cycle 787: DUT replays from flit 12 after training for a NAK at flit 8, the peer kept acknowledge 12
   ERROR cycle 1833: REPLAYS reads 10 after three NAKs with nothing to replay, 7 before them
   ERROR peer cycle 2078: far end starts its replay at flit 25 for our NAK 5, whose header acknowledges up to 37
   ERROR cycle 2386: DUT replays from flit 63 for a NAK whose header acknowledged every flit
   ERROR cycle 3187: first DUT flit after training carries echo 11, the peer kept NAK count 11 through it
   ERROR cycle 3608: DUT never answers the peer's NAK 1 after training (1 flits sent)

``retrain_races`` reports 24 errors, among them::

   ERROR cycle 809: APB read of POOL_A with a link reset from 25.5 ns into it completes OKAY at 55.0 ns with 25, the reset value; expected pslverr or 18
   ERROR cycle 1259: APB write of 20 to POOL_A, over the pool sum before the link reset from 25.5 ns into it, completes OKAY

and, by case:

============================ ==================================== ====================================
case                         release 1.1                          mended RTL
============================ ==================================== ====================================
``CTRL`` 0x2                 an idle flit cut                     training word after the last flit
aimed ``CTRL`` 0x3           payload flit 15 cut, 5 messages      training word after the last flit,
                             never sent, 50 to 70 cycles old      owed messages sent after link-up
peer retrain, even cycle     an idle flit cut                     training word after the last flit
peer retrain, odd cycle      passes                               passes
``CTRL`` 0x3 in a replay     payload flit 24 cut, 3 messages      training word after the last flit,
                             never sent, 42 to 44 cycles old      owed messages sent after link-up
``POOL_A`` read, reset at    OKAY with 25                         OKAY with 18
25.5, 32.5, 39.5 ns
write of 45, 25.5 and 39.5   ``apb_pslverr``                      OKAY
write of 20 over the sum     OKAY                                 ``apb_pslverr``
============================ ==================================== ====================================

On the mended RTL both runs pass, and every other run prints the same
figures as on release 1.1 (slot fill 99.8%, receive and replay latency 7
cycles, idle window 346 to 746 ns, load window 446 to 2046 ns). Only the
cycle counts of ``errors`` and ``resets`` change (5,134 to 5,152 and 8,696
to 8,726), because the mended transmitter drops to training a few cycles
later.

Layout and sign-off
-------------------

The top was laid out again from the mended RTL in a clean clone of
``7fac5d8`` by ``make signoff THREADS=8 SIGNOFF_THREADS=12``; the quad's
stages rebuilt the layout of release 1.1 exactly (same timing at every
stage). The flow took 5 minutes, the hand-off views 7, the quad's sign-off
about 7 and the top's about 64, then the project's checks and ``make
metrics``. The top's record figures were written beforehand by ``signoff run
--record --only size,placement,routing,slack,power`` on the same layout
(commit ``7fac5d8``), since a release run cannot record; both release runs
pass ``record``.

Sign-off, quad::

   FAIL  mutants      1 of 2 items passed, 439 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 3 set aside)
   SIGNOFF FAIL fsb_quad (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off, top::

   PASS  gatesim      24 of 24 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1513 s
   PASS  drc          3 of 3 items passed, 2124 s
           note: the deck ran on 187 of the die's 931 windows; --seed draws others
   FAIL  mutants      1 of 2 items passed, 2170 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  sdc          29 of 29 items passed, 3957 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL fsb_link (not signed off): 28 passed; failed: mutants, levels; not applicable: lock, antenna, rebuilt, faults

Both verdicts repeat release 1.1's. The mutant survivors are the same
faults at both levels (quad 1, 9, 13, 15, 17 and 20; top 0, 4, 19, 20, 21
and 30, control 16 of 20), and the two new runs catch none of them. The
top's ``rtl`` check notes that 382 of 79,491 compare points, the pool
registers of ``fsb_apb_registers`` among them, rest on 20,000 random cycles
rather than a proof.

================================ ============== ==============
figure                           release 1.1    release 1.2
================================ ============== ==============
quad setup, SS                   +76.4 ps       +76.4 ps
quad hold, FF                    +8.0 ps        +8.0 ps
top setup, SS                    +79.1 ps       +58.2 ps
top hold, FF                     +3.4 ps        +8.5 ps
flat setup, slow / hold, fast    +71.2, +4.2 ps +58.3, +8.0 ps
IR drop, top VDD / VSS           0.708, 0.698%  0.709, 0.699%
SLVT share, quad / top           0.2%, 5.3%     0.2%, 3.6%
top cells (synthesis)            73,821         74,199
top scan flops                   44,731         44,733
``link_clk`` skew, SS / FF       50.3, 33.0 ps  46.3, 26.7 ps
``rx_clk_q`` skew, SS / FF       15.3, 10.7 ps  15.3, 10.7 ps
top power, idle / load           3.318, 31.931  3.395, 31.286
                                 mW             mW
idle over full-load power        17.8%          18.1%
================================ ============== ==============

``make metrics`` ends with 6 passed and 1 failed::

   power_ratio: FAIL: idle at 18.1% of full load (at most 18.0%)

The quads draw what they drew in release 1.1 to within 0.01 mW in each
window, since their layout and their activity are the same. The top draws
0.077 mW more at idle and 0.645 mW less at load on its new layout, which
takes the ratio from 17.8% to 18.1%, 0.07 mW over the 13.55 mW that 18%
allows at the new load. Two of the top's flops are new and clocked at idle
(the records' period count); the rest of the change is the new layout's
cells and clock tree. The miss is listed (``idle_power_ratio``) and no
attempt to recover it was made in this round.

``make metrics-power-parts`` on the release layouts splits the top's 3.395 mW
at idle. The largest parts are the ``link_clk`` tree above the gates
(1.033 mW), the transmit columns' edge bits (0.357 mW), the receive store's
control (0.227 mW), the tree under the receive column gates (0.193 mW) and
the receive columns' positioned CRC (0.165 mW). The parts that the mends
touched are small at idle: receive link 0.124 mW, transmit credit 0.104 mW,
transmit launch 0.081 mW, transmit replay 0.080 mW, transmit header
0.074 mW and the APB block 0.015 mW. Release 1.1's top was not split by part
in its own run, so the 0.077 mW rise is not assigned to parts here.


The top's setup slack at sign-off falls from +79.1 to +58.2 ps. Its worst
path now runs from ``fab_tx_e_valid`` into the ingress ``ready`` register of
class E, which the mends did not touch; the flow's own final report shows
+28.3 ps on an ``fab_rx_d_data`` output that the hold repair gave two
buffers. The worst hold path at FF is an egress entry of a top column, met
by 8.5 ps (3.4 ps in release 1.1). The top has 74,199 synthesized cells
(73,821 in release 1.1).

What was not run or not checked
-------------------------------

* The bench's global check still allows a message taken fewer than 12
  cycles before the training word to be lost unsent, looser than the
  specification now is (test plan, section Retrain loss window).
* The hold of the peer's records rests on a channel of at most about 19
  cycles each way, derived in the specification, and the bench drives only
  the peer's headers late, with no channel delay and no lane skew.
* Cases P3 and P6 of the review are not tested.
* The quad's deskew window slots sample the FIFO's output at every edge of a
  link reset while the ``rx_clk`` side may be writing it. The values are
  overwritten before training uses them; the quad was not changed.
