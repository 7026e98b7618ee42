ECO stage after routing
=======================

Each level now has a scripted ECO stage between routing and the final views
(``make eco-quad``, ``make eco-link``, script ``flow/common/eco.tcl``). It
reads the router's database with its fillers (``5_3_fillcell.odb``), writes
that start as ``5_4_eco_start.def``, extracts the routed wires with the
platform's extraction rules and reads them at the slow and the fast corner.
When setup, hold, slew, capacitance and fanout all pass, the database goes
through unchanged. Otherwise the fillers come out, every start cell is
locked, ``repair_design`` and ``repair_timing`` (setup without buffer
removal, then hold to ``ECO_HOLD_MARGIN``) add and resize cells, only the new
cells are legalized, each net whose pins changed loses its wires, and
global and detailed routing run incrementally before the fillers go back.
The stage writes ``5_route.odb``, which the final stage reads, and a report
``5_4_eco.rpt`` with the figures before and after.

Both sign-off configurations got a ``[frozen]`` table with that start, so
the final layout must keep the ports, the logic up to sizes and buffers, the
clock tree, the pins, their order and the outline. ``ECO_HOLD_MARGIN`` is 0,
since the SDC's hold uncertainty already holds the specification's 8 ps.

Trial with a forced miss
------------------------

To see the repair path work, a copy of the script that treats hold under
10 ps as a miss was run with ``ECO_HOLD_MARGIN=10`` on a copy of the routed
quad of run ``quad_fifo_gating_final`` (in a scratch build folder):

::

   start  setup   104.4 ps, hold    7.2 ps, slew 0, capacitance 0, fanout 0 violations
   end    setup    86.1 ps, hold   10.1 ps, slew 0, capacitance 0, fanout 0 violations

Hold repair inserted 495 buffers on 121 endpoints, detailed routing went
from 24 violations to 0 in four passes, and the stage took 14 s on two
threads. The first try of that trial left the repair with no room, because
the start cells were locked before the fillers came out and locked fillers
stay; the fillers now go first. The router takes the wires off the nets
that repair changes by itself; the script's own pass over the nets' pins
finds nothing more then, and serves a router that does not.

The stage on the present layouts
--------------------------------

=========== ========================== ========================== ==============
level       start (setup SS, hold FF)  after                      ECO
=========== ========================== ========================== ==============
quad        +96.2 ps, +6.6 ps          unchanged                  nothing to
                                                                  repair
top         +86.5 ps, +7.1 ps          unchanged                  nothing to
                                                                  repair
=========== ========================== ========================== ==============

These are the layouts of commit ``638a64a`` (``make final-link``), on which
the whole sign-off of both levels was run.

The sign-off's frozen check passed on the quad's pass-through (6 of 6
items, run ``frozen_quad`` on the lane-gating RTL's first layout).

Not run: a repair on a real miss of either level, since neither has one, and
the frozen check on a database that the ECO changed.
