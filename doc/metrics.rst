Own checks of the targets
=========================

Sign-off judges timing, the layout and IR drop of one level at a time. A
few targets need more than that: the idle-to-load power ratio, the SLVT share,
the quad's outline, the IR drop shared out between the levels, timing of
the top with the quads read flat, the clock trees measured across both levels,
and the quad's timing views held against the quad itself. Each has a make
target in ``metrics.mk`` that fails when its limit is missed or when it cannot
run (a missing file, a crash, a line it cannot parse or a time-out). ``make
metrics`` runs them all and ends on ``N passed, N failed``. Their outputs go to
``build/metrics/``.

Results
-------

Release 1.3 (commit ``3d05899``) ran ``make metrics`` at the end of ``make
signoff`` in a clean checkout (run record Counters of a new session). It
ended with 7 passed and 0 failed. The figures of earlier releases are in the document
Releases.

=============================== =============== ================================ ==================================
target                          limit           measured                         target and run
=============================== =============== ================================ ==================================
idle over full-load power       at most 18%     17.9% (13.41 over 74.99 mW)      ``metrics-power``
SLVT share, quad                at most 35%     0.2% of 9,864 cells              ``metrics-vt``
SLVT share, top                 at most 35%     2.5% of 99,301 cells             ``metrics-vt``
quad starting utilization       54%             54.41%                           ``metrics-outline``
quad die, height over width     2               2.000 (56.160 x 112.320 um)      ``metrics-outline``
quad core, height over width    2               2.000 (54.000 x 108.000 um)      ``metrics-outline``
IR drop, quad                   at most 1%      0.324% VDD, 0.319% VSS           ``metrics-ir``, ``fsb_quad_full``
IR drop, top                    at most 2%      0.707% VDD, 0.699% VSS           ``metrics-ir``, ``fsb_link_full``
IR drop, both levels            at most 3%      1.031% VDD, 1.018% VSS           ``metrics-ir``
flat setup, worst mode/corner   at least 0      +35.46 ps (func, slow)           ``metrics-flat-timing``
flat hold, worst mode/corner    at least 0      +4.84 ps (func and shift, fast)  ``metrics-flat-timing``
nets without parasitics, flat   none            0                                ``metrics-flat-timing``
quad views against the layout   within 1% or    worst +0.77 ps (slow)            ``check-liberty-quad``
                                0.5 ps
=============================== =============== ================================ ==================================

Five attempts were made at the idle ratio: 26.8% on the frozen RTL, 19.7%
with the lane gating, 21.0% with the lanes reading the elastic FIFO, 19.0 to
19.4% with the FIFO's input register gated alone, and 17.8% with the
combined change of release 1.1, which is in the design with the lane gating
(document Idle and full-load power). The top laid out again for release 1.2
took the ratio to 18.1%, with the quads unchanged (run record Mends at the
ports), and release 1.3's top, whose clock tree no longer pads the branches
above the gates, brings it to 17.9% (run record Counters of a new session).

The sign-off runs of the release give +76.4 ps of setup at the slow corner
and +8.0 ps of hold at the fast one for the quad (``fsb_quad_full``, with a
skew of 15.3 ps over the quad's registers), and +53.0 ps and +8.1 ps for the
top (``fsb_link_full``).

Flat timing by mode and corner in release 1.3, in ps:

====== ====== ======= =====
mode   corner setup   hold
====== ====== ======= =====
func   slow   35.46   15.86
func   fast   266.15  4.84
shift  slow   419.39  15.86
shift  fast   709.46  4.84
====== ====== ======= =====

Idle-to-load power
------------------

``make metrics-power`` (``scripts/power_ratio.sh``) measures standard-cell
power at the typical corner, with the activity of the testbench's two runs.
When the top is routed, the bench runs in the simulator on the routed top's
netlist with the routed quad's netlist in its eight places, so every cell
has gate-level activity. Before that, the top is simulated as RTL with the
routed quads in it, only the quads are measured, and the check fails since
the whole cannot be judged. That second path has not run since the top was
routed.

The bench prints its windows (``load_from_ns`` to ``load_to_ns`` in
``+test=sustained_workload``, ``idle_from_ns`` to ``idle_to_ns`` in
``+test=idle``). A third window, ``idle_after_from_ns`` to
``idle_after_to_ns`` in ``+test=idle_after_traffic``, gives idle power once
traffic has moved the header counters away from their start values. It is
reported beside the ratio and not judged, because the specification defines
the idle figure by the idle run. The simulator writes SAIF from time zero whatever scope is
asked for, so each window is the difference of two runs stopped at its two
ends, and a third, whole run gives the window and must say ``BENCH PASS``.
The simulator traces the netlists' nets, and ``scripts/power_ratio.py`` gives
each cell pin its net's activity, because tracing every cell pin made the
build of the quads alone take 15 minutes. The simulator writes one name for
nets of equal value, so a missing net takes the activity of the buffer input
or quad port that it equals. The few pins left without activity (20 of
721,521, on nets merged by logic optimization) get the power tool's default,
and the check fails if they pass 0.1%. OpenSTA then reads both netlists, the top's
SPEF and the quad's typical SPEF under each ``u_quadN``, the functional SDC
and the SAIF, and sums ``instance_power`` over every cell, so each quad
counts with its own activity. The SRAMs are left
out of both figures. The ratio is the sum of idle standard-cell power over
all levels divided by the same sum under load.

Cell models for the simulation come from the typical Liberty through Yosys's
``read_liberty``. The clock gates are state tables there, so they get a
latch model of their own. Flops start at zero, as in the RTL runs.

Outline, SLVT and IR drop
-------------------------

``make metrics-outline`` reads the quad's floorplan database and its final
one in the router. The starting utilization is the synthesized netlist's
area (cells and macros) over the core, as the flow sizes the core. The shape
is judged on the die, which is the partition's outline at the top, and on the
core, each within 1% of a height twice the width.

``make metrics-vt`` counts SLVT cells among the standard cells of each level,
without taps, fill and macros, in the latest netlist: the final one, else the
placed DEF, else the synthesized netlist.

``make metrics-ir`` takes the newest sign-off report of each level whose IR
check ran, and requires that it was made from the level's current DEF. The
quad may drop 1% and the top 2% on each rail, and the two drops on a rail
may add up to 3% at most.

Flat timing
-----------

``make metrics-flat-timing`` (``scripts/flat_timing.sh``) reads the top's
final netlist with the quad's netlist linked under every ``u_quadN``, the
top's SPEF, and the quad's sign-off SPEF of the same corner by
``read_spef -path u_quadN``. It times the top's SDC of each mode at the slow
and the fast corner in OpenSTA, and fails on negative setup or hold slack or
on any loaded net without parasitics. The kit's clock gates pass an edge only
when enabled, which leaves the registers behind an always-enabled gate
untimed, so the script reads a run-time copy of the sequential Liberty
without that condition. On the quad alone the same script gives 201.14 ps of
setup and 15.92 ps of hold at the slow corner in func mode, as the quad's
sign-off does. Paths through the SRAMs rest on their typical-only views and
are estimates.

Clock insertion delay and skew
------------------------------

``make metrics-clock`` (``scripts/clock_insertion.sh``) reads the design as
flat timing does, with the functional SDC, at the slow and the fast corner. For
``link_clk`` from the top's pin and for each ``rx_clk_q``, it takes the arrival
of the active edge at the clock pin of every register of the top and of the
eight quads, and at every clock pin of the 32 SRAMs. It prints the sink count,
the least and the most insertion delay and the skew between them for each
group of sinks, and over all of them. These figures leave the derates out, so
they describe the trees as built. The last column, the spread, is what the
timer works with: the latest late arrival minus the earliest early one, with
the SDC's derates. The table goes to ``build/metrics/clock/clock_insertion.txt``.

The target has no limit. It fails when a clock reaches no register, a clock
net has no parasitics, an SRAM clock pin is reached by more than one clock, a
sink has no arrival, a file is missing, or a corner's log has an unparsed line
or no closing line.

Results in release 1.3 (``make metrics-clock``), in ps:

========== ====== ================== ====== ======= ======= ====== =======
clock      corner sinks              count  least   most    skew   spread
========== ====== ================== ====== ======= ======= ====== =======
link_clk   SS     memories               48  419.69  449.36  29.67   86.97
link_clk   SS     registers, quads   14,848  422.61  452.13  29.52   88.95
link_clk   SS     registers, top     25,232  426.53  470.90  44.37  102.32
link_clk   SS     all                40,128  419.69  470.90  51.21  109.59
rx_clk_0   SS     registers, quads      584  126.53  141.81  15.28   39.96
link_clk   FF     memories               48  240.43  265.03  24.60   56.64
link_clk   FF     registers, quads   14,848  239.75  271.49  31.74   64.82
link_clk   FF     registers, top     25,232  247.56  278.92  31.36   65.73
link_clk   FF     all                40,128  239.75  278.92  39.17   72.62
rx_clk_0   FF     registers, quads      584   70.77   81.46  10.69   23.60
========== ====== ================== ====== ======= ======= ====== =======

The other seven ``rx_clk_q`` lie within 0.1 ps of ``rx_clk_0``. Over both
levels the skew of ``link_clk`` is 51.2 ps at SS, against 46.3 ps in release
1.2, 50.3 ps in release 1.1 and 60.1 ps in release 1.0, since the top's tree
is now built with a skew limit of 50 ps. The ``rx_clk_q`` skew grew from 5.8 to 15.3 ps at SS in release 1.1,
because the input register's flops hang right below their lane gates, ahead
of the FIFO entries' flops behind their subtrees.

Quad timing views
-----------------

The top is timed with the quad's abstract and its Liberty views
(``fsb_quad_slow.lib``, ``_typical`` and ``_fast``). ``make check-liberty-quad``
(``scripts/liberty_check.sh``) holds a sample of their arcs against the routed
quad timed in OpenSTA at the same corner, with the SPEF and the SDC that the
views were written from. Port delays and loads are taken out of that SDC, as
the writer of the views does, and set afresh at each sampled point.

The sample covers three groups of ports: the PHY (``phy_*``), the top interface
(``tx_*``, ``rx_*``, ``train_*``) and scan (``scan_*``). In each group four
inputs and four outputs are taken, spread evenly over the sorted names. Every
setup, hold and clock-to-output table of those pins is read at three points,
both ends and the middle of each axis, which gives 288 values a corner.

* A setup or hold value is the largest margin over the registers that the
  input reaches. The input starts at its clock's edge, with the table's slew
  on the input and on the clock pin. The block's derates stay in, and its
  clock uncertainty stays out.
* A clock-to-output value is the arrival at the output, late for the plain
  table and early for the one with ``sdf_cond``, without derates, since the
  top derates the view's delays itself.

A value passes when the Liberty and the quad agree within 1% or 0.5 ps,
whichever is larger.

Delays are read only at the quad's own load, the first point of the load axis.
OpenSTA leaves an output port's pin load out of a net with parasitics until the
load is larger than the net's own capacitance. On ``phy_tx_data[0]`` (6.26 fF
of wire) a pin load of 0, 2 and 5 fF gives the same arrival, so the load axis
cannot be checked this way.

Results at SS, TT and FF, from ``make check-liberty-quad`` in release 1.2
(with its sign-off run ``fsb_quad_full``):

======= ====== ========== ======================================================
corner  values worst      where
======= ====== ========== ======================================================
slow    288    +0.77 ps   ``tx_valid`` rise, setup, clock slew 0 ps (0.6%)
typical 288    +0.52 ps   ``tx_valid`` fall, setup, clock slew 40 ps (0.6%)
fast    288    +0.42 ps   ``tx_valid`` rise, setup, clock slew 40 ps
======= ====== ========== ======================================================

The comparison with the sign-off extraction below was made on the layouts of
commit ``638a64a`` and was not repeated for releases 1.1 and 1.2.

The views are written from the flow's own extraction. With the sign-off
extraction in its place (``LIBERTY_SPEF_slow`` and so on, run folder
``build/checks/signoff_spef``) 280 of the 864 values miss. The clock-to-output
delays of the views are then up to 8.3 ps later than the quad's at SS (5.2 ps
at TT, 3.4 ps at FF, worst on ``rx_share[35]``), and the hold values up to
2.6 ps lower (``scan_in[3]``, SS). Both errors favour hold at the top.

Failure demonstrations
----------------------

Each script was run once on a bad input and failed as it should.

====================== ==================================================== ===========================================
script                 bad input                                            result
====================== ==================================================== ===========================================
``power_ratio.sh``     a quad netlist that does not exist                   fails: missing file
``power_ratio.py``     a SAIF file cut off inside a net's line              fails: unparsed line, with file and line
``power_ratio.py``     the release 1.0 output, which has no window after    fails: no ``idle_after`` window
                       traffic
``power_table.py``     the same output                                      fails: no ``idle_after`` power for
                                                                            ``u_quad0``
``power_parts.py``     a cell power table without one quad register         fails: 1 cells of ``u_quad3`` have no power
``power_parts.tcl``    a window named whose SAIF does not exist             fails: no activity for that window
``vt_share.py``        the top's netlist given as the quad's                fails: no module ``fsb_quad``
``outline.py``         a floorplan database that is not one                 fails: the router cannot read it
``ir_split.py``        a copy of the quad's report with 1.2% on VDD         fails: over its share of 1%
``flat_timing.sh``     a top netlist that does not exist                    fails: the top is not routed, could not run
``clock_insertion.sh`` a quad SPEF at FF that does not exist                fails: missing ``CLOCK_QUAD_SPEF_fast``
``liberty_check.sh``   a copy of ``fsb_quad_slow.lib`` with the setup table fails: 3 mismatches, each off by +3.2 ps
                       of ``tx_valid`` (rise) raised by 3 ps
``liberty_check.sh``   a typical SPEF that does not exist                   fails: missing ``LIBERTY_SPEF_typical``
====================== ==================================================== ===========================================

The changed Liberty was checked with ``make check-liberty-quad
LIBERTY_CORNERS=slow LIBERTY_VIEW_slow=build/checks/bad/fsb_quad_slow_one_arc.lib``:

::

   liberty_check: mismatch slow: setup tx_valid rise at clock slew 0.0 ps and slew 0.0: Liberty 65.03 ps, block 61.84 ps, +3.19 ps over the allowed 0.62 ps
   liberty_check: slow: 288 values (phy 96, scan 96, top 96), worst +3.189 ps (setup tx_valid rise, clock slew 0.0, 0.0: Liberty 65.03, block 61.841)
   liberty_check: FAIL

``metrics-power`` and ``metrics-outline`` also failed on the frozen
layouts, and ``metrics-ir`` fails as long as the top has no sign-off report
with an IR result.
