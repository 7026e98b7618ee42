Routed top and its first sign-off
=================================

``make route-link final-link`` from the trees of ``link_clock_tree.rst``,
then ``signoff run signoff/fsb_link.toml`` on the final DEF and the GDS with
the routed quad's GDS merged in. Global and detailed routing, fill, the
final report at both corners, the GDS and the picture take about six
minutes on eight threads; detailed routing alone 33 to 42 s.

Global route
------------

With the tree and 16,377 hold buffers in, global routing ended with 114
tracks over the held-back capacity, each edge one or two tracks over, and
nowhere beyond what detailed routing can fill:

::

   [INFO GRT-9010] 110 gcell edges exceed the adjusted capacity by 114 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (253.1, 119.7) (255.4, 122.0) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.

Before the placement change of ``link_congestion.rst`` the same area read
105% with no tree. The router then finished with no violation after its
first iterations, so the band's foot routes as it stands.

The step's repairs are heavy. ``repair_design`` added 14,129 buffers on
13,123 nets, nearly all ``load_slew`` cells, for sharper edges on nets into
or over the quads, which no limit of ours asks for:

::

   [INFO RSZ-9972] Found 13766 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 14129 buffers in 13123 nets.

and hold repair 6,642 more buffers. We found no setting that turns that
rule off, and left it.

Scan enable and the APB reset (second and third run)
----------------------------------------------------

The whole sign-off of the first run failed slew at 237 scan-enable pins
(0.363 ns against 0.32 at SS, a ``BUFx2`` driving 42 loads in column 7) and
found ``apb_rst_n`` with no port buffer. The SDC holds ``scan_en`` and
``test_mode`` constant, and the timer then gives their nets no slew: the
same pin read 30 ps with the case analysis and 380 ps without, so no
repair of the flow ever saw them. ``flow/fsb_link/post_grt.tcl`` now lifts
the case analysis for one ``repair_design`` after the stock repairs (275
slew misses to none), holds the two buffer trees as built, puts a kept
buffer behind ``apb_rst_n`` and routes the changed nets again.

The second run had no timing repair after that ``repair_design``, which
also buffered nets by the rule above: one quad's CRC partial into its
column took eleven buffers and missed by 105 ps. The third run repairs
setup and hold once more after it (1,191 hold buffers).

====================== ============= ============= =============
figure                 first run     second run    third run
====================== ============= ============= =============
setup slack, SS        +34.1 ps      -105.1 ps     +40.5 ps
setup slack, FF        +229.1 ps     +173.4 ps     +239.0 ps
hold slack, SS         -80.2 ps      -80.2 ps      -80.2 ps
hold slack, FF         -58.1 ps      -58.1 ps      -58.1 ps
hold misses            512           512           512
overflow after repairs 114 tracks    105 tracks    92 tracks
router violations      0             0             0
cells (no fill, taps)  115,154       117,279       117,884
buffers                46,522        48,647        49,253
of them hold buffers   23,017        23,017        24,169
cell area              18,540 um2                  18,815 um2
====================== ============= ============= =============

The die is 482.54 x 178.20 um, the rows 62.8% used after routing against
52.3% placed: the buffers are 42% of the top's cells. The 512 hold misses
are the ``phy_rx_data`` inputs of ``link_clock_tree.rst``, unchanged.

The flow's own drop analysis, with the M8 and M9 resistance of
``flow/fsb_link/layer_rc.tcl``, reads 72 to 75 mV on VDD (about 10%) with
its own default feed and power; sign-off's drop below is the one that
counts.

Sign-off
--------

Sign-off's slack on the third layout: setup +37.3 ps SS, +166.6 ps TT,
+233.3 ps FF (func); hold -80.2, -67.2, -58.1 ps, all on the PHY inputs.

The whole run (``build/signoff/fsb_link_full``) judged the first run's
layout, and took over 90 minutes, most of it in DRC (177 of the die's 882
windows) and in the timing audit. Checks whose failures we could mend were
then run again on the third run's layout with ``--only``
(``build/signoff/fsb_link_fix1``): structure, placement, macros, grid,
routing, lvs, parasitics, electrical, slack, corners, power, ir, equiv,
crossings and the bench.

=============== ================================= =================================
check           whole run (first layout)          again (third layout)
=============== ================================= =================================
placement, grid pass                              pass
macros, lvs     pass                              pass
routing         pass, no marker                   pass
equiv           pass                              pass
crossings       pass (three entries)              pass
structure       28 unread APB inputs              pass, listed under ``[[allow]]``
electrical      237 scan-enable pins 0.363 ns     1,024 PHY ports unbuffered
                over 0.32; 1,025 unbuffered ports
slack           512 PHY inputs miss hold          same
power           pass                              pass, 33.1 mW
ir              VDD: a source point off the die;  pass: VDD 1.15%, VSS 0.91%
                VSS 0.94%
drc             M6.W.2, M7.W.2, V6.S.1-2-3 in     not run again
                the grid's via stacks
bench           training and resets fail          20 of 20 pass (bench of 72607a4)
gatesim         the same two tests fail           not run again
size, design,   RTL and ``designs/fsb_link.json`` not ours
rtl, mutants    (see ``signoff/pending``)
=============== ================================= =================================

The drop is fed at a bump array of our own, since the specification names
no bump plan: each rail's bumps 50 um apart, the two rails offset by half a
pitch, each bump a 16 um pad fed where it covers its rail's M9 straps
(``[power]`` in ``signoff/fsb_link.toml``). The first whole run stopped on a
source point at x = 482.12 um, where the last VDD strap is missing; the
points now lie on the straps that the DEF has.

::

   Worstcase IR drop: 8.02e-03 V
   Percentage drop  : 1.15 %

Not checked or not finished
---------------------------

* The quads draw no current in this drop or in the 33.1 mW: their timing
  views carry no power and ``power.macro_mw`` is not set, so the 2% budget
  is judged on the top's cells alone. The quad's own run read 24.9 mW.
* DRC was not run on the third layout; its grid is the first one's.
* ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` are not judged:
  their timing audit at SS had run for two hours (50 minutes in the second
  run) when we ended it, and both runs then closed with SIGNOFF FAIL.
  ``levels`` fails on the quad's own run, ``record`` for want of rows.
* Coverage and gate simulation were judged with the older bench only.
