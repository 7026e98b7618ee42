Memory macro mapping
====================

Each lane quad keeps two stripes of every flit it carries. The replay
stripe holds the quad's 128-bit share of each transmitted payload flit until
the peer acknowledges it, 256 flits deep, and the receive stripe holds the
share of each received payload flit until its messages leave for the fabric,
128 flits deep. A share arrives and leaves as two 64-bit beats, one per link
cycle. With eight quads the link has 32 memory macros.

The plan put each replay stripe in one ``fakeram_256x128``, a flit a word.
The new memory release withdraws that shape, so the replay stripe moved to
two ``fakeram_256x64`` macros. The receive stripe stays on two
``fakeregfile_128x64`` macros as planned.

Replay stripe
-------------

Macro A holds beat 0 of every share and macro B holds beat 1, both at the
same index, the flit's sequence number modulo 256. The top sends the two
beats in consecutive cycles, and the quad writes each beat into its own macro
in the cycle after it arrives, so no beat waits for the other. On a replay
the top broadcasts the start index, and the quad reads A and B on alternate
cycles, which gives one beat a cycle at ``phy_tx_data`` as the lanes need.
Each macro is enabled only in the cycles of its own beat, so an access
enables one macro, not two. New flits wait while a replay runs, so a single-port
macro never sees a read and a write in the same cycle.

We chose this split for the following reasons:

* 256 words keep the depth of 256 flits with the same 8-bit index, and 64
  bits is exactly one beat, so no word is partly used and no bank select is
  needed beyond the beat.
* Two ``fakeram_256x64`` together take the footprint of the withdrawn shape
  (16.72 x 42.0 um each against 16.72 x 84.0 um) and have the same
  clock-to-output delay in their views (218 ps, typical). The floorplan
  therefore did not change.
* The read still takes one cycle, so the replay latency in cycles is kept
  (see `Depth and latency`_).

Narrower shapes of the release (such as 256 x 32) would need four macros a
quad and twice the address and control wiring in the centre channel, and
the one wider shape of 256 words (256 x 256) would leave three quarters of
every word empty.

Receive stripe
--------------

The receive stripe uses two ``fakeregfile_128x64`` macros (one write and one
read port on one clock), beat 0 in A and beat 1 in B, at the index that the
top hands out ahead of the flit. Every payload share is written
speculatively, and the stored path reads both macros at one index in the
same cycle. Their write mask is tied to all ones, since only whole words are
written.

Macros of one quad
------------------

Each macro sits behind a wrapper (``fsb_sram_sp_256x64`` or
``fsb_sram_1r1w_128x64``). Simulations use the models in ``models/``, because
the platform's register file model has the wrong ports.

========================= ======================== ======= ========= ============ ===========
instance in ``fsb_quad``  shape                    role    beat      size (um)    orientation
========================= ======================== ======= ========= ============ ===========
``u_replay_a.u_macro``    ``fakeram_256x64``       replay  0         16.72 x 42.0 FN (``MY``)
``u_replay_b.u_macro``    ``fakeram_256x64``       replay  1         16.72 x 42.0 N (``R0``)
``u_receive_a.u_macro``   ``fakeregfile_128x64``   receive 0         8.36 x 33.6  FN (``MY``)
``u_receive_b.u_macro``   ``fakeregfile_128x64``   receive 1         8.36 x 33.6  N (``R0``)
========================= ======================== ======= ========= ============ ===========

The macros stand flush with the west and east core edges in the northern two
thirds of the quad, the replay macros against the north edge and the receive
macros under them. Their pins are on M4 along their west edge, so the west
copies are mirrored to face the centre channel, where the stripe control runs
between them. The east macros step in from the core edge by a fraction of a
site so that no M5 track lies just inside their pin edge (specification,
section Floorplan). Together the four take 1,966.3 um2 of the quad's 5,832 um2
core (run ``fsb_quad_full`` on the layout of commit ``638a64a``).

Placement in the top
--------------------

The table below gives every macro of the routed top, composed from the
quad's routed DEF and the top's placement of the eight quads. The position
is the lower-left corner of the placed macro in um from the top's die
origin, and the orientation is the macro's in the top's frame. The quads are
placed unrotated (``N``), so each macro keeps the orientation it has in the
quad, and quad ``q`` adds 60.48 ``q`` um to every x position.

``make macro-table`` writes the table with ``scripts/macro_table.tcl``. The
script fails on the withdrawn shape, on a macro whose name gives no role, and
when either DEF has no macro or no quad. This copy was made from the routed
quad and top of ``make final-link`` at commit ``638a64a``, the layouts of the
sign-off runs ``fsb_quad_full`` and ``fsb_link_record``. The macros stand
where they stood in the frozen RTL's layouts.

.. include:: generated/macro_table.rst

Depth and latency
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - property
     - planned
     - now
     - shown by
   * - replay stripe depth
     - 256 flits
     - 256 flits
     - an 8-bit index into 256-word macros, and the bench's check of every
       replayed flit (see below)
   * - receive stripe depth
     - 128 flits
     - 128 flits
     - a 7-bit index into 128-word macros, and the internal bench of the top
       (``+test=fill``), which writes entries 1 to 94 and checks every write
   * - replay read, from the index at the macro to the word in
       ``phy_tx_data``
     - 1 cycle
     - 1 cycle
     - the quad front bench, whose transmit check sees replay reads at
       ``phy_tx_data`` three cycles after their select, like new data (four
       runs pass, rerun at commit ``204dd72``), and the timing report below
   * - replay latency at the pins, from the NAK accepted to the first
       replayed word
     - at most 8
     - 7 cycles
     - bench run ``+test=errors`` (``FIGURE replay_latency_cycles 7``) in the
       sign-off runs ``fsb_quad_full`` and ``fsb_link_record``

The replay latency is two cycles longer than the plan's five: ``peer_nak``
is registered once more in the receive block, and a payload flit already
packed when the NAK became visible still leaves whole (specification,
section Latency). Neither is caused by the memory split.

The bench checks that every replayed flit equals the one first sent, and
that the design never has more than 255 flits unacknowledged. The sustained
run sends the peer 2,627 messages, at most three a flit, so the replay index
wraps round the stripe at least three times. The bench does not hold back
its acknowledges, though, and no run is known to fill the replay stripe, so
a replay from the far end of a full stripe has not been simulated. The
receive stripe holds at most 125 entries with undelivered messages and three
for flits that wait for their CRC verdict (specification, section Receive
stripe reserve). Its ``fill`` run, with one message a flit, reaches entry 94.

The read path was timed on the quad's sign-off netlist and parasitics
(``make macro-paths``, ``scripts/macro_paths.tcl`` in OpenSTA, on run
``fsb_quad_full`` of the layout at commit ``638a64a``), with the functional SDC, so the macros carry their 10%
derate. Setup is read at the slow corner and hold at
the fast one. Slack in ps:

====================== ====================================== ============ ===========
macro                  path                                   setup (slow) hold (fast)
====================== ====================================== ============ ===========
``fakeram_256x64``     into the macro (enable, address, data) 545.5        13.4
``fakeram_256x64``     read data to ``phy_tx_data``           535.6        178.4
``fakeregfile_128x64`` into the macro                         631.6        14.1
``fakeregfile_128x64`` read data to ``rx_read_data``          679.8        169.2
====================== ====================================== ============ ===========

The worst replay read, from the report ``build/doc/macro_paths.slow.rpt``:

::

   Startpoint: u_replay_a.u_macro
   Endpoint: u_tx.output_edge[14]$_DFF_P_
                  27.6    2.6  236.8 ^ u_replay_a.u_macro/clk (fakeram_256x64)
       1    3.6    8.4  239.8  476.6 ^ u_replay_a.u_macro/rd_out[62] (fakeram_256x64)
       1    4.7   82.6   76.6  553.2 ^ _09265_/Y (AO332x1_ASAP7_75t_R)
       1    4.8   45.9   67.1  620.3 ^ _09268_/Y (OR2x2_ASAP7_75t_R)
                  46.3    2.6  622.9 ^ u_tx.output_edge[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              1158.5   data required time
                               535.6   slack (MET)

The macro's clock-to-output is 239.8 ps here (218 ps typical with the 10%
derate), and the transmit mux adds two cells, so the read fits its one cycle
with about half of it to spare. The replay macros' clock now passes the
quad's replay branch gate and the stripe's own gate and arrives at
236.8 ps, against a mean of 227.3 ps at the quad's registers
(``fsb_quad_full``). The hold slack into both shapes is now 13 to 14 ps at
the fast corner, against 16 to 19 ps on the frozen RTL's quad.

Removing the withdrawn shape
----------------------------

``scripts/macro_list.sh`` runs before synthesis of each level
(``make macro-list-quad`` and ``make macro-list-link``). It lists the memory
shapes of the platform without ``fakeram_256x128``, copies the LEF, Liberty
and GDS of the shapes that the design uses into ``build/macros/``, and
writes ``build/macros/macros.mk``, from which synthesis and layout take the
memory views. It fails when a requested shape is not in that list, and when
any file that the level reads (RTL through its file list, constraints, the
flow's settings) or any copied view still names the withdrawn shape.
Synthesis and layout take the memory views from there only.

A run on a bad input, outside the repository, with a file list whose only
source instantiates ``fakeram_256x128``, exits with 1:

::

   $ scripts/macro_list.sh $FLOW_HOME/platforms/asap7 /tmp/doc_scratch/mlbad/out \
       "fakeram_256x64 fakeregfile_128x64" /tmp/doc_scratch/mlbad/bad.f
   macro_list: these files still name the withdrawn fakeram_256x128:
   /tmp/doc_scratch/mlbad/bad.sv

Asking for the withdrawn shape itself also exits with 1
(``macro_list: fakeram_256x128 is not in the memory release``). On the quad's
own files it passes: ``macro_list: fakeram_256x64 fakeregfile_128x64 from 17
shapes of the release, 19 files checked``.

Figures on typical-only views
-----------------------------

Both memory shapes have only a typical view (0.7 V, 25 C). Timing uses it at
every corner with a 10% derate each way instead of the 5% of the cells
(timing constraints document, section Common settings). Every figure below
rests on those views and is an estimate:

* every setup and hold slack of a path into or out of a macro, at both
  levels and in flat timing, and the slacks in `Depth and latency`_
* the macros' timing inside the quad's and the top's timing views
* the macros' power in the sign-off runs (20.1 mW of the quad's 25.1 mW in
  ``fsb_quad_full``), which the idle-to-load ratio leaves out.

The IR drop analysis does not use the views' power. It counts 2.5 mW per
macro, the figure that the specification gives for the analysis.
