Clock gate monitors in the main bench
=====================================

At a release only the top-level bench counts for the mutant bars, and it
caught 23 of 30 mutants in the quad (run ``fsb_quad_full`` on commit
``638a64a``) and 24 of 30 at the top (run ``fsb_link_checks``), against 26.
The missing catches were made by two extra benches: the quad's gate watcher
and the top's internal bench, both of which watched clock gate cells and
stripe writes that no pin shows. We moved their checks into the top-level
bench as two runs of its own, ``gates`` and ``fill``, and removed the two
extra benches (commit ``aac6095``). The attempt failed at the sign-off's
design check and was taken back (commit ``632d33a``).

First build
-----------

The first version bound a monitor with its own role decoding and an
``always`` block on each edge into every one of about two thousand
``ICGx1_ASAP7_75t_R`` cells. The simulator copies a bound module once for
each instance, and it copies the package functions into every caller, so the
bench grew from 46 MB of generated C++ to 113 MB, 50 MB of it in the monitor.
It took 43 minutes to build on an idle machine, against four before, and
every run was 3.3 to 3.7 times slower:

=================== ========= ==========
run                 before    monitors
=================== ========= ==========
sustained_workload  3.9 s     12.8 s
resets              11.7 s    48.6 s
apb                 25.7 s    95.8 s
=================== ========= ==========

(CPU seconds of single runs, ``before`` with the bench of run
``fsb_link_record``.) Every mutant and gate-level run repeats these, so the
sign-off would have taken several times longer.

Fix
---

Each bound monitor now holds only an index and one call on each rising edge
of its gated clock. The roles and the pulse counts live in a class, whose
methods are compiled once. A check no longer looks at every gate on every
edge. It compares each gate's count at the start and the end of a window: a
gate that must be open may miss at most one edge, since the ``rx_clk_q``
gates are not in phase with the window, and one that must be closed may pass
none. The bench is then 57 MB, builds in about four minutes, and the eleven
runs take between 0.9 and 16.2 CPU seconds each (``apb`` the longest), about
as long as the nine runs did before.

The ``gates`` run also checked stripe writes after its idle period. There the
first writes of every quad, at entry 0, matched none of the peer's last
twelve flits. The cause was not found in the time, so the ``gates`` run no
longer makes that check, and only ``fill`` does. This is listed in the
verification document.

Catches
-------

On copies of the RTL outside the repository the ``gates`` run fails with
mutant 1's reset term taken out of every deskew slot gate (1,122 errors, the
first ``clock gate passed 0 of 90 edges with every gate forced open``) and
with mutant 16's term inverted in every select gate (36 errors, the first
``quad 0 lane 0's select gate passes the edge that ends its quiet run``). It
passes on the RTL, as do the other ten runs.

Design check
------------

With this bench the quad's whole run at a release (``fsb_quad_full``, stopped
after the first checks) and the top's run of design, bench and mutants
(``link_mutants_main``) both failed the design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 103 s
           fail bench/inside: 2 places where the bench reaches inside the design:
           tb/fsb_link_monitors.svh:211 bind ICGx1_ASAP7_75t_R,
           tb/fsb_link_monitors.svh:212 bind fakeregfile_128x64

The sign-off holds the main bench to the pins of ``dut``, and only an extra
bench may look inside, while only the main bench counts at a release. A check
of clock gate activity therefore cannot count at a release. Both runs were
stopped, the change was reverted and the two extra benches came back as they
were. Every other check of the quad that had finished in the stopped run
passed (placement, grid, size, structure, parasitics, electrical, slack,
macros, frozen, corners, crossings, equivalence, routing, LVS, the RTL
comparison, exceptions, clocks, constrained and SDC), and the top's bench
check passed all eleven runs in 102 s together.

Quad mutants 1, 9, 16 and 19 change only when a clock gate opens, and the
registers behind the gate reload the value they already hold, so no pin of
``fsb_link`` shows them (verification document, section Quad survivors after
the lane gating change). With the main bench held to the pins they stay
survivors at a release. The quad's whole run at a release with the two
extra benches back (``fsb_quad_full`` on commit ``dd5a1c7``) passes 29
checks and fails only mutants, at 24 of 30 against 26 (mutant 35 is now
caught by ``detection``), with 19 of 20 control mutants. The pending row
``quad_release_mutants`` says so.

The stopped quad run wrote into ``build/signoff/fsb_quad_full``, the folder
of the earlier whole run on commit ``638a64a``, whose report is therefore
gone. Its figures stand in ``runs/signoff.csv`` and in the documents that
quote them.

What was not done: the release mutant check was not run on either level with
this bench, since the design check stops a release run, and the stripe
writes at entry 0 in the ``gates`` run were not explained at the time.

Stripe writes after idle, probed again
--------------------------------------

The version of the ``gates`` run that checked stripe writes was never
committed, so we probed the same sequence again on commit ``5256cd1``, whose
RTL is that of ``aac6095``. Two scratch copies of the benches were built in
``/tmp`` and not kept:

* The bench of commit ``aac6095`` with its stripe monitor switched on in the
  ``gates`` run, in three versions: from the end of the idle window, from
  the start of training after test mode and the reset of quiet lanes, and
  again from the retraining after the link reset in traffic. Each version
  printed every write of quad 0's two receive stripe macros.
* The internal bench ``fsb_link_internal_tb`` with ``test_mode`` driven, and a
  run that holds the peer silent through a reset, 40 cycles of test mode and
  a second reset, then trains, idles for 400 cycles and exchanges traffic,
  with the stripe check on from training.

All four runs end in ``BENCH PASS``. Every stripe write of every quad matched
a share of one of the peer's last twelve flits. No write comes during
training or idle. The first write after idle goes to entry 0, and its share
is that of the first payload flit, whose quad 0 part holds only the type
copy in beat 0 and zeros in beat 1:

::

   WRITE q0 a entry 0 data 0000000000000001 found 1 at 674000
   WRITE q0 b entry 0 data 0000000000000000 found 1 at 674000
   WRITE q0 a entry 1 data 7000100000001003 found 1 at 676000

The earlier report therefore came from the uncommitted version of the run,
not from the design. Which of its changes caused it is not known, since that
version is gone. The internal bench keeps its stripe check in its ``idle``,
``resets`` and ``fill`` runs.
