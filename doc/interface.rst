Paducah-FSB interface
=====================

This document lists what can be seen at the ports of ``fsb_link`` and of its
partition ``fsb_quad``, and the APB3 registers. The flit format and the link
protocol are in the Paducah-FSB link layer specification. All times are in
cycles of the clock named for the port.

Top level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ================================================
port                dir   width   description
=================== ===== ======= ================================================
``link_clk``        in    1       link clock, 1.0 GHz
``link_rst_n``      in    1       link reset, active low, asynchronous to every clock
``rx_clk_0`` .. 7   in    1       receive word clock of quad 0 to 7, 1.0 GHz, mesochronous
``apb_clk``         in    1       APB clock, 100 MHz, asynchronous
``apb_rst_n``       in    1       APB reset, active low, asynchronous to every clock
``scan_en``         in    1       scan shift enable
``test_mode``       in    1       test mode, holds every clock gate open
``scan_in``         in    41      scan chain inputs
``scan_out``        out   41      scan chain outputs
=================== ===== ======= ================================================

PHY side
~~~~~~~~

=================== ===== ======= ================================================
port                dir   width   description
=================== ===== ======= ================================================
``phy_rx_data``     in    512     received words, lane ``l`` in ``[16l+15:16l]``, on ``rx_clk_(l/4)``
``phy_tx_data``     out   512     transmitted words, lane ``l`` in ``[16l+15:16l]``, on ``link_clk``
=================== ===== ======= ================================================

Bit 0 of each lane's word is the first bit on the lane. Both buses carry a new
word every cycle.

Fabric channels
~~~~~~~~~~~~~~~

``fab_tx_*`` channels carry messages from the fabric into the link (sent to
the peer), and ``fab_rx_*`` channels deliver messages received from the peer.
For each class ``x`` in ``a``, ``b``, ``c``, ``d`` and ``e``:

======================= ===== ======= =========================================
port                    dir   width   description
======================= ===== ======= =========================================
``fab_tx_x_valid``      in    1       a message is offered
``fab_tx_x_ready``      out   1       the link takes the message at this edge
``fab_tx_x_cmd``        in    128     the message's command
``fab_rx_x_valid``      out   1       a message is offered to the fabric
``fab_rx_x_ready``      in    1       the fabric takes the message at this edge
``fab_rx_x_cmd``        out   128     the message's command
======================= ===== ======= =========================================

Classes C and D also have:

======================= ===== ======= =========================================
port                    dir   width   description
======================= ===== ======= =========================================
``fab_tx_x_has_data``   in    1       the message carries a data beat
``fab_tx_x_data``       in    512     the data beat
``fab_rx_x_has_data``   out   1       the message carries a data beat
``fab_rx_x_data``       out   512     the data beat
======================= ===== ======= =========================================

A transfer takes place at a rising edge of ``link_clk`` where valid and ready
are both high. Valid, once high, stays high with its command and data
unchanged until the transfer, at both directions of the interface. The one
exception is ``fab_rx_x_valid`` at a retrain or a link reset, when the egress
buffers are emptied and valid falls without a transfer. ``ready``
may rise and fall at any time. Data bits of a message without data are
undefined at ``fab_rx`` and ignored at ``fab_tx``.

While the link domain is in reset every ``fab_tx_x_ready`` and every
``fab_rx_x_valid`` is low, and ``phy_tx_data`` is zero from the seventh
``link_clk`` cycle after ``link_rst_n`` falls. ``fab_tx_x_ready`` is also low
while the ingress register of class ``x`` is full, and while its column clock
gates are closed: after an idle spell a valid opens them, and ready follows in
a later cycle.

APB
~~~

=================== ===== ======= ================================================
port                dir   width   description
=================== ===== ======= ================================================
``apb_psel``        in    1       select, starts an access
``apb_penable``     in    1       access phase (not decoded, see below)
``apb_pwrite``      in    1       write
``apb_paddr``       in    12      byte address; bits [1:0] are ignored
``apb_pwdata``      in    32      write data
``apb_prdata``      out   32      read data, 0 on an error
``apb_pready``      out   1       the access completes at this edge
``apb_pslverr``     out   1       the access failed and changed nothing
=================== ===== ======= ================================================

The slave is APB3 on ``apb_clk`` and every access is a 32-bit word. It takes
an access on ``apb_psel`` in its idle state, so the access phase follows from
its own state and ``apb_penable`` is not read. Reads of ``ID`` and accesses
refused on the APB side (unknown offset, write to a read-only register)
complete with no wait state. The other accesses cross into the link domain
and hold ``apb_pready`` low for several cycles. The first access after an APB
reset can wait up to two cycles while the slave leaves reset.

Registers
---------

======= ============== ====== ========== ===========================================
offset  name           access reset      description
======= ============== ====== ========== ===========================================
0x000   ``ID``         RO     0x46534231 block identifier, in the APB domain
0x004   ``CTRL``       RW     0x00000001 bit 0 ``link_enable``; bit 1 ``retrain`` (write 1, reads 0)
0x008   ``STATUS``     RO     0x00000000 bit 0 RX aligned, bit 1 RX up, bit 2 TX up, bit 3 link up (bits 1 and 2 set; it follows bit 2 a cycle late)
0x010   ``POOL_A``     RW     25         credit pool of class A, bits [6:0]
0x014   ``POOL_B``     RW     25         class B
0x018   ``POOL_C``     RW     25         class C
0x01C   ``POOL_D``     RW     25         class D
0x020   ``POOL_E``     RW     25         class E
0x030   ``CRC_ERRORS`` RO     0          flits that failed the CRC, 16 bits, saturating
0x034   ``NAKS``       RO     0          NAKs issued, 16 bits, saturating
0x038   ``REPLAYS``    RO     0          replays started, restarts included, 16 bits, saturating
0x03C   ``RETRAINS``   RO     0          returns to training while up, 16 bits, saturating
======= ============== ====== ========== ===========================================

Every register but ``ID`` is in the link domain and is reached through a
request and acknowledge handshake, so an access to it takes several
``apb_clk`` cycles (``apb_pready`` low in the access phase until it
completes). Unused bits read 0 and are ignored on write.

An access completes with ``apb_pslverr`` high, read data 0 and no change in
these cases:

* an offset that is not in the table,
* a write to a read-only register,
* any access to a link-domain register while the link domain is in reset,
* a write to a ``POOL`` register while the link is up (``STATUS`` bit 3), or
  one that would take the sum of the five pools above 125.

``CTRL.link_enable`` cleared holds the link in training with status *not
ready*, so the pools can be written. Every write of ``CTRL`` sets
``link_enable`` from bit 0, so a retrain request that should leave the link
enabled is written as 0x3. Writing ``CTRL.retrain`` while up drops the link to
training once, and ``RETRAINS`` counts it. Written while the link trains
(``STATUS`` bit 3 clear), it restarts the marker search and is not counted,
and a transmitter that is up (bit 2) drops to training as at a retrain. Written together with
``link_enable`` clear (0x2) while up, it drops the link once and holds it in
training.

The credit-return counters are loaded from the pools while the receiver is
down (``STATUS`` bit 1 clear), so a pool takes effect when RX comes up. Pool
writes are refused only from ``STATUS`` bit 3 on, which rises once the
transmitter is up too. A pool written while bit 1 is set and bit 3 is still
clear is therefore taken by the register but reaches the credit returns only
at the next training. The gap is a period or two at most, and
longest when the peer's ready periods were lost, so that the end finished on
the peer's end marker.

``RETRAINS`` counts every return to training while the link is up
(``STATUS`` bit 3): a ``CTRL`` write, a cleared ``link_enable``, eight NAKs in one discard state and a marker hunt that
finds the peer training. The counters count events of the link domain, and a
read that meets an event of its own counter in the same cycle may return the
count before or after it.

A link reset returns ``CTRL``, ``STATUS``, the pools and the counters to their
reset values. An APB reset leaves them as they are.

Meeting on one resource
-----------------------

The table gives the outcome wherever two requests can meet on one register,
counter, slot, buffer or state, and says where the order is free.

=============================================== =================================================
case                                            outcome
=============================================== =================================================
two classes offered in the same cycle           both are taken; the slot arbiter orders them in one flit
C and D messages with data both waiting         the data slot alternates between C and D, flit by flit
credit return and consumption in one cycle      both apply; the count changes by their difference
credit return in a replayed (stale) header      ignored; only fresh headers move the record of the peer's returns
NAK arriving during a replay                    the replay restarts from the oldest flit that the NAK's header
                                                leaves unacknowledged
NAK and acknowledge in one header               the acknowledge applies first; with no flit left unacknowledged no
                                                replay starts and ``REPLAYS`` is unchanged
retrain during a replay                         the replay runs to its end and the packed flit follows it before the
                                                training period; unacknowledged flits are then dropped as at any
                                                retrain, and messages still in the ingress registers are sent after
                                                link-up
read and write of the replay stripe             cannot meet: new flits wait while a replay runs
cut-through and stored path on one class        messages leave ``fab_rx`` in the order the peer sent them
two class queue heads read together             the older message is delivered first
every pool held and flits still unresolved      the three spare stripe entries take the unresolved flits
read and write of one receive-stripe entry      cannot meet: an entry is written only while free and read only while queued
``fab_rx_x_ready`` low at a retrain or reset    valid falls and the message is dropped
APB write of a pool while RX is down            taken, subject to the sum rule; the credit returns start from it
APB write of a pool with RX up, link down       taken by the register; the credit returns keep the old pool until the next training
APB write of a pool while the link is up        refused with ``apb_pslverr``
APB read of a counter and its event             order free: the read returns the count before or after the event
``CTRL.retrain`` written while the link trains  the search restarts; a transmitter that is up sends its committed
                                                flits and drops to training; ``RETRAINS`` unchanged
retrain request during the end period           ``link_enable`` cleared or ``CTRL.retrain`` written: the end period
                                                still runs to its last word with status *ready*, then the link trains
APB access racing a link reset                  completes with ``apb_pslverr``, or completes before the reset; never both.
                                                An access whose acknowledge the APB side has seen completes with the
                                                value and verdict it was performed with; any other ends with
                                                ``apb_pslverr`` and read data 0
APB reset during a link-domain access           the access is dropped; a write whose request reached the link domain
                                                takes effect; the next access completes normally
link and APB reset together                     as a link reset
peer's ready status and its end marker          the end finishes on whichever comes first
peer's ready word away from the status position ignored
peer ready, but no end period from it           the end sends its own end period, and drops back to training 255
                                                cycles after it took the peer's ready
search starting inside the lanes' skew spread   the early lanes drop their aged detection; the search settles on
                                                the next period without a restart
marker hunt with some lane never seeing it      no retrain; the hunt ends after 80 cycles
=============================================== =================================================

Partition ports
---------------

``fsb_quad`` has the ports below. All ports other than ``phy_rx_data`` and
``rx_clk`` are on ``link_clk``. Every output is driven by a register, apart
from ``scan_out``, which is tied to zero until the chains are stitched. Numbers
in the timing column are ``link_clk`` cycles.

============================= ====== ===== ==============================================
port                          dir    width description
============================= ====== ===== ==============================================
``link_clk``                  in     1     link clock
``link_rst_n``                in     1     link reset, synchronous to ``link_clk``, active low
``rx_clk``                    in     1     receive word clock
``scan_en``, ``test_mode``    in     1     scan enable, test mode
``scan_in``, ``scan_out``     in/out 4     chains 0 to 2 on ``link_clk``, chain 3 on ``rx_clk``
``phy_rx_data``               in     64    received words of the quad's four lanes
``phy_tx_data``               out    64    transmitted words of the quad's four lanes
``rx_share``                  out    128   received share, beat 0 in [63:0], beat 1 in [127:64]
``rx_share_valid``            out    1     a whole share is on ``rx_share`` (one cycle in two while framing)
``rx_share_payload``          out    1     the share's flit-type copy; payload bits of ``rx_share`` are valid only when it is high
``rx_crc_partial``            out    32    local CRC of the share's 124 message bits, valid with ``rx_share_valid``
``rx_write_index``            in     7     receive-stripe index for the next payload share
``rx_read``                   in     1     read the receive stripe at ``rx_read_index``
``rx_read_index``             in     7     receive-stripe read index
``rx_read_data``              out    128   receive-stripe entry, beat 0 in [63:0], beat 1 in [127:64]
``rx_read_valid``             out    1     ``rx_read_data`` is valid, three cycles after ``rx_read``
``train_search``              in     1     RX training: search, align and watch markers; no framing. A search starts where it rises, so the top restarts one by holding it low for a cycle
``train_hunt``                in     1     search for the marker while up, framing continues
``train_align``               in     1     set the lanes' word offsets from their marker ages; a one-cycle pulse
``train_found``               out    1     all four lanes hold a marker detection no older than the window (in a hunt: found since the hunt began)
``train_mark``                out    1     marker at the aligned position on all four lanes
``train_ready``               out    1     status word *ready* on all four lanes after a marker
``train_end``                 out    1     end marker at the aligned position on all four lanes
``tx_data``                   in     64    transmit beat of the quad's share
``tx_valid``                  in     1     ``tx_data`` is a beat to send
``tx_payload``                in     1     the beat belongs to a payload flit
``tx_beat``                   in     1     0 for beat 0 (replay macro A), 1 for beat 1 (macro B)
``tx_store``                  in     1     write ``tx_data`` into the replay stripe at ``tx_index``
``tx_replay``                 in     1     send the replay-stripe word of ``tx_beat`` at ``tx_index``
``tx_index``                  in     8     replay-stripe index, ``seq mod 256``
``tx_train``                  in     1     send the training pattern word
``tx_train_position``         in     5     position of the word in the 32-word training period
``tx_train_status``           in     2     0 not ready, 1 ready, 2 end period
============================= ====== ===== ==============================================

Partition timing rules
~~~~~~~~~~~~~~~~~~~~~~

* Transmit. A word selected at the transmit inputs in cycle ``c`` (by
  ``tx_valid``, ``tx_replay`` or ``tx_train``) is on ``phy_tx_data`` in cycle
  ``c+3`` on all four lanes, whichever its source. In a cycle with none of the
  three, the quad sends zero. For an idle beat (``tx_valid`` high,
  ``tx_payload`` low) the quad sends the header bits ``[11:0]`` of beat 0 and
  the CRC bits ``[63:60]`` of beat 1 from ``tx_data`` and zero in the other
  bits.
* Receive. ``rx_share_valid`` is high for one cycle in two while framing, three
  cycles after the flit's last word leaves the elastic FIFO (four when the
  latest lane has bit offset 0). The header bits
  ``[11:0]`` and CRC bits ``[127:124]`` of ``rx_share`` are valid for every
  flit; the rest only when ``rx_share_payload`` is high.
* Receive stripe write. The quad writes a payload share, both beats in the same
  cycle, at the ``rx_write_index`` present at its input in the cycle after
  ``rx_share_valid`` is high at its output. The top changes ``rx_write_index``
  after each payload share, in the cycle after the share reaches its own input
  register, and presents the first index when it clears ``train_search``. An
  idle share leaves the index where it was, so an index is used up only by a
  payload flit.
* Receive stripe read. ``rx_read_data`` and ``rx_read_valid`` follow
  ``rx_read`` by three cycles (input register, macro read, output register).
* Training. ``train_align`` reaches the quads two cycles after the last
  ``train_found`` rises at a quad output. The quad starts framing with the
  word that follows the end period, if ``train_search`` is low by then.
