Whole sign-off on commit 5b4bade, with the receive clocks' shared phases
========================================================================

Commit ``6339a23`` gives the top-level bench's receive clocks one edge
time for each half of the link period (verification document, section
Receive clock phases and bench time), and commit ``5b4bade`` adds only
records. Neither changes an RTL, constraint or flow file, so ``make
signoff THREADS=8 SIGNOFF_THREADS=12`` on ``5b4bade`` reused the layouts
in ``build/`` that ``make signoff`` on ``e291eaf`` had rebuilt from an
empty folder (run record Whole sign-off on commit e291eaf), and ran the
whole sign-off of both levels under the release bars with the changed
bench, then the project's checks. Run folders ``fsb_quad_full`` and
``fsb_link_full``; the hand-off manifest it wrote equals the committed one.
Nothing else ran on the machine but for the first minutes of the quad's
run.

Sign-off
--------

::

   FAIL  mutants      1 of 2 items passed, 372 s
           fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 2 set aside)
   SIGNOFF FAIL fsb_quad (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 1937 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  sdc          29 of 29 items passed, 3445 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL fsb_link (not signed off): 29 passed; failed: mutants, levels; not applicable: antenna, rebuilt, faults

Both levels end as in release 1.0 and on ``e291eaf``, with the same
survivors over all modules (quad 1, 9, 13, 15, 16 and 19, top 0, 3, 18,
19, 20 and 30) and the same control figures as on ``e291eaf``.

=============================== ================= ================= =================
figure                          ``fsb_quad_full`` ``fsb_link_full`` on ``e291eaf``,
                                                                    quad and top
=============================== ================= ================= =================
setup slack, SS (ps)            +97.6             +92.5             +97.6, +92.5
hold slack, FF (ps)             +7.9              +6.9              +7.9, +6.9
mutants, all                    24 of 30          24 of 30          24, 24 of 30
mutants, control                19 of 20          17 of 20          19, 17 of 20
mutant check (s)                372               1,937             653, 2,736
whole run (minutes)             6.5               57.5              11, 66
=============================== ================= ================= =================

The mutant check took 57% and 71% of its time on ``e291eaf``. The quad's
whole run took 6.5 minutes against 11. The top's took 57.5 against 66, and
its length is set by the timing audits (``sdc``, ``clocks``,
``constrained`` and ``exceptions``), which run side by side and ended after
3,445 s here and 3,944 s on ``e291eaf``, not by the bench.

Project checks
--------------

::

   scan shift of fsb_quad: pass, 4 chains, 2384 flops, 0 s
   scan shift of fsb_link: pass, 41 chains, 44347 flops, 4 s
   four-state link_four_state_tb: pass (RTL and routed netlist), quad_four_state_tb: pass
   power_ratio: FAIL: idle at 20.1% of full load (at most 18.0%)
   vt_share: PASS, outline: PASS, ir_split: PASS (sum 1.032% VDD, 1.020% VSS)
   flat_timing: PASS (func slow +92.02 ps setup, func fast +5.40 ps hold)
   clock_insertion: PASS
   liberty_check: slow: 288 values (phy 96, scan 96, top 96), worst +0.776 ps
   6 passed, 1 failed

The power ratio reused the gate-level bench that ``make metrics-power`` had
built from the same bench on ``6339a23`` and repeats 15.200 mW over
75.712 mW (20.1%), and 21.3% after traffic.

CI
--

``.ci/run`` in a clean clone of ``6339a23`` with an empty HOME passed, 6
passed and 0 failed, in about 14 minutes, while ``make metrics-power`` ran
beside it.
