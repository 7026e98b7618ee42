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
``fab_rx_x_valid`` is low. ``fab_tx_x_ready`` is also low while the ingress
register of class ``x`` is full, and while its column clock gates are closed:
after an idle spell a valid opens them, and ready follows in a later cycle.

APB
~~~

APB3 on ``apb_clk``, with ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr`` (12 bits, byte address), ``apb_pwdata`` (32 bits),
``apb_prdata`` (32 bits), ``apb_pready`` and ``apb_pslverr``. Every access is
a 32-bit word; ``apb_paddr[1:0]`` is ignored.

Registers
---------

======= ============== ====== ========== ===========================================
offset  name           access reset      description
======= ============== ====== ========== ===========================================
0x000   ``ID``         RO     0x46534231 block identifier, in the APB domain
0x004   ``CTRL``       RW     0x00000001 bit 0 ``link_enable``; bit 1 ``retrain`` (write 1, reads 0)
0x008   ``STATUS``     RO     0x00000000 bit 0 RX aligned, bit 1 RX up, bit 2 TX up, bit 3 link up
0x010   ``POOL_A``     RW     25         credit pool of class A, bits [6:0]
0x014   ``POOL_B``     RW     25         class B
0x018   ``POOL_C``     RW     25         class C
0x01C   ``POOL_D``     RW     25         class D
0x020   ``POOL_E``     RW     25         class E
0x030   ``CRC_ERRORS`` RO     0          flits that failed the CRC, 16 bits, saturating
0x034   ``NAKS``       RO     0          NAKs issued, 16 bits, saturating
0x038   ``REPLAYS``    RO     0          replays started, 16 bits, saturating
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
ready*, so the pools can be written. Writing ``CTRL.retrain`` while up drops
the link to training once.

Meeting on one resource
-----------------------

=========================================== =================================================
case                                        outcome
=========================================== =================================================
two classes offered in the same cycle       both are taken; the slot arbiter orders them in one flit
C and D messages with data both waiting     round robin between C and D for the data slot
credit return and consumption in one cycle  both apply; the count changes by their difference
NAK arriving during a replay                the replay restarts from the oldest unacknowledged flit
APB write of a pool while the link trains   taken (the link is not up), subject to the sum rule
APB write of a pool while the link is up    refused with ``apb_pslverr``
APB access racing a link reset              completes with ``apb_pslverr``, or completes before the reset; never both
read and write of one receive-stripe entry  cannot meet: an entry is written only while free and read only while queued
read and write of the replay stripe         cannot meet: new flits wait while a replay runs
=========================================== =================================================

Partition ports
---------------

``fsb_quad`` has the ports below. All ports other than ``phy_rx_data`` and
``rx_clk`` are on ``link_clk``. Every output is driven by a register. Numbers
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
``train_search``              in     1     RX training: search, align and watch markers; no framing
``train_hunt``                in     1     search for the marker while up, framing continues
``train_align``               in     1     set the lanes' word offsets from their marker ages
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
