Releases
========

Each release is a commit from whose clean checkout ``make signoff`` rebuilds
both levels and runs the whole sign-off. To build one, clone the repository,
check out its commit, make ``build/`` an empty folder (or a link to one) and
run ``make signoff THREADS=8 SIGNOFF_THREADS=12``. Releases 1.0 and 1.1 build
from their own commits as before, with the RTL, constraints and flow of those
commits.

Release 1.3
-----------

Release 1.3 of Paducah-FSB is commit ``3d05899``. It adds a rule to the link
protocol that both ends keep: from its first flit until its receiver is up,
a transmitter sends 0 as acknowledge, NAK count and credit returns
(specification, section Training). A peer's counters from its last session
then never reach the records after a retrain, at any channel length, and a
pool written while the transmitter is up and the receiver down never gives
the peer credits above it. The top's receive side now holds the credit
returns that the headers carry at 0 until the receiver is up. The top's
clock tree is built with a skew limit of 50 ps in place of 30, so that the
tree builder no longer pads the always-running branches above the clock
gates, which had put the idle power ratio over its bound (run record
Counters of a new session). Only the top changed, so the quad's layout is
that of release 1.1, and the top was laid out again. The main bench's run
``nak_replay`` gains a case over a channel of 95 cycles each way that fails
on release 1.2.

The idle power ratio is met again, at 17.9%. The design is still **not
signed off**, for the same reasons as release 1.2: the main bench's mutant
bar is missed at both levels, and the top's ``levels`` check follows the
quad's run.

How it was made
~~~~~~~~~~~~~~~

A clean clone of ``3d05899``, with ``build/`` an empty folder, ran ``make
signoff THREADS=8 SIGNOFF_THREADS=12`` in 163 minutes, on a machine that ran
CI and the project's own checks of the same layouts beside it. The run
folders are ``fsb_quad_full`` and ``fsb_link_full`` under the clone's
``build/signoff/``. The clone has no locked limits beside it, so ``lock`` is
not applicable in these runs; ``signoff lock`` passes in the working
checkout. The top's record figures were written beforehand by ``signoff run
--record --only size,placement,routing,slack,power`` on the same layout
(its final DEF is identical by SHA-256). The ECO stage after routing found
nothing to repair at either level. No script or patch of an earlier layout's
ECO remains to be kept, since none was ever specific to a layout.

Sign-off
~~~~~~~~

=============== ================================ ================================
check           ``fsb_quad``                     ``fsb_link``
=============== ================================ ================================
verdict         SIGNOFF FAIL, 28 checks pass     SIGNOFF FAIL, 28 checks pass
failed          mutants                          mutants, levels
not applicable  lock, antenna, rebuilt, levels,  lock, antenna, rebuilt, faults
                faults
mutants, all    24 of 30 (at least 26)           24 of 30 (at least 26)
mutants,        19 of 20 (at least 14)           16 of 20 (at least 14)
control
=============== ================================ ================================

Every other check passes at both levels, as in release 1.2, and the
survivors are release 1.2's faults at both levels. The DRC deck ran on 36 of
the quad's 72 windows and 187 of the top's 931; no further draws were run on
the new top layout. ``make metrics`` ends with 7 passed and 0 failed.

Release 1.3 beside release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== =============== ========================== ==========================
target                               limit           release 1.2                release 1.3
==================================== =============== ========================== ==========================
slot fill under saturating traffic   at least 95%    99.8%                      99.8%
receive latency                      at most 10      7 cycles                   7 cycles
replay latency                       at most 8       7 cycles                   7 cycles
setup slack, SS, quad / top          at least 0      +76.4 / +58.2 ps           +76.4 / +53.0 ps
hold slack, FF, quad / top           at least 0      +8.0 / +8.5 ps             +8.0 / +8.1 ps
flat setup / hold, both levels       at least 0      +58.3 / +8.0 ps            +35.5 / +4.8 ps
SLVT share, quad / top               at most 35%     0.2% / 3.6%                0.2% / 2.5%
IR drop, quad                        at most 1%      0.324% VDD, 0.319% VSS     0.324% VDD, 0.319% VSS
IR drop, top                         at most 2%      0.709% VDD, 0.699% VSS     0.707% VDD, 0.699% VSS
IR drop, both levels                 at most 3%      1.032% VDD, 1.018% VSS     1.031% VDD, 1.018% VSS
quad starting utilization            54%             54.41%                     54.41%
idle over full-load power            at most 18%     18.1% (13.62 / 75.28 mW)   17.9% (13.41 / 74.99 mW)
idle after traffic (not judged)                      18.9%                      18.7%
quad cells, synthesized              at most 14,000  7,079                      7,079
top cells, synthesized               at most 150,000 74,199                     75,588
die area, quad / top                 6,310 / 88,900  6,307.9 / 88,833.0 um2     6,307.9 / 88,833.0 um2
                                     um2
==================================== =============== ========================== ==========================

The top's setup slack at sign-off falls by 5 ps, and flat timing of both
levels, which reads the quads' own parasitics, by 23 ps; its worst path runs
inside a receive class queue, whose capture clock the looser tree brings
61 ps early. Flat hold falls to +4.8 ps at the fast corner. Clock insertion
gives a ``link_clk`` skew of 51.2 ps at SS and 39.2 ps at FF over both
levels (46.3 and 26.7 ps in release 1.2), and 15.3 ps and 10.7 ps for each
``rx_clk_q``. The quad's Liberty views agree with its layout within +0.77 ps
(slow), +0.52 ps (typical) and +0.42 ps (fast). The scan shift checks pass
through all 4 chains of the quad (2,432 flops) and all 41 of the top (44,733
flops), and the four-state check passes. Power on the sustained run is
25.06 mW for the quad and 228.6 mW for the block, most of it the memories'
own power from their typical-only views, which makes it an estimate, as is
the IR drop.

Listed misses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and cause.

``quad_release_mutants`` and ``link_release_mutants``
   24 of 30 at each level against 26, the same faults as in releases 1.1 and
   1.2.
``link_levels``
   The top's ``levels`` check fails only because the quad's run fails.

Release 1.2
-----------

Release 1.2 of Paducah-FSB is commit ``7fac5d8``. It mends five rules that
release 1.1 broke at the top's pins (run record Mends at the ports): a replay
now starts from the oldest flit that the NAK's own header leaves
unacknowledged, ``REPLAYS`` counts replays started, the records of the peer's
counters stay at zero for two training periods after the first flit, a
retrain sends every committed flit whole and never cuts one, and an APB
access racing a link reset answers from before the reset or with
``apb_pslverr``. Only the top's RTL changed, so the quad's layout is that of
release 1.1, and the top was laid out again. The main bench gains the runs
``nak_replay`` and ``retrain_races``, which fail on release 1.1.

The design is still **not signed off**, for the same reasons as release 1.1:
the main bench's mutant bar is missed at both levels, and the top's
``levels`` check follows the quad's run. The idle power ratio, met in release
1.1, is now missed by 0.1 points: 18.1% against 18%, because the top's new
layout draws a little more at idle and less at full load.

How it was made
~~~~~~~~~~~~~~~

A clean clone of ``7fac5d8``, with ``build/`` an empty folder, ran ``make
signoff THREADS=8 SIGNOFF_THREADS=12`` in 123 minutes: the flow and
views in 12, the quad's sign-off in about 7 and the top's in about 64,
then the scan, four-state and target checks. The run folders are
``fsb_quad_full`` and ``fsb_link_full`` under the clone's ``build/signoff/``
(run record Mends at the ports, with excerpts of both reports). The clone has
no locked limits beside it, so ``lock`` is not applicable in these runs;
``signoff lock`` passes in the working checkout. The top's record figures
were written beforehand by ``signoff run --record --only
size,placement,routing,slack,power`` on the same layout, since a release run
cannot record. The ECO stage after routing is part of the flow and found
nothing to repair at either level. No script or patch of an earlier layout's
ECO remains to be kept, since none was ever specific to a layout.

Sign-off
~~~~~~~~

=============== ================================ ================================
check           ``fsb_quad``                     ``fsb_link``
=============== ================================ ================================
verdict         SIGNOFF FAIL, 28 checks pass     SIGNOFF FAIL, 28 checks pass
failed          mutants                          mutants, levels
not applicable  lock, antenna, rebuilt, levels,  lock, antenna, rebuilt, faults
                faults
mutants, all    24 of 30 (at least 26)           24 of 30 (at least 26)
mutants,        19 of 20 (at least 14)           16 of 20 (at least 14)
control
=============== ================================ ================================

Every other check passes at both levels, as in release 1.1; gate-level
simulation runs the two new runs on both netlists of the top. The survivors
are release 1.1's faults at both levels. The DRC deck ran on 36 of the
quad's 72 windows and 187 of the top's 931; no further draws were run on the
new top layout. ``make metrics`` ends with 6 passed and 1 failed, the power
ratio.

Release 1.2 beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== =============== ========================== ==========================
target                               limit           release 1.1                release 1.2
==================================== =============== ========================== ==========================
slot fill under saturating traffic   at least 95%    99.8%                      99.8%
receive latency                      at most 10      7 cycles                   7 cycles
replay latency                       at most 8       7 cycles                   7 cycles
setup slack, SS, quad / top          at least 0      +76.4 / +79.1 ps           +76.4 / +58.2 ps
hold slack, FF, quad / top           at least 0      +8.0 / +3.4 ps             +8.0 / +8.5 ps
flat setup / hold, both levels       at least 0      +71.2 / +4.2 ps            +58.3 / +8.0 ps
SLVT share, quad / top               at most 35%     0.2% / 5.3%                0.2% / 3.6%
IR drop, quad                        at most 1%      0.324% VDD, 0.319% VSS     0.324% VDD, 0.319% VSS
IR drop, top                         at most 2%      0.708% VDD, 0.698% VSS     0.709% VDD, 0.699% VSS
IR drop, both levels                 at most 3%      1.031% VDD, 1.018% VSS     1.032% VDD, 1.018% VSS
quad starting utilization            54%             54.41%                     54.41%
idle over full-load power            at most 18%     17.8% (13.55 / 75.99 mW)   18.1% (13.62 / 75.28 mW)
idle after traffic (not judged)                      18.7%                      18.9%
quad cells, synthesized              at most 14,000  7,079                      7,079
top cells, synthesized               at most 150,000 73,821                     74,199
die area, quad / top                 6,310 / 88,900  6,307.9 / 88,833.0 um2     6,307.9 / 88,833.0 um2
                                     um2
==================================== =============== ========================== ==========================

The top's worst setup path at sign-off now runs from ``fab_tx_e_valid`` into
the ingress ``ready`` register of class E, and its worst hold path is an
egress entry of a column, met by 8.5 ps. Clock insertion gives a
``link_clk`` skew of 46.3 ps at SS and 26.7 ps at FF over both levels, and
15.3 ps and 10.7 ps for each ``rx_clk_q``. The quad's Liberty views agree
with its layout within +0.77 ps (slow), +0.52 ps (typical) and +0.42 ps
(fast). The scan shift checks pass through all 4 chains of the quad (2,432
flops) and all 41 of the top (44,733 flops), and the four-state check passes.
Power on the sustained run is 25.06 mW for the quad and 228.8 mW for the
block, most of it the memories' own power from their typical-only views,
which makes it an estimate, as is the IR drop.

Listed misses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and cause.

``idle_power_ratio``
   18.1% against 18%. The quads repeat release 1.1 within 0.01 mW. The top
   draws 3.395 mW at idle against 3.318 mW and 31.286 mW at load against
   31.931 mW, so the ratio rose by 0.3 points (run record Mends at the
   ports). No attempt to recover it has been made on this layout.
``quad_release_mutants`` and ``link_release_mutants``
   24 of 30 at each level against 26, the same faults as in release 1.1.
``link_levels``
   The top's ``levels`` check fails only because the quad's run fails.

Release 1.1
-----------

Release 1.1 of Paducah-FSB is commit ``331ab93``. It takes release 1.0's
design and adds the combined idle power change: the elastic FIFO's input
register is gated lane by lane, and the receive CRC's tap matrices read the
lanes that idle flits use from copies of their own beat (run record Combined
idle power change). Its layouts drive the input register's flops straight
from their gates and delay the PHY inputs for hold by the fast corner's
``rx_clk`` insertion. No port, latency or output of either level changes
cycle for cycle against release 1.0 (``make compare-quad``, seeds 1 to 4).

The idle power target is met: 17.8% against 18%. The design is still **not
signed off**, because the main bench's mutant bar is missed at both levels,
as in release 1.0, and the top's ``levels`` check follows the quad's run.

How it was made
~~~~~~~~~~~~~~~

A clean clone of ``331ab93``, with ``build/`` an empty folder, ran ``make
signoff THREADS=8 SIGNOFF_THREADS=12`` in 104 minutes: the flow and views in
5, the quad's sign-off in about 8 and the top's in about 60, then the scan,
four-state and target checks. The run folders are ``fsb_quad_full`` and
``fsb_link_full`` under the clone's ``build/signoff/`` (run record Release
1.1 sign-off from a clean checkout, with excerpts of both reports). The clone
has no locked limits beside it, so ``lock`` is not applicable in these runs;
``signoff run --only lock`` on the same commit passes at both levels. The
hand-off manifest lists every view of the release with its checksum.

Sign-off
~~~~~~~~

=============== ================================ ================================
check           ``fsb_quad``                     ``fsb_link``
=============== ================================ ================================
verdict         SIGNOFF FAIL, 28 checks pass     SIGNOFF FAIL, 28 checks pass
failed          mutants                          mutants, levels
not applicable  lock, antenna, rebuilt, levels,  lock, antenna, rebuilt, faults
                faults
mutants, all    24 of 30 (at least 26)           24 of 30 (at least 26)
mutants,        19 of 20 (at least 14)           16 of 20 (at least 14)
control
=============== ================================ ================================

Every other check passes at both levels, as in release 1.0. The DRC deck ran
on 36 of the quad's 72 windows and 187 of the top's 931 in the release run,
and four more draws at the top and two at the quad found nothing either.

Release 1.1 beside release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== =============== ========================== ==========================
target                               limit           release 1.0                release 1.1
==================================== =============== ========================== ==========================
slot fill under saturating traffic   at least 95%    99.8%                      99.8%
receive latency                      at most 10      7 cycles                   7 cycles
replay latency                       at most 8       7 cycles                   7 cycles
setup slack, SS, quad / top          at least 0      +97.6 / +92.5 ps           +76.4 / +79.1 ps
hold slack, FF, quad / top           at least 0      +7.9 / +6.9 ps             +8.0 / +3.4 ps
flat setup / hold, both levels       at least 0      +92.0 / +5.4 ps            +71.2 / +4.2 ps
SLVT share, quad / top               at most 35%     0.1% / 3.3%                0.2% / 5.3%
IR drop, quad                        at most 1%      0.324% VDD, 0.319% VSS     0.324% VDD, 0.319% VSS
IR drop, top                         at most 2%      0.708% VDD, 0.701% VSS     0.708% VDD, 0.698% VSS
IR drop, both levels                 at most 3%      1.032% VDD, 1.020% VSS     1.031% VDD, 1.018% VSS
quad starting utilization            54%             53.78%                     54.41%
idle over full-load power            at most 18%     20.1% (15.20 / 75.71 mW)   17.8% (13.55 / 75.99 mW)
idle after traffic (not judged)                      21.3%                      18.7%
quad cells, synthesized              at most 14,000  6,847                      7,079
top cells, synthesized               at most 150,000 74,382                     73,821
die area, quad / top                 6,310 / 88,900  6,307.9 / 88,833.0 um2     6,307.9 / 88,833.0 um2
                                     um2
==================================== =============== ========================== ==========================

The setup slacks fall because the quad's worst path is now a PHY input into
an input register gate's enable, and the top's layout is new. The top's
worst hold path is a scan input into the APB read data register, met by
3.4 ps. ``make metrics`` ends with 7 passed and 0 failed. Clock insertion
gives a ``link_clk`` skew of 50.3 ps at SS and 33.0 ps at FF over both
levels, and 15.3 ps and 10.7 ps for each ``rx_clk_q``, whose input register
flops now hang right below their gates. The quad's Liberty views agree with
its layout within +0.77 ps (slow), +0.52 ps (typical) and +0.42 ps (fast).
The scan shift checks pass through all 4 chains of the quad (2,432 flops)
and all 41 of the top (44,731 flops), and the four-state check passes.

Power on the sustained run is 25.06 mW for the quad and 229.4 mW for the
block, most of it the memories' own power from their typical-only views,
which makes it an estimate, as is the IR drop.

Listed misses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and cause.

``quad_release_mutants`` and ``link_release_mutants``
   At a release only the main bench counts, and it catches 24 of 30 mutants
   at each level against 26. The survivors are the faults of release 1.0,
   and none changes a pin of the top. Three attempts missed the bar.
``link_levels``
   The top's ``levels`` check fails only because the quad's run fails.

The row ``idle_power_ratio`` of release 1.0 is gone, since the target is met.
The Murphi models (``make model``) are not part of ``make signoff`` and were
not run for the release.

Release 1.0
-----------

Release 1.0 of Paducah-FSB is commit ``f3b334b``. It holds both levels at
full size, laid out from the frozen RTL with the quad's lane gating, the
top's supply grid, scan chains ordered by clock-tree leaf and the ECO stage
after routing. It is **not signed off**: the sign-off of each level ends in
SIGNOFF FAIL, on the mutant bar of the main bench at both levels and, at the
top, on the quad's failed run (check ``levels``). The project's idle power
ratio is missed as well. Each miss is listed below with its figure and
cause, and hand-off goes on from these layouts.

How it was made
~~~~~~~~~~~~~~~

A clean clone of ``f3b334b``, with ``build/`` an empty folder, ran

::

   make signoff THREADS=8 SIGNOFF_THREADS=12

which builds both levels from the RTL to GDS, writes the hand-off views,
runs ``signoff run --release`` on ``signoff/fsb_quad.toml`` and on
``signoff/fsb_link.toml``, and then the scan shift checks of both levels,
the four-state check and ``make metrics``. The flow and the views took
8 minutes, the quad's sign-off 15 and the top's 124. The run folders
are ``fsb_quad_full`` and ``fsb_link_full`` under the clone's
``build/signoff/``.

The rebuilt DEF files, netlists, SPEF, LEF, Liberty and SDC are byte for
byte those of the working build at commit ``638a64a``, whose layouts the
earlier sign-off runs measured. Only the GDS files differ, in their time
stamps. The hand-off manifest lists every view of the release with its
checksum.

Sign-off
~~~~~~~~

=============== ================================ ================================
check           ``fsb_quad``                     ``fsb_link``
=============== ================================ ================================
verdict         SIGNOFF FAIL, 29 checks pass     SIGNOFF FAIL, 29 checks pass
failed          mutants                          mutants, levels
not applicable  antenna, rebuilt, levels,        antenna, rebuilt, faults
                faults
mutants, all    24 of 30 (at least 26)           24 of 30 (at least 26)
mutants,        19 of 20 (at least 14)           16 of 20 (at least 14)
control
levels          not applicable                   fails: the quad's run fails
=============== ================================ ================================

Every other check passes at both levels: lock, design, bench, coverage,
gate-level simulation, size, equivalence, the RTL comparison, structure,
crossings, frozen, placement, macros, grid, routing, power, IR drop, DRC,
LVS, corners, parasitics, slack, clocks, electrical, SDC, constrained,
exceptions, goals and record. The DRC deck ran on 36 of the quad's 72
windows and on 187 of the top's 931, as the sign-off draws them. The run
record Release 1.0 sign-off from a clean checkout holds excerpts of both
reports.

Targets
~~~~~~~

==================================== =============== ========================== ======================
target                               limit           release 1.0                source
==================================== =============== ========================== ======================
slot fill under saturating traffic   at least 95%    99.8%                      bench
receive latency                      at most 10      7 cycles                   bench
replay latency                       at most 8       7 cycles                   bench
setup slack, SS, quad / top          at least 0      +97.6 / +92.5 ps           sign-off
hold slack, FF, quad / top           at least 0      +7.9 / +6.9 ps             sign-off
flat setup / hold, both levels       at least 0      +92.0 / +5.4 ps            ``metrics-flat-timing``
SLVT share, quad / top               at most 35%     0.1% / 3.3%                ``metrics-vt``
IR drop, quad                        at most 1%      0.324% VDD, 0.319% VSS     sign-off
IR drop, top                         at most 2%      0.708% VDD, 0.701% VSS     sign-off
IR drop, both levels                 at most 3%      1.032% VDD, 1.020% VSS     ``metrics-ir``
quad outline                         height twice    56.16 x 112.32 um, 53.78%  ``metrics-outline``
                                     the width, 54%  at the start
idle over full-load power            at most 18%     20.1% (15.20 / 75.71 mW)   ``metrics-power``
quad cells, synthesized              at most 14,000  6,847                      sign-off
top cells, synthesized               at most 150,000 74,382                     sign-off
die area, quad                       at most 6,310   6,307.9 um2                sign-off
                                     um2
die area, top                        at most 88,900  88,833.0 um2               sign-off
                                     um2
==================================== =============== ========================== ======================

The scan shift checks pass through all 4 chains of the quad (2,384 flops)
and all 41 of the top (44,347 flops), and the four-state check passes on the
RTL of both levels and on the top's routed netlist. ``make metrics`` ends
with 6 passed and 1 failed, the power ratio. Its clock insertion step gives
a ``link_clk`` skew of 60.1 ps at SS and 31.4 ps at FF over the registers of
both levels, and 5.8 ps and 4.0 ps for each ``rx_clk_q``. The quad's Liberty
views agree with its layout within +0.78 ps (slow), +0.57 ps (typical) and
+0.44 ps (fast) over 288 sampled values a corner.

Power on the sustained run is 25.1 mW for the quad and 229.2 mW for the
block, of which 200.8 mW is the memories' own power from their views and
the rest standard cells. The memories have typical-only views, so their
timing and power are estimates, as is the IR drop, which rests on an
assumed bump array.

Listed misses
~~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and cause.

``quad_release_mutants`` and ``link_release_mutants``
   At a release only the main bench counts, and it catches 24 of 30
   mutants at each level against 26. The main bench sees only the top's
   pins, which the sign-off's design check enforces, and none of the
   survivors changes a pin: they alter clock gate activity, reset terms of
   gate enables, a stored header bit that is never read back, a stripe
   entry that the pools never need, or state that is reloaded before use.
   The verification document gives the reason for each. Three attempts
   missed the bar: the extra benches, which catch the gate survivors but do
   not count at a release, the same checks bound into the main bench, which
   the design check refuses, and tests at the pins.
``link_levels``
   The top's ``levels`` check fails only because the quad's run fails.
``idle_power_ratio``
   20.1% against 18% after three attempts (Idle and full-load power). The
   twelve lanes that carry header and CRC bits in every idle flit, and the
   quads' clock trees, set the floor.

Not run
~~~~~~~

The Murphi models (``make model``) are not part of ``make signoff`` and were
not run for the release. The ``full_stripe`` run of the main bench came in
after the release (commit ``c119a0d``) and is not in these figures.
