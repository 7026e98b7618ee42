Timing constraints
==================

The link layer runs on one link clock, eight receive word clocks that come
with the PHY's lanes, and the APB clock. The constraints describe each level
(``fsb_quad`` and ``fsb_link``) in two modes, functional (``func``) and scan
shift (``shift``). All figures are in ps and fF, the units of the ASAP7
libraries.

Clocks and modes
----------------

============== ====================== ========= ========= =========================================
clock          port                   ``func``  ``shift`` relation
============== ====================== ========= ========= =========================================
``link_clk``   ``link_clk``           1000      10000     main clock of both levels
``rx_clk``     ``rx_clk`` (quad)      1000      10000     mesochronous with ``link_clk``, timed as
               ``rx_clk_0`` to ``7``                      asynchronous
``apb_clk``    ``apb_clk`` (top)      10000     10000     asynchronous
============== ====================== ========= ========= =========================================

The receive clocks have the link clock's frequency but an unknown phase, so we
never time a path from one to the other as synchronous. Every crossing between
two clocks is bounded instead (see `Exceptions`_).

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis. In
``shift`` every clock runs at 10 ns and both are held at 1, so the scan
multiplexers select the chains and every clock gate is open. Both modes keep
the same uncertainty, drivers, loads, derates, port delays (apart from the scan
ports) and crossing bounds, so the layout is asked for the same thing in both.
Each mode's SDC creates the clocks and sets the case analysis, then sources the
level's shared file (``constraints/fsb_quad.tcl`` or
``constraints/fsb_link.tcl``) by a path from the project's root.

Common settings
---------------

* Setup uncertainty 30 and hold uncertainty 8 on every clock.
* Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_R``, and every
  output drives 4 fF.
* Cells and nets are derated by 5% early and late. The replay and receive
  macros (``fakeram_256x64`` and ``fakeregfile_128x64``) have only a typical
  view, so their cell delays are derated by 10% each way, and any slack that
  rests on them is an estimate.
* Port delays count from the mean clock arrival at the level's registers. Each
  SDC gets the clock (and, once the tree is built, a reference pin) from
  ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``. In a layout flow the SDC is
  read again after clock tree synthesis with ``clock_tree_built`` set to 1.

Top-level port budgets
----------------------

These follow the targets of the specification.

==================================== =============== ============= ===========
ports                                clock           max in / out  min
==================================== =============== ============= ===========
``phy_rx_data`` bits of quad ``q``   ``rx_clk_q``    350           0
``phy_tx_data``                      ``link_clk``    350           0
``fab_tx_*``, ``fab_rx_*``           ``link_clk``    500           0
``apb_p*``                           ``apb_clk``     5000 (50%)    0
``scan_in``, ``scan_out``, ``func``  chain's clock   100 (10%)     0
``scan_in``, ``scan_out``, ``shift`` chain's clock   5000 (50%)    0
==================================== =============== ============= ===========

Scan bits ``4q`` to ``4q+2`` carry quad ``q``'s ``link_clk`` chains and bit
``4q+3`` its ``rx_clk`` chain. Bits 32 to 39 are the top's own ``link_clk``
chains and bit 40 its APB chain. In ``shift`` the tester drives and samples the
scan pins at half the period. In ``func`` nothing drives or samples them, but
they keep a tenth of their clock's period, so their paths stay bounded. The
rest of the cycle is left to the wire from the west edge and to the hold
delay that each quad puts on its scan inputs. Half the period in ``func`` was
tried first and missed setup by 100 ps at placement on quad 6's chains, which
start 380 um from the west edge.

``link_rst_n`` and ``apb_rst_n`` are asynchronous and have no input delay.
They are bounded as described under `Exceptions`_.

Partition port budgets
----------------------

Every output of ``fsb_quad`` is a register, and its top-interface inputs come
from registers in the top. Such a path is a top register, a wire across the
band and a quad register, and the budget splits one cycle between the levels.
We give the top its worst case with some margin and leave the quad the rest,
which it needs only for its own pin wire and one register.

The estimates below come from a chain of buffers on M4 (the platform's
resistance and capacitance per micron) between two ``SDFHx1`` flops, timed in
OpenSTA at the slow corner.

================================================= ==========
item                                              estimate
================================================= ==========
``SDFHx1`` clock to output, SS                    80
``SDFHx1`` setup, SS                              up to 65
``SDFHx1`` clock to output, FF                    35
``SDFHx1`` hold, FF                               about 0
``BUFx2`` with a light load, SS                   33
buffered M4, a ``BUFx6f`` every 100 to 150 um, SS 72 per 100 um
================================================= ==========

These budgets were set from the plan's outline, a quad about 70 um wide and
140 um tall under a band about 28 um tall on a 590 um die. Column data come
from the slice directly above the quad, but the controls, indices and reset
copies come from the control block at the centre, which was then up to about
300 um from a quad's pin. We budget every top-interface port for that worst
case. The layout came out smaller (a quad of 56 x 112 um, a band of 63 um and
a 484 um die, specification section Floorplan), so the farthest quad pin is
about 260 um from the centre and the budgets keep some 30 ps of extra margin. The top's tree is
balanced to the quads' insertion delay, and we allow its port registers 30 ps
either side of the quad's mean arrival.

Top-interface inputs (``link_rst_n``, ``rx_write_index``, ``rx_read``,
``rx_read_index``, ``train_search``, ``train_hunt``, ``train_align`` and every
``tx_*``):

================================================= ==========
part of the top's path                            ps
================================================= ==========
top register clocked after the quad's mean        30
clock to output                                   80
300 um of buffered wire                           220
5% late derate on the two above                   15
total                                             345
**input delay, max**                              **400**
================================================= ==========

Top-interface outputs (every ``rx_*`` and ``train_*`` output):

================================================= ==========
part of the top's path                            ps
================================================= ==========
top register clocked before the quad's mean       30
300 um of buffered wire                           220
5% late derate                                    11
setup of the top's register                       65
total                                             326
**output delay, max**                             **400**
================================================= ==========

The 55 and 74 ps left over cover the branches of a broadcast to eight quads
and detours around the macros. The quad keeps 1000 - 30 - 400 = 570 ps for
its own part. Its synthesized netlist uses at most about 200 ps of that on an
output (``rx_crc_partial``, before placement), and its inputs go to a register
or a clock gate's enable.

For hold, the earliest input is the top's FF clock to output (35) less the 30
ps by which the top's register may be early, which is not below 0, so the
minimum input delay is 0. The top's register may also be clocked 30 ps after
the quad's mean, so every output must hold 30 ps past the edge, which is a
minimum output delay of -30.

The ``phy_`` ports take the top's 350 ps and add what lies between the top's
pin and the quad's, which is the top's port buffer (33) and a few microns of
wire, since the top's PHY pins lie directly under the quad's. With the derate
this gives 390 at the quad's pins, so the quad has 1000 - 30 - 390 = 580 for
its own part.

Hold on ``phy_rx_data`` is different. The PHY launches each word on
``rx_clk_q`` as that clock reaches the top's pin, and the top has no register
on ``rx_clk_q`` whose arrival could stand in for the quad's. A word may
therefore reach the quad's pin at the same moment as the clock edge, before
the quad's own tree (about 50 to 80 ps) has brought that edge to the input
registers. The quad's SDC sets the minimum input delay to minus its own
``rx_clk`` insertion (measured by ``mean_clock_arrival``), so the quad's hold
repair delays every bit by at least that much and its timing views carry no
hold requirement that the top would have to meet. With a minimum of 0 counted
from the mean arrival, as in the first layout, the top missed hold by 80 ps on
all 512 inputs.

Sign-off and the timing views take the insertion of the one corner that they
time. The flow holds the slow and the fast corner in one session and takes
the fast corner's insertion, where hold is tight. Until the combined idle
power change it took the slow corner's, about 75 ps more, so at the fast
corner it delayed every PHY input by that much beyond the need. That padding
runs at the slow corner's speed in front of the input register's lane gates,
and it took their enables to +38.5 ps of setup slack (run record Combined
idle power change).

The scan ports are wired to the top's scan pins on the west edge, up to about
600 um from the pins of quad 7. That wire (432), the top's port buffer (33) and
the derate give about 490, so we budget 550 on top of the top's outside delay.

===================================== ============== ========== ======== ===========
ports                                 clock          max in     max out  min in / out
===================================== ============== ========== ======== ===========
``phy_rx_data``                       ``rx_clk``     390                 minus insertion
``phy_tx_data``                       ``link_clk``              390      0
top-interface inputs                  ``link_clk``   400                 0
top-interface outputs                 ``link_clk``              400      -30
``scan_in``, ``scan_out``, ``func``   chain's clock  550        550      0 / -30
``scan_in``, ``scan_out``, ``shift``  chain's clock  5550       5550     0 / -30
===================================== ============== ========== ======== ===========

Chains 0 to 2 of the quad are on ``link_clk`` and chain 3 on ``rx_clk``. The
partition's sign-off configuration holds these budgets as its port limits.

Exceptions
----------

There is no multicycle path, no false path within one clock and no clock
group. Every crossing keeps a bound by ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``. Each one has its reason in a comment beside it
in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 40

   * - exception
     - level
     - bound
     - reason
   * - case analysis on ``scan_en`` and ``test_mode``
     - both
     -
     - mode setting, 0 in ``func`` and 1 in ``shift``
   * - ``rx_clk`` to and from ``link_clk``
     - quad, and top in flat timing
     - 1000
     - Gray write pointer and words of the elastic FIFO, link reset into the
       ``rx_clk`` reset synchronizer
   * - ``apb_clk`` to and from ``link_clk``
     - top
     - 1000
     - request and acknowledge synchronizers, link reset state, held payload
   * - ``link_rst_n`` and ``apb_rst_n``
     - top
     - 1000
     - asynchronous resets into their synchronizers

We bound every crossing at 1000, one period of the fastest clock. For the
elastic FIFO this keeps the bits of the Gray pointer within one cycle of each
other, so the synchronizer sees the old or the new value and never a mix. The
FIFO words are read only after their pointer has passed both synchronizer
stages, at least two cycles after they were written, so a word that arrives
within one period is stable when it is read. The APB handshake holds its
payload until the other side has seen the request or acknowledge, which takes
two cycles of the receiving clock, at least 2000. The raw resets reach only
their synchronizers, and the bound keeps the wire to the first stage from
eating into the reset's minimum length, which counts cycles. Hold is not
checked on any of these paths because the clocks' phase is unknown.

The bound is the same in ``shift``. It ignores clock latency and does not
depend on the period, so it asks the same of the layout in both modes, and it
is tighter than a 10 ns period would require.

At the top, the FIFO crossings and the ``rx_clk`` reset synchronizer lie inside
the quads. The quads' timing models hide them, so the top's SDC leaves those
bounds out, and ``constraints/fsb_link.flat.tcl`` adds them for flat timing,
where the quads are read as netlists.

Shift mode
----------

``shift`` holds ``scan_en`` and ``test_mode`` at 1, and times every clock at 10
ns. The functional ports keep their ``func`` budgets, which are loose at this
period, so that no endpoint is left unconstrained. The scan ports take half
the period at the top and that plus the wire at the quad, and every port keeps
its hold check at a minimum delay of 0 (or -30 on the quad's outputs). Hold
with the 8 ps uncertainty is the check that matters in this mode, since the
chains' flop-to-flop paths are short.

OpenSTA passes no clock edge through an ICG cell whose test enable is held at
1, so in a plain OpenSTA session of ``shift`` the registers behind the clock
gates show as unclocked and their endpoints as unconstrained. Sign-off times
them.

Checks
------

On a netlist of ``fsb_quad`` synthesized with ``fsb_quad.func.sdc`` (SS, RVT),
we read both modes in OpenSTA and OpenROAD. ``check_setup`` is clean in
``func``. In ``shift`` it reports the 802 endpoints behind clock gates
described above, which are timed once ``test_mode`` is left free. Setup is met
in both modes with ideal clocks. Hold on the input ports misses by up to 21 ps
before placement, which is left to hold repair in the layout. ``signoff run --early`` on the
same netlist, with the port limits above in the configuration, passes ``sdc``,
``constrained`` and ``exceptions`` in both modes.

The top was checked on a flat synthesized netlist in which ``fsb_rx``,
``fsb_tx_credit`` and ``fsb_tx_replay``, not yet written, were replaced by
stand-ins with their ports. ``signoff run --early`` passes ``sdc``,
``constrained`` and ``exceptions`` in both modes there, with every crossing
bound matching paths. The top's configuration must add port limits for the
scan pins and for ``shift``, since the specification's limits give budgets for
``func`` only. With the quads read as timing models, the ``rx_clk`` bounds are
left out as intended. The top's checks must be repeated on the full RTL.
