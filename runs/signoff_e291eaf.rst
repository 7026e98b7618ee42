Whole sign-off on commit e291eaf from an empty build folder
===========================================================

Commit ``e291eaf`` adds the bench run ``idle_after_traffic`` and the power
window after traffic to release 1.0, and changes no RTL, constraint or flow
script. On a machine with an empty ``build/``, ``make handoff THREADS=8``
rebuilt both levels from the RTL in 9 minutes, and ``make signoff THREADS=8
SIGNOFF_THREADS=10`` then ran the sign-off of the quad and of the top under
the release bars and the project's checks. Run folders ``fsb_quad_full`` and
``fsb_link_full`` of that ``build/signoff/``.

The hand-off manifest written by this build has the same checksums as the
committed one of release 1.0 for every file but the two GDS files, which
differ in their time stamps. So the layouts are those of release 1.0, and
its layout and power figures stand.

Sign-off
--------

::

   FAIL  mutants      1 of 2 items passed, 653 s
           fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 2 set aside)
   SIGNOFF FAIL fsb_quad (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 2569 s
           note: the deck ran on 187 of the die's 931 windows; --seed draws others
   FAIL  mutants      1 of 2 items passed, 2736 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  sdc          29 of 29 items passed, 3944 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL fsb_link (not signed off): 29 passed; failed: mutants, levels; not applicable: antenna, rebuilt, faults

Both levels end as in release 1.0. The survivors over all modules are the
same (quad 1, 9, 13, 15, 16 and 19, top 0, 3, 18, 19, 20 and 30), and so is
the quad's control draw (19 of 20). The top's control draw caught 17 of 20
against 16 in the release run. The top's run took 66 minutes against 124,
on a machine with nothing else running for most of it. An earlier whole run
of the quad at a release on commit ``2a14db9`` (``fsb_quad_2a14db9``) had
given the same result; the top's run on that commit was cut off by a
restart of the machine and is not counted.

=============================== ================= =================
figure                          ``fsb_quad_full`` ``fsb_link_full``
=============================== ================= =================
setup slack, SS (ps)            +97.6             +92.5
hold slack, FF (ps)             +7.9              +6.9
synthesized cells               6,847             74,382
mutants, all                    24 of 30          24 of 30
mutants, control                19 of 20          17 of 20
=============================== ================= =================

Project checks
--------------

::

   scan shift of fsb_quad: pass, 4 chains, 2384 flops, 0 s
   scan shift of fsb_link: pass, 41 chains, 44347 flops, 4 s
   four-state link_four_state_tb: pass (RTL and routed netlist), quad_four_state_tb: pass
   power_ratio: FAIL: idle at 20.1% of full load (at most 18.0%)
   liberty_check: slow: 288 values (phy 96, scan 96, top 96), worst +0.776 ps
   6 passed, 1 failed

The power ratio repeats the release's 15.20 mW over 75.71 mW, and the window
after traffic its 21.3%. ``make metrics-power-parts`` on the same activity
split the quads' power by part; the run record Quad input register gating
quotes it as its starting point.

CI
--

``.ci/run`` in a clean clone of ``e291eaf`` with an empty HOME passed, 6
passed and 0 failed, in about 18 minutes on the same machine while the
rebuild ran beside it.
