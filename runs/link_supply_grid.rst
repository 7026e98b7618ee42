Top supply grid and bump array
==============================

The whole sign-off on the frozen RTL (run ``fsb_link_full``, layout
``link_root_gates_final``) failed the top's 2% share of static drop on VSS.
This record covers the new feed pattern that the block asks of the chip, the
wider M8 and M9 mesh, and the drop check on the routed top.

Cause
-----

The assumed bump array had each rail on a 50 um grid, VDD from (25, 25) um
and VSS from (50, 50) um. VSS therefore had one column less than VDD and
none within 50 um of the west edge. The worst VSS node lay over the west
half of ``u_quad0``, 18 um from the nearest VSS feed point at (47.52, 56) um
where a VDD node there had one at 9 um. The M8 and M9 straps were 1.6 um
wide every 10.8 um, so a 16 um pad covered one or two straps of its rail,
and most of each bump's current (up to 9.1 mA in one segment) had to spread
along thin top metal before it reached the quads' M6 pins.

::

   Total power      : 2.33e-01 W
   Worstcase IR drop: 1.54e-02 V
   Percentage drop  : 2.21 %

Feed pattern
------------

The pattern below is the block's requirement on the chip's bump plan. It
keeps the bump density of the old array (one bump of each rail per
2,500 um2) and gives both rails the same pitch and the same distance from
every die edge.

* Bump columns stand 50 um apart, the first at x = 16.92 um, ten across the
  483.84 um die.
* Each column holds VDD and VSS in turn every 25 um, the first at
  y = 16.8 um, seven up the 183.6 um die.
* A column starts on the other rail than its neighbour, so each row also
  alternates and each rail sees a diamond lattice with 50 um between its
  bumps along a column.
* Every bump is a 16 um pad on the M9 straps, fed where it covers a whole
  strap of its own rail.

That gives 35 bumps on each rail. Inside the array no point is more than
31 um from a bump of either rail, against 35 um in the old square array,
and at the die's corners the farthest point is 45 um from a bump of each
rail, where the old array left 64 um on VDD and 71 um on VSS. ``flow/fsb_link/bumps.tcl`` writes the feed points from
the routed top's M9 straps into ``[power]`` of ``signoff/fsb_link.toml``
(273 points on VDD and 261 on VSS, the pads catching two or three straps
each).

Grid
----

M8 and M9 carry no signals (the router stops at M7), so both now have a
strap pair every 5.4 um in place of every 10.8 um, still 1.6 um wide, with
1.1 um between straps. That doubles the top metal under each pad and along
the way to the quads, and keeps under the 2 um maximum width and over the
1.0 um wide-metal spacing of the deck. M1 to M7 and the quads' connection
on M7 are unchanged. The change is over the quads and the band alike,
since the quads take 202 of the 233 mW and cover more than half the die.

Results
-------

``signoff run signoff/fsb_link.toml --only ir -j 3`` on the routed top of
run ``link_buffering`` (``build/signoff/phys_ir3``, 31 minutes), after
``signoff run signoff/fsb_quad.toml --only power,lvs`` on the quads of
``quad_restitch_final`` (``build/signoff/fsb_quad_power3``, 25.22 mW each).
The same check on that layout before its reset buffer went in
(``build/signoff/phys_ir2``) gave the same figures.
Both rails now drop about the same, and the worst nodes are quads in the
middle of the row (``u_quad3`` on VSS, ``u_quad5`` on VDD), no longer the
west corner of ``u_quad0``.

::

   Total power      : 2.30e-01 W
   Worstcase IR drop: 4.91e-03 V
   Percentage drop  : 0.70 %

=============================== ============================ ============================
figure                          before (``fsb_link_full``)   after (``phys_ir3``)
=============================== ============================ ============================
bumps, VDD and VSS              30 and 27                    35 and 35
feed points, VDD and VSS        135 and 117                  273 and 261
M8 and M9 straps                1.6 um every 10.8 um         1.6 um every 5.4 um
power in all                    233 mW                       230 mW
drop on VDD                     1.16% (8.2 mV)               0.71% (4.98 mV), ``u_quad5``
drop on VSS                     2.21% (15.4 mV), ``u_quad0`` 0.70% (4.91 mV), ``u_quad3``
largest current in a segment    9.1 mA (VSS)                 2.6 mA (VDD)
quad's own drop                 0.32%                        0.32% (not run again)
both levels                     2.53% on VSS                 1.04% on VDD
=============================== ============================ ============================

The quad's own share is that of its whole run (``fsb_quad_full``). Its grid
and its power (25.22 mW in both runs) did not change, so its drop was not
checked again. The sum is then 1.04% on VDD and 1.02% on VSS against 3%,
and the top stays well inside its 2%.

Not run
-------

* DRC, LVS and the grid check were not run on the new M8 and M9 straps.
  Their widths and spacings follow the deck's rules, but the denser V7 and
  V8 arrays have not been through a deck.
* The first drop check on the new grid (``build/signoff/phys_ir``, on
  ``link_buffering_first``) read VDD 0.44% and VSS 0.41% with 28.4 mW in
  all. Its ``build/signoff`` held no run of the quad's GDS, and the check
  then gave the quads no current, without a note. That result does not
  count. The quad's own run must read the quad's GDS (LVS or DRC) for the
  top to find it, and a new GDS of the same layout needs a new run.
* The pending row of the old VSS failure in ``signoff/pending`` must be
  removed, since nothing fails under it now.
