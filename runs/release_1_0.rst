Release 1.0 sign-off from a clean checkout
==========================================

A clean clone of commit ``f3b334b`` with an empty ``build/`` ran ``make
signoff THREADS=8 SIGNOFF_THREADS=12``. It rebuilt both levels from the RTL
(8 minutes), wrote the hand-off views, and ran the sign-off of the quad
(15 minutes) and of the top (2 hours 4 minutes) under the release bars,
then the scan shift, four-state and target checks. Run folders
``fsb_quad_full`` and ``fsb_link_full`` of the clone's ``build/signoff/``.

The DEF files, netlists, SPEF, LEF, Liberty and SDC came out with the same
checksums as those of the working build of ``638a64a``, so every layout
figure of the earlier runs stands. Only the GDS files differ, in their time
stamps.

Sign-off, quad
--------------

::

   FAIL  mutants      1 of 2 items passed, 868 s
           fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 2 set aside)
   SIGNOFF FAIL fsb_quad (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

The control draw passes with 19 of 20. The six survivors (1, 9, 13, 15, 16
and 19) are the same as in the run on commit ``dd5a1c7``.

Sign-off, top
-------------

::

   PASS  ir           2 of 2 items passed, 2496 s
   PASS  drc          3 of 3 items passed, 3733 s
           note: the deck ran on 187 of the die's 931 windows; --seed draws others
   FAIL  mutants      1 of 2 items passed, 3858 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  sdc          29 of 29 items passed, 7394 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fsb_quad: build/signoff/fsb_quad_full/report.json says FAIL
   SIGNOFF FAIL fsb_link (not signed off): 29 passed; failed: mutants, levels; not applicable: antenna, rebuilt, faults

This is the top's first whole run at a release. Every check passes except
the mutant bar and ``levels``, which fails only because the quad's run
failed. The control draw passes with 16 of 20. The survivors over all
modules are 0, 3, 18, 19, 20 and 30, as in run ``fsb_link_checks``.

Project checks
--------------

::

   scan shift of fsb_quad: pass, 4 chains, 2384 flops, 3 s
   scan shift of fsb_link: pass, 41 chains, 44347 flops, 13 s
   four-state link_four_state_tb: pass, 3 s
   four-state quad_four_state_tb: pass, 1 s
   four-state link_four_state_tb: pass, 8 s   (routed netlist)
   power_ratio: FAIL: idle at 20.1% of full load (at most 18.0%)
   vt_share: PASS (at most 35% SLVT at each level; taps, fill and macros left out)
   outline: PASS: 0 of the targets missed
   ir_split: PASS
   flat_timing: PASS          (func slow +92.02 ps setup, func fast +5.40 ps hold)
   clock_insertion: PASS      (link_clk SS skew 60.11 ps over 39,742 sinks)
   liberty_check: PASS        (worst +0.776 ps slow, +0.566 typical, +0.441 fast)
   6 passed, 1 failed
   make: *** [Makefile:331: signoff] Error 1

Figures
-------

======================================= =================== ===================
figure                                  ``fsb_quad_full``   ``fsb_link_full``
======================================= =================== ===================
setup slack, SS (ps)                    +97.6               +92.5
hold slack, FF (ps)                     +7.9                +6.9
synthesized cells                       6,847               74,382
die area (um2)                          6,307.9             88,833.0
static IR drop, VDD / VSS               0.324% / 0.319%     0.708% / 0.701%
power on the sustained run (mW)         25.1                229.2
lines / branches covered                100% / 98.9%        99.7% / 98.5%
mutants, all                            24 of 30            24 of 30
mutants, control                        19 of 20            16 of 20
======================================= =================== ===================

What failed and why
-------------------

The mutant bar of 26 of 30 counts only the main bench at a release, and
that bench sees only the pins. The survivors of both levels change clock
gate activity, reset terms of gate enables, a stored header bit that is
never read back, a lost stripe entry that the pools never need, or state
that is always reloaded before it is used. The verification document gives
the reason for each (sections Quad survivors after the lane gating change
and Top survivors of the main bench). A run that fills the receive stripe as
far as the pools allow (``full_stripe``) was added after the release and
catches none of them either.

The idle ratio of 20.1% against 18% is the listed miss of the power
document, after three attempts.
