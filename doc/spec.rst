Paducah-FSB link layer specification
====================================

Paducah-FSB is the link layer of the front-side bus between the GPU die and
the CPU die of a game console. It sits between the PHY on its south edge and
the GPU fabric on its north edge, and moves one 1,024-bit flit every two cycles
in each direction at a 1.0 GHz link clock, which is 32 GB/s of data each way.
The PHY delivers one 16-bit word per lane per cycle on 32 lanes in each
direction, source-synchronous and uncoded at 16 Gb/s per lane.

The block is built on ASAP7 as eight identical lane-quad partitions
(``fsb_quad``, instances ``u_quad0`` to ``u_quad7``) in a row along the south
edge and a top (``fsb_link``) that holds the flit packer and unpacker, the CRC
combine and check, the channel crossbar, the credit and replay control and the
APB3 registers. The ports and registers are listed in the interface document
(Paducah-FSB interface, all sections). This document gives the flit format,
the link protocol, the pipeline of each unit, resets, the floorplan, clocks,
power and scan, and the derivation of the main sizes.

Message channels
----------------

Traffic follows the TileLink channel model (RocketChip architecture and
interfaces, section on TileLink). There are five message classes, each with
one valid/ready channel in each direction and a credit pool of its own:

===== ======================================== ===================
class  messages                                 data beat
===== ======================================== ===================
A      acquire and uncached requests            no
B      probe (snoop)                            no
C      release and probe response (write-back)  optional, 512 bits
D      grant and access response                optional, 512 bits
E      grant acknowledge                        no
===== ======================================== ===================

Every message has a 128-bit command. A C or D message may also carry one
512-bit data beat, flagged by its ``has_data`` bit. The link layer does not
read the command; it moves it unchanged.

Flit format
-----------

A flit is two beats. In each beat every one of the 32 lanes carries one 16-bit
word, so a flit is 2 x 32 x 16 = 1,024 bits. It holds:

* a 512-bit data slot,
* three 128-bit command slots (slot 0, 1 and 2),
* a 96-bit link header,
* a CRC-32.

Striping
~~~~~~~~

Lane ``l`` belongs to quad ``q = l/4``. Each quad carries a 128-bit share of
the flit with the same layout in every quad, so that the partitions are
identical and each 64-bit slice of the data slot stays in its own column from
the lanes to the fabric pins. Within a quad, lane ``j`` (0 to 3) is bits
``[16j+15:16j]`` of the quad's 64-bit word in each beat.

=========== ============ ===================================================
beat        share bits   contents for quad ``q``
=========== ============ ===================================================
0           [11:0]       header slice: ``hdr[12q+11:12q]``
0           [27:12]      command slot 0: ``cmd0[16q+15:16q]``
0           [43:28]      command slot 1: ``cmd1[16q+15:16q]``
0           [59:44]      command slot 2: ``cmd2[16q+15:16q]``
0           [63:60]      data: ``data[64q+3:64q]``
1           [59:0]       data: ``data[64q+63:64q+4]``
1           [63:60]      CRC: ``crc[4q+3:4q]``
=========== ============ ===================================================

Bit 0 of every header slice (``hdr[12q]``) is a copy of the flit type, so each
quad knows from its own lanes in beat 0 whether the flit is payload.

Header
~~~~~~

The header bits that are not flit-type copies form an 88-bit header word
``H``. Bit ``H[k]`` is carried as ``hdr[12*(k/11) + 1 + k%11]``, so quad 0
carries ``H[10:0]``, quad 1 ``H[21:11]`` and so on.

========== ========= ====================================================
field       H bits    meaning
========== ========= ====================================================
type        (copies)  1 payload, 0 idle; in every header slice bit 0
seq         [9:0]     sequence number of a payload flit; in an idle flit, the next one to be sent
ack         [19:10]   next sequence number that the sender's receiver expects
nak         [27:20]   count of NAKs issued by the sender's receiver
echo        [35:28]   the peer NAK count that the sender's transmitter has answered
credit_a    [43:36]   cumulative credit return of class A
credit_b    [51:44]   class B
credit_c    [59:52]   class C
credit_d    [67:60]   class D
credit_e    [75:68]   class E
slot0       [78:76]   class in command slot 0: 0 empty, 1 A, 2 B, 3 C, 4 D, 5 E
slot1       [81:79]   class in command slot 1
slot2       [84:82]   class in command slot 2
data_owner  [86:85]   0 data slot empty, 1 slot 0, 2 slot 1, 3 slot 2
reserved    [87]      0
========== ========= ====================================================

Slot class codes 6 and 7 are never sent. A flit carries at most one message of
each class; a transmitter that follows this specification never sends two.
The message that owns the data slot always has ``has_data`` set; a C or D
message without data has ``data_owner`` pointing elsewhere. The ``has_data``
bit seen at ``fab_rx_c_has_data`` and ``fab_rx_d_has_data`` is 1 exactly when
``data_owner`` names the message's slot.

CRC
~~~

The CRC-32 covers the 992 other bits of the flit in quad order. Message bit
``m[124q+i]`` is bit ``i`` of quad ``q``'s beat-0 share for ``i < 64`` and bit
``i-64`` of its beat-1 share for ``64 <= i < 124``. The CRC uses the
polynomial 0x04C11DB7 in a most-significant-bit-first shift register that
starts at zero and takes ``m[0]`` first; the transmitted ``crc`` is the final
register value XORed with 0xFFFFFFFF. Because the register starts at zero, the
CRC is linear in the message, and quad ``q``'s contribution is its own local
CRC of its 124 bits (also from zero) multiplied by the fixed 32 x 32 matrix
that advances the register over ``124*(7-q)`` zero bits. An all-zero flit
therefore has a non-zero CRC field and fails the check.

Idle flits
~~~~~~~~~~

An idle flit has type 0, a current header, every slot empty, all data and
command bits zero and a correct CRC. Idle flits are neither numbered nor
stored. In a payload flit, empty command slots and an unowned data slot may
carry any bits, which the receiver ignores. A payload flit may carry no
message; it is numbered and acknowledged like any other.

Link protocol
-------------

Each end of the link has a transmitter (TX) and a receiver (RX). The protocol
below is the same at both ends.

Sequence and acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~

* The TX numbers payload flits modulo 1,024 from 0 at link-up and keeps each
  in its replay stripe at index ``seq mod 256`` until it is acknowledged. At
  most 255 payload flits are unacknowledged; with 255 outstanding the TX sends
  idle flits.
* The RX expects sequence numbers in order. A payload flit that passes its CRC
  with ``seq`` equal to the expected number is accepted and the expected
  number advances. One with ``seq`` up to 511 behind the expected number
  (modulo 1,024) is a duplicate from a replay and is dropped without an error.
  One ahead of it is a sequence gap, which is an error.
* Every header carries ``ack``, the RX's expected sequence number. The TX
  frees every stored flit before ``ack``.

Counters and serial comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ack``, ``nak`` and the five credit returns are cumulative counters. A
receiver takes a new value only when it advances the value held, by serial
number comparison: an ``n``-bit value ``v`` advances ``u`` when
``(v - u) mod 2^n`` lies in ``[1, 2^(n-1) - 1]``. A lost idle flit therefore
loses nothing, and stale values are never taken.

Fresh headers
~~~~~~~~~~~~~

A replay resends stored flits unchanged, header and CRC included, so a
replayed header can be many flits old. An acknowledge or credit return that old
could compare as advanced after its counter wraps. A header is therefore
*fresh* when its flit is idle (idle flits are never replayed) or its ``echo``
equals the receiving end's own current NAK count (it was built after the peer
saw the latest NAK). The RX takes ``ack`` and the credit returns only from
fresh headers that pass the CRC. It takes ``nak`` from every header that
passes the CRC, in every state, so that two crossing errors cannot leave both
ends deaf to each other's NAK.

NAK and discard
~~~~~~~~~~~~~~~

* An *error* is a flit that fails its CRC or a payload flit with a sequence
  gap.
* On an error while not discarding, the RX enters the discard state and
  increments its NAK count, which every later header carries.
* In the discard state the RX drops the payload of every flit until the
  expected sequence number passes, and then leaves the state. Headers are
  still taken as above.
* An idle flit's ``seq`` is the number that the TX will give the next flit it
  sends (during a replay, the next replayed flit). An idle flit that passes
  its CRC with ``seq`` ahead of the expected number shows that payload was
  lost, and is a sequence gap. One with ``seq`` equal to the expected number
  shows that nothing is missing, and ends the discard state. One with ``seq``
  up to 511 behind the expected number is neither an error nor the end of the
  discard state.
* The NAK is *answered* once a header that passes the CRC carries ``echo``
  equal to the RX's NAK count. An error in the discard state after the NAK was
  answered increments the NAK count again. A flit whose echo answers the NAK
  and that is itself an error counts as an error after the answer.
* Eight NAKs within one discard state drop the end back to training.

Replay
~~~~~~

* When the TX sees the peer's ``nak`` advance, it sets ``echo`` to that value
  and, after the current flit, replays unchanged every flit that the same
  header leaves unacknowledged, from the oldest. The header's acknowledge, when
  it is taken, applies first, so a NAK whose header acknowledges every stored
  flit starts no replay (and ends a replay that is running), and the next
  flit carries the new ``echo``. A new NAK during a replay restarts it in the
  same way.
* During a replay the TX inserts an idle flit with a fresh header after every
  16 replayed flits (a restarted replay counts afresh), so that the other direction keeps receiving acknowledges
  and credits. New payload flits wait while a replay runs.

Credits
~~~~~~~

* Credits are counted in messages, one pool per class. The pools belong to the
  receiver, which sets them by APB while the link is down. Their total is at
  most 125 (see `Receive stripe reserve`_).
* The RX's credit-return counter of a class starts at the class's pool size
  in force when the RX comes up, and increments for every message of the class delivered at the
  fabric port (valid and ready high at a clock edge).
* The TX starts with zero credits and its record of the peer's returns at
  zero, so the first fresh header built after the peer's RX came up gives it the
  peer's pool sizes. Each message
  sent uses one credit of its class; a message is sent only with a credit.

Training
~~~~~~~~

The link comes up by training. In training the TX sends the same 32-word
period on every lane:

======== ============ ===============================================
position  word         meaning
======== ============ ===============================================
0         0x7FFE       marker (0x3FFE in the last period: end marker)
1         status       0x0000 not ready, 0x5555 ready
2 to 31   0x0000       filler
======== ============ ===============================================

Bit 0 of each word is sent first on the lane. The marker holds the only run of
fourteen ones in the pattern, so it is found at one bit position in any 32-bit
window. The marker pattern fails the flit CRC at every beat alignment (checked
by the testbench's peer model).

The period is longer than twice the largest skew that the deskew window can
take (``DESKEW_WORDS`` words, at most 12), so lanes that hold detections inside
the window at the same time hold markers of the same period. A search can start
in the middle of the lanes' skew spread, with the early lanes' marker already
gone. A lane whose detection grows older than the window then drops it and takes
its next marker, so the search settles within two periods without a restart.
With a 16-word period a skew above 7 words could line the lanes up a whole
period apart.

The largest skew the link takes is ``DESKEW_WORDS - 2`` whole words plus any
bit offset between the earliest and the latest lane's marker start, 175 bits at
``DESKEW_WORDS`` 12, counted between the lanes' marker starts, each on its own
``rx_clk_q``. Any phase between the receive clocks comes on top. A single search can settle on a wrong alignment when the
marker reaches the pins within a cycle of the FIFO's start; the confirmation
step then restarts the search.

1. After reset, or when training is entered, the RX searches for the marker on
   every lane at every bit position. When all 32 lanes have found it, every
   lane's word offset is set so that all lanes line up with the latest one.
   The alignment is confirmed when the next marker appears on all lanes in the
   same cycle; otherwise the search starts again. Between alignment and the end
   marker, a marker or end marker seen on some lanes only restarts the search.
2. The TX sends status *not ready* until its own RX is aligned, and *ready*
   after that.
3. When its RX is aligned and has seen status *ready* on all lanes, the TX
   completes the current period, sends one period with the end marker and
   status *ready*, and then sends flits, idle flits first. The TX is up from
   its first flit. Whatever drops the end back to training during its end
   period (``CTRL.link_enable`` cleared, a retrain request), the period still
   runs to its last word with status *ready* and the end drops to training
   after it. Only a link reset cuts it short.
4. The RX is up when it has seen the end marker on all lanes; the first flit's
   beat 0 follows the end period. If the link is not up 255 cycles after the
   end took the peer's *ready*, it restarts training, since a peer that reset
   after it was seen ready never sends its end period.
5. The TX clears its link state when it leaves training (next sequence 0,
   replay stripe empty, credits 0, records of the peer's counters 0, ``echo``
   0). The RX holds its link state cleared while it is down (expected
   sequence 0, NAK count 0, receive stripe and class queues empty, egress buffers empty,
   credit-return counters at the pool sizes).

From its first flit until its RX is up, the TX sends 0 as acknowledge, NAK
count and credit returns in every header. Only headers built after its RX came
up carry the RX's counters, which then count from their cleared values. The
RX's acknowledge and NAK count are already 0 while it is down, and the credit
returns, which follow the pools until RX is up, are held back. An end that
keeps this rule therefore never sends its last session's counters after
training, nor a credit return that a pool write can still change, whatever
the channel between the dies. The records are still 0 while the peer's
headers carry 0, so these headers move nothing, and every value that the
records take comes from the peer's new session.

The records of the peer's counters also stay at 0 for two training periods
after the TX's first flit, and no header decoded before that counts. A peer
that sends its last session's counters until its RX is up breaks the rule
above, and the hold keeps such a header out when its last word reaches our
pins up to about 80 cycles after our end marker left them (measured in the
testbench). A NAK count taken from such a header would hide the peer's next
NAKs, which count from 0 again.

An end drops back to training after link reset, after eight NAKs within one
discard state (above), when ``CTRL.link_enable`` is cleared or ``CTRL.retrain`` is written,
and when it sees the peer train again. Because the lanes are uncoded, payload
can match the marker, so the marker search does not run while the link is up.
After four flits in a row fail the CRC, the training logic is clocked again
and searches for the marker; if every lane finds it within 80 cycles (two and a
half training periods, enough for a lane to drop a stale detection and take
the next marker), the end drops to training, and otherwise the search stops. Every further four failing
flits in a row start another search, so a peer that stays silent for a long
time and then trains is still found. A peer that retrains sends
markers, which fail the CRC, so the search is started.

When an end drops to training while its TX sends flits, the TX commits no new
message and takes no NAK, acknowledge or credit return. A replay that is
running goes on to its end without restarts, the packed flit follows it, and
the training words start at the word after the last beat 1, at an even
position of the word counter. Headers built meanwhile repeat the acknowledge,
NAK count and credit returns of the last header before the drop, because the
RX's counters read 0 once it is down, and a 0 can advance a record that has
passed half its range (a credit record of 200 taken back to 0 would give the
peer 56 credits that it does not hold). Behind a replay of
255 flits the drop can wait about 540 cycles.

Messages lost at a retrain
~~~~~~~~~~~~~~~~~~~~~~~~~~

Messages accepted at a ``fab_tx`` port wait in the ingress registers until
the slot arbiter commits them to a flit. At a retrain the TX sends every
committed flit whole before its training period and commits nothing after the
drop (see `Training`_), so messages still in the ingress registers are sent
after link-up and no message taken at ``fab_tx`` is dropped unsent. Only a link
reset drops messages in the ingress registers. The first word after the last
flit at ``phy_tx_data`` belongs to the training period, which continues from
the transmitter's word counter, so the marker itself can follow up to 31 words
later. Messages in the replay stripe and in the receive stripe, class queues
and egress buffers are dropped. A message that was sent but not acknowledged
before the retrain, in a flit sent while the end dropped to training too, may
or may not have been delivered by the peer. Per class, the messages delivered at ``fab_rx`` are
therefore always a subsequence of those sent, in order, without duplicates,
with gaps only at a retrain.

Receive stripe reserve
~~~~~~~~~~~~~~~~~~~~~~

The receive stripe holds 128 entries. Each payload share is written
speculatively at an index that the top hands out two cycles before beat 0, so
three flits are unresolved between hand-out and CRC verdict. Every occupied
entry holds at least one undelivered message, and every undelivered message
holds a credit, so with the pools at 125 at most 125 entries are occupied and
three remain for unresolved flits. A pool write that takes the total above 125
completes with ``PSLVERR`` and changes nothing.

Top blocks
----------

The top is split into four blocks beside the eight quads and the reset
synchronizers. Inside the top, ``link_reset_n`` is the synchronized link
reset (synchronous, active low) that also drives every quad's
``link_rst_n``. Buses to and from the quads hold quad ``q`` in slice ``q``
(``quad_rx_share[128q+127:128q]`` and so on); single-bit controls are
broadcast to all quads.

``fsb_tx``
    Ingress registers, credit counters, slot arbiter, header builder, packer,
    transmit CRC and replay controller. It drives every quad transmit input
    (``quad_tx_*``), and sends the training pattern while ``train_send`` is
    high, with ``train_status`` as status. While ``train_finish`` is high it
    completes the current period, sends the end period, clears its link state,
    sends flits and raises ``tx_up``. It takes ``peer_ack``, ``peer_nak``,
    ``peer_credit`` (the peer's counters as last taken) and ``local_ack``,
    ``local_nak``, ``local_credit`` (this end's receiver counters, for the
    headers) from ``fsb_rx``, and starts a replay when ``peer_nak`` advances
    and the acknowledge of the same header leaves a flit unacknowledged
    (``replay_started`` pulses once for each replay started or restarted).
    It raises ``records_open`` two training periods after its first flit and
    drops it when it leaves.

``fsb_rx``
    CRC combine and check, header decode, sequence, NAK and discard logic,
    receive-stripe free list, class queues, stored-path reads, slot select,
    egress buffers and credit-return counters. While ``rx_enable`` is low its
    link state is held cleared and ``local_credit`` reads 0 (``rx_enable``
    rises in the cycle in which the RX comes up, ``STATUS`` bit 1, and falls
    when the end drops to training), and while
    ``records_open`` is low its records of the peer's counters are held at 0. It reports ``crc_error``, ``nak_issued``,
    ``hunt_request`` (four flits in a row failed the CRC) and
    ``retrain_request`` (eight NAKs within one discard state) as one-cycle
    pulses.

``fsb_train``
    The link training state machine. It drives the quads' ``train_search``,
    ``train_hunt`` and ``train_align``, reads their ``train_found``,
    ``train_mark``, ``train_ready`` and ``train_end``, and drives
    ``train_send``, ``train_status``, ``train_finish`` and ``rx_enable``.

``fsb_apb``
    The APB3 slave, the ``ID`` register in the APB domain, the link-domain
    registers and the request and acknowledge handshake between the domains.

Counter values between ``fsb_rx`` and ``fsb_tx`` are buses of their natural
width: ``peer_ack`` and ``local_ack`` 10 bits, ``peer_nak`` and ``local_nak``
8 bits, ``peer_credit`` and ``local_credit`` 40 bits (class A in [7:0] up to
class E in [39:32]). Pools from ``fsb_apb`` are ``pool`` (35 bits, 7 per
class, A lowest) and are only written while the link is down.

Latency
-------

Receive latency counts from the link-clock cycle in which the flit's last word
leaves the elastic FIFO (cycle 0) to the cycle in which the channel's valid
rises, with the channel ready and its class queue empty. The bound is 10.

===== ==========================================================
cycle stage
===== ==========================================================
1     deskew word select
2     bit select
3     CRC partial complete, share registered at the quad outputs
4     top input registers in each column and at the centre
5     CRC combine and check, header decode (a NAK is accepted here)
6     slot select in each column
7     egress register, valid
===== ==========================================================

Replay latency counts from the cycle in which the receive side accepts a NAK
(cycle 5 above) to the cycle in which the first replayed word is at
``phy_tx_data``. The bound is 8. The controller waits for the current flit's
second beat (at most 1), registers the start index (1), the index crosses to
the quads (1), the macro is read (1), and the word passes the transmit mux into
the output register (1), which gives 5 in the plan. The design takes 6 or 7:
``peer_nak`` is registered once more in the receive block (it changes in cycle
6), and a payload flit that was planned before the NAK became visible still
leaves whole, because the next flit's messages are already packed.

When the latest lane has bit offset 0, its bit select takes the whole word
from the older of its two window registers, which adds one cycle: the valid
then rises in cycle 8.

The testbench sees only the pins. It measures both latencies there and
subtracts the latency ahead of each reference point: ``FRONT_CYCLES``, six
link cycles from a word at ``phy_rx_data`` to its exit from the elastic FIFO at
the trained fill (the input register, the FIFO write, the two-flop pointer
synchronizer and the read register; confirmed by a unit-level test), and for
replay also the five cycles to NAK acceptance. Because ``rx_clk`` is
mesochronous, a real part can take a seventh cycle where the synchronizer
resolves late; the simulation has no such case.

Elastic FIFO
------------

The FIFO is 64 bits wide and eight entries deep, with Gray-coded pointers and
two-flop synchronizers. The read side starts when it sees two words through
the synchronizer, which puts the true fill near four, and then reads every
cycle. The read side recentres at every start of a search. Because the clocks
are mesochronous the fill does not drift, and four entries of margin cover
phase movement of the PHY clock of several cycles either way.

Top block ports
~~~~~~~~~~~~~~~

Every top block has ``link_clk``, ``link_reset_n`` and ``test_mode`` (clock
gate test enable). ``fsb_apb`` also has ``apb_clk`` and ``apb_reset_n``.

.. list-table::
   :header-rows: 1
   :widths: 12 52 10 26

   * - block
     - port
     - direction
     - width
   * - fsb_tx
     - ``fab_tx_*`` (all five classes)
     - in/out
     - as at the top level
   * - fsb_tx
     - ``quad_tx_data``
     - out
     - 512
   * - fsb_tx
     - ``quad_tx_valid``, ``quad_tx_payload``, ``quad_tx_beat``, ``quad_tx_store``, ``quad_tx_replay``, ``quad_tx_train``
     - out
     - 1 each
   * - fsb_tx
     - ``quad_tx_index``
     - out
     - 8
   * - fsb_tx
     - ``quad_tx_train_position``
     - out
     - 5
   * - fsb_tx
     - ``quad_tx_train_status``
     - out
     - 2
   * - fsb_tx
     - ``train_send``, ``train_finish``
     - in
     - 1 each
   * - fsb_tx
     - ``train_status``
     - in
     - 2
   * - fsb_tx
     - ``tx_up``, ``replay_started``
     - out
     - 1 each
   * - fsb_tx
     - ``peer_ack``, ``local_ack``
     - in
     - 10
   * - fsb_tx
     - ``peer_nak``, ``local_nak``
     - in
     - 8
   * - fsb_tx
     - ``peer_credit``, ``local_credit``
     - in
     - 40
   * - fsb_rx
     - ``quad_rx_share``, ``quad_rx_read_data``
     - in
     - 1024 each
   * - fsb_rx
     - ``quad_rx_share_valid``, ``quad_rx_share_payload``, ``quad_rx_read_valid``
     - in
     - 8 each
   * - fsb_rx
     - ``quad_rx_crc_partial``
     - in
     - 256
   * - fsb_rx
     - ``quad_rx_write_index``, ``quad_rx_read_index``
     - out
     - 7 each
   * - fsb_rx
     - ``quad_rx_read``
     - out
     - 1
   * - fsb_rx
     - ``fab_rx_*`` (all five classes)
     - in/out
     - as at the top level
   * - fsb_rx
     - ``rx_enable``
     - in
     - 1
   * - fsb_rx
     - ``pool``
     - in
     - 35
   * - fsb_rx
     - ``peer_ack``, ``local_ack``
     - out
     - 10
   * - fsb_rx
     - ``peer_nak``, ``local_nak``
     - out
     - 8
   * - fsb_rx
     - ``peer_credit``, ``local_credit``
     - out
     - 40
   * - fsb_rx
     - ``crc_error``, ``nak_issued``, ``hunt_request``, ``retrain_request``
     - out
     - 1 each
   * - fsb_train
     - ``quad_train_found``, ``quad_train_mark``, ``quad_train_ready``, ``quad_train_end``
     - in
     - 8 each
   * - fsb_train
     - ``train_search``, ``train_hunt``, ``train_align``
     - out
     - 1 each
   * - fsb_train
     - ``train_send``, ``train_finish``, ``rx_enable``
     - out
     - 1 each
   * - fsb_train
     - ``train_status``
     - out
     - 2
   * - fsb_train
     - ``tx_up``, ``hunt_request``, ``retrain_request``, ``link_enable``, ``retrain``
     - in
     - 1 each
   * - fsb_train
     - ``rx_aligned``, ``rx_up``, ``link_up``, ``retrain_count``
     - out
     - 1 each
   * - fsb_apb
     - ``apb_psel`` .. ``apb_pslverr``
     - in/out
     - as at the top level
   * - fsb_apb
     - ``link_enable``, ``retrain``
     - out
     - 1 each
   * - fsb_apb
     - ``pool``
     - out
     - 35
   * - fsb_apb
     - ``rx_aligned``, ``rx_up``, ``tx_up``, ``link_up``
     - in
     - 1 each
   * - fsb_apb
     - ``crc_error``, ``nak_issued``, ``replay_started``, ``retrain_count``
     - in
     - 1 each

``retrain`` and the event inputs of ``fsb_apb`` are one-cycle pulses on
``link_clk``. ``quad_tx_*`` and ``quad_rx_write_index``, ``quad_rx_read`` and
``quad_rx_read_index`` are driven from registers, and the quad's timing rules
(Paducah-FSB interface, section Partition timing rules) count from the cycle
after those registers load.

Resets
------

Each reset is asynchronous at its pin and released through a two-flop
synchronizer in its own clock. Every other register has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. Every reset forces every
clock-gate enable on, so that the synchronous reset reaches the registers
behind a gate.

=============== ========== ==================================================
reset           minimum    clocks that must run
=============== ========== ==================================================
``link_rst_n``  50 ns      ``link_clk``, every ``rx_clk_q`` and ``apb_clk``
``apb_rst_n``   30 ns      ``apb_clk`` and ``link_clk``
=============== ========== ==================================================

The link reset's length is set by the APB handshake, not by the link domain.
The link domain is reset within three cycles of the pin (synchronizer, one
registered copy per quad, forced gate enable), and each quad's ``rx_clk``
side follows within a few ``rx_clk`` cycles. The APB side sees the link reset
through two ``apb_clk`` flops, up to 30 ns after the pin, then completes any
waiting link-domain access with ``PSLVERR`` and drops its request by 40 ns, and
the link side sees the request low about two link cycles later. With 50 ns the
link side leaves reset only after the request has fallen, so a write that
reports an error never changes a register. The link side also resets its
request edge detector to "request already seen", so a request that is still
high at release is never taken. The link side's response registers (read data
and error) have no reset and load only when an access is performed, so an
access whose acknowledge the APB side sees, even in the few ``apb_clk`` edges
after a link reset has cleared it, completes with the value and verdict it
was performed with. A write performed in the last link cycles before the reset
whose acknowledge the APB side does not see ends with ``PSLVERR``, and the
reset undoes its effect.

A link reset alone returns every link-domain register to its reset value and
drops the link to training. The peer sees markers that fail the CRC, hunts,
finds them and retrains, so both ends come up again with cleared link state
(see `Messages lost at a retrain`_). While the link domain is in reset, every
``fab_tx_x_ready`` and ``fab_rx_x_valid`` is low, and link-domain APB
accesses complete with ``PSLVERR``. The APB side's view of the link reset lags
the pin by up to 40 ns after release, and accesses in that time still see the
error. ``ID`` stays readable.

An APB reset alone drops the transfer in flight. An access may start in the
first ``apb_clk`` cycle after ``apb_rst_n`` rises: the slave starts an access
on ``apb_psel`` alone, so a setup phase that falls inside the synchronizer's
release is still taken when the slave leaves reset. A write whose request had
already reached the link side takes effect; software cannot see the result,
because the APB side has no record of it. The link is not affected. The link
side's acknowledge, left high by the dropped request, falls within five link
cycles, and the APB side starts no new request until it reads it low.

Both resets together behave as the link reset.

Receive delivery
----------------

Every message of a flit that passes its checks gets an egress entry of its
class, handed out in message order. Each egress buffer holds six entries per
class in every column. An entry is reserved when a message is chosen for
cut-through or when a stripe read is issued for it, and is freed when the
fabric takes the message. The stored path reads one stripe entry a cycle, the
oldest queue head first, and that read serves every class whose queue head
lies in the entry. Its loop, from the read decision to the reserved entry
being free again, is six cycles, so six entries let one class drain at one
message a cycle against at most one every two cycles arriving.

A message cuts through, from the column's input register straight into its
egress entry, once every older message of its class holds an egress entry,
except in a cycle when a stored read of its class lands, because each buffer
takes one write a cycle. The fabric sees the buffer's entries strictly in
order, so a cut-through message can never overtake a stored one of its class.
The plan's stricter rule (cut through only with nothing queued and nothing in
flight) never let a class that receives a message in every flit return to
cut-through after a stall.

A stripe entry is freed when the last of its messages has been read into an
egress entry, or at the verdict if the flit was idle, failed, a duplicate or
discarded, or if all its messages cut through.

Transmit slot placement
-----------------------

The chosen messages of a flit go into the command slots in class order, and
slot ``s`` holds only classes ``s`` to ``s+2`` (class codes A=1 to E=5), so a
lone D message goes in slot 1 and a lone E message in slot 2. A receiver
accepts any class in any command slot. A NAK with nothing unacknowledged starts no replay; the
next flit carries the new ``echo``.

Floorplan
---------

Both levels follow the data, which enters from the PHY on the south edge and
leaves for the fabric on the north edge. Each quad carries a 128-bit
column from its lanes to its fabric pins (see `Striping`_), so only the
header, CRC, flag, training and control signals run along the row.

Quad
~~~~

The quad is twice as tall as wide. Its core was sized at RTL freeze for the
synthesized cells and memories at a starting utilization of 54%, with the
width rounded to 1.08 um steps so that the height is a whole number of row
pairs, and that outline is now fixed (die area at most 6,310 um2). The margin
above and below is twice the side margin, so the die is exactly 2:1 too.

============================ ==================================================
item                         figure
============================ ==================================================
cell and memory area         3,112 um2
core area at 54%             5,763 um2, 53.7 um wide at 2:1, rounded to 54.00 um
core, utilization            54.00 x 108.00 um, 53.4%
die (margins 1.08, 2.16 um)  56.16 x 112.32 um
============================ ==================================================

The lane logic (FIFO, deskew windows, framing, CRC partials and the transmit
output register) is placed in the southern third, by the PHY pins, with no
region constraint. The four memories stand flush with the west and east core
edges in the northern two thirds, the replay stripe (``fakeram_256x64``,
42 um tall) against the north edge and the receive stripe
(``fakeregfile_128x64``, 33.6 um) under it. Their pins are on M4 along their
west edge, so the west copies are mirrored (``MY``) to face the centre channel
like the east ones. Note that the stack is 75.6 um tall, so it reaches
3.7 um into the southern third. We kept the utilization and aspect ratio
rather than grow the core by about 5%.

The east memories are moved west from the core's edge one site at a time
until no M5 track (0.012 um plus a multiple of 0.048 um) lies less than
0.03 um inside their west edge. A via on such a track meets the ends of the M4
pins, and with a track 6 nm inside, routing ended with 342 violations.

Rows are cut 1.08 um beside each memory and 0.54 um above and below it, and a
soft blockage 2.16 um deep in front of each pin edge leaves that room to the
buffers on the memory nets. All pins are on M5 tracks. Signals route on M2 to
M6 and clocks on M4 to M6, because M7 and above belong to the top.

====== ====== ========= ======================================================
edge   pins   spacing   order, west to east
====== ====== ========= ======================================================
south  129    0.42 um   lane by lane, received bits before transmitted bits,
                        ``rx_clk`` between lanes 1 and 2
north  410    0.132 um  beat 0 of the shares over the west memories, then
                        receive, training and scan ports, ``link_clk``,
                        transmit ports, and beat 1 over the east memories
====== ====== ========= ======================================================

Top
~~~

The eight quads stand in a row along the south edge, ``u_quad0`` at the west,
at a stride rounded up to the M5 pitch so that their pins stay on tracks. The
4.32 um channels have no rows, since a cell there would sit far below its band.

The quads stand 3.24 um (12 rows) above the core's south edge, and their
1.08 um row halo leaves eight full-width rows under them. Each PHY data pin
lies directly under its quad's pin, and its one ``BUFx2`` is fixed at the
nearest free site above it, in the second row for even bits and the third for
odd bits. A soft blockage keeps other cells out of these rows. Each
``rx_clk_q`` pin lies under its quad's ``rx_clk`` pin and has no buffer.

The band of top logic above the row takes the larger of two heights, rounded
up to 2.16 um (eight rows). One puts the nets along the row on half the tracks
of M4 and M6 (18.2 per um). These are the nets that join quads of both halves
and the header, CRC, flag and training bits of each quad. The other holds the
top's cells, each flop at its scan flop's size, at 50% utilization. The cells
decide it.

============================ ==================================================
item                         figure
============================ ==================================================
stride, channel              60.48 um, 4.32 um
core width                   7 x 60.48 + 56.16 = 479.52 um
nets along the row           610, which need 33.5 um
top cells with scan flops    14,723 um2, which need 61.4 um
band                         62.64 um
core height                  3.24 + 112.32 + 1.08 (halo) + 62.64 = 179.28 um
die (margin 2.16 um)         483.84 x 183.60 um
============================ ==================================================

This outline was fixed at RTL freeze (die area 88,833 um2, at most 88,900),
and the floorplan script now checks that the row and the band still fit it
instead of sizing it again.

After repair 1,040 to 1,196 nets cross the centre of the row, so placement
aims its routability at 90% of the tracks to relieve the band's foot there.

``link_clk`` enters on the south edge at the die's centre, in the channel
between quads 3 and 4. On the north edge each column's fabric pins (416 at
0.135 um) lie over their quad and the 24 handshakes over the centre channel.
The west edge holds the scan pins, ``scan_en``, ``test_mode``, both resets,
``apb_clk`` and the APB ports on M4. Signals route on M2 to M7 and clocks from
M4, and M8 and M9 carry power. Over the quads only M7 is free, so the nets
along the row have to find their tracks in the band.

Clocks
------

All trees use LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``) like the flops,
and gates are never cloned. Clock wires are estimated at M5's resistance,
since the platform's price of about three times that overbuffers the tree.
The quad's tree is built to a skew bound of 30 ps, the port registers'
window in the timing constraints document (section Partition port budgets).
The top's is built to 50 ps, because its tree builder keeps about 60 ps back
for legalizing and routing and, under 30 ps, padded the always-running
branches above the clock gates with buffers that also run at idle. Flat
timing across both levels holds the interface to the quads on the routed
trees.

In the quad, ``link_clk`` enters at the centre of the north edge. It splits
into an ungated branch and four gated ones, each headed by one branch gate:
the replay stripe and its control (``u_replay_branch_gate``), the receive
stripe and its control (``u_receive_branch_gate``), the wide registers of the
top interface (``u_wide_branch_gate``, the payload bits of the received share
and of the transmit path), and training (``u_training_branch_gate``, the
receive and transmit sides). The four are placed in a row right under the pin
and held there, so a closed branch also stops its share of the tree. The 15
finer gates of these branches hang below their branch gate, whose enable is
the union of theirs. The ungated branch serves the lane paths (each lane's
gate with its 12 slot gates and select gate, the window write counter, CRC
partial, header and CRC bits of the transmit output register) and the idle
framing, which takes the header and CRC bits of each flit. The lane gates
stay with their registers. The memories' clock pins sit on their stripe's
gated branch like any register, at 184 to 223 ps against the registers' 173
to 232 ps (measured before the branch gates were merged).

``rx_clk`` enters on the south edge between lanes 1 and 2 and stays in the
southern third, where it clocks the input register's four lane gates, the
write pointer and the FIFO's 32 entry gates. Each input register gate drives
its 16 flops with no buffer between, since the tree builder would otherwise
hang a subtree below it and bring the gate's clock, where its enable from the
PHY input is checked, that much earlier than its flops'. The PHY launches
each word as ``rx_clk`` reaches the pin, so the quad delays each
``phy_rx_data`` bit by the insertion delay of its own ``rx_clk`` tree (the
timing constraints document, section Partition port budgets). The quad's timing view then shows a hold requirement of -95 ps
on these pins at the fast corner, so the top has nothing to meet there.

At the top, the channel has no rows, so the first ``link_clk`` buffer stands
at the foot of the band, about 119 um above the pin. The tree drives the 1,154
gates of the column slices, receive store and egress buffers, 972 ungated
registers and the quads' ``link_clk`` pins, which it reaches earlier by each
quad's insertion delay as read from the quad's timing view. Only the root's
nets get double spacing, since the band is short of tracks along the row.
``apb_clk`` enters on the west edge and reaches only the APB block, and each
``rx_clk_q`` is kept as a plain wire to its quad.

The quad's figures are the tree builder's own, from the run record Quad idle
power, and the top's from the run record Top clock trees (before the PHY port
rows), at the slow corner. The top's 16.7 ps leaves out routing and derates,
with which the timer puts its registers up to 94.2 ps apart, and it predates
the top's 1,181 gates. The quad's branch gates sit one or two buffers below
the pin, and every register under a finer gate or a lane's select gate has
two gates above it, which is why its ``link_clk`` latency is longer than
before.

================= ======== =================================== ======= ==============
tree              buffers  sinks                               skew    latency
================= ======== =================================== ======= ==============
quad ``link_clk`` 171      4 branch gates, 4 lane gates,       15.1 ps 235.0-250.1 ps
                           ungated registers
quad ``rx_clk``   59       input, pointer, 32 entry gates      5.2 ps  140.9-146.2 ps
top ``link_clk``  2,578    1,154 gates, 972 registers, 8 quads 16.7 ps 251.9-489.0 ps
                           (173.6-211.4 ps inside)
top ``apb_clk``   15       55 registers                                189.5-190.8 ps
top ``rx_clk_q``  0        one quad pin                                11.0 ps
================= ======== =================================== ======= ==============

These figures predate the input register's lane gates, which now stand
between the ``rx_clk`` tree and the input register. The metrics document
(section Clock insertion delay and skew) gives the insertion and skew of every clock over
both levels in release 1.1.

Power and scan
--------------

The quad has 114 clock gates and the top 1,181. In the quad, the four branch
gates (see `Clocks`_) have 15 finer gates below them, each lane has a lane
gate with its 12 slot gates and its select gate below it, the FIFO has four
input register gates and 32 entry gates, one for each entry and lane, and the
receive CRC has three gates for its beat copies. A reset forces all gate enables on
(see `Resets`_), and ``test_mode`` holds all gates open. At idle the quad's
payload gates stay closed, because they open only from the quad's copy of the
flit type in beat 0.

The lanes are also gated by their content. A lane's part of the FIFO's input
register, of a FIFO entry and of a deskew slot is written only when the
incoming word or the word it holds is non-zero. A lane whose words have been zero for ``DESKEW_WORDS + 3`` link
cycles holds zeros in every slot and in its current, previous and aligned
registers, so its lane gate stops them together with the slot gates. The
first non-zero word opens its own slot in the cycle it arrives and the select
registers from the next cycle, the first in which it can reach them, so every
output stays the same cycle for cycle. In idle flits lanes 1 and 2 carry only
zeros and go quiet. Lanes 0 and 3 carry the header and CRC bits, and because
the FIFO and the window both have an even depth, each of their entries and
slots always takes the same beat, so those of the all-zero beat stay closed
as well.

The receive CRC's two tap matrices would still toggle at idle, because the
aligned word alternates between the header bits of beat 0 in lane 0 and the
CRC bits of beat 1 in lane 3. Each matrix therefore reads those two lanes from
a copy of its own beat (lanes 0 and 3 for beat 0, lane 0 for beat 1; the CRC
bits are not message bits). A copy is loaded from the bit select's output at
the edge into its beat, and only where the lane's word differs from the copy,
so in its beat it always equals the aligned word and the partial is the same
cycle for cycle. The other lanes hold zeros in both beats of an idle flit and
feed the matrices directly. While idle flits repeat, neither matrix nor any
copy changes.

What is set in training is clocked only in training: each lane's word lag and
the four copies of its bit offset, the marker records and the quad's training
state. A lane reads the slot that lies its lag behind the quad's window write
counter, so no per-lane index counts at idle. The marker comparators of the
lanes and the quad's pattern comparators see zeros outside training, so they
do not toggle with the data either.

Registers that stay clocked at idle, in one quad:

========================================= ======= ================================
registers                                 flops   clocked
========================================= ======= ================================
``rx_clk`` input register, lanes 0 and 3  32      every ``rx_clk`` cycle
FIFO write pointer, reset synchronizer    8       every ``rx_clk`` cycle
FIFO entry parts of lanes 0 and 3         16      each lane in its non-zero beat
FIFO read side, reset register            11      every cycle
window write counter                      4       every cycle
zero counters of lanes 0 and 3            8       every cycle
slots of lanes 0 and 3                    16      each lane in its non-zero beat
current, previous, aligned, lanes 0 and 3 96      every cycle
framing, header and CRC bits, share flags 26      every cycle
receive CRC partial                       32      every cycle
training request registers                3       every cycle
transmit input, edge and send registers   61      every cycle
========================================= ======= ================================

That is about 313 of the quad's 2,440 flops in each cycle. Where a quad's
idle header bits are all zero, lane 0 goes quiet as well.

In the top, root gates sit above groups of gates that are mostly closed
together, so that the tree below them stops as well. One covers the receive
store's class queues and entry table, one each receive column's egress
buffers and one each transmit column's nine gates. A root gate is open
whenever any gate below it can open, so no register sees a different clock
edge. The store's root gate takes a flag registered a cycle ahead from the
queues' fill and the messages joining them, because the read decision comes
too late in the cycle for a gate near the root. It stays closed at idle and
while every message cuts through. A receive column loads its header and CRC
bits only with a share, idle flits included, and the sequence and NAK state
is clocked only for checked flits.

Idle power budget
~~~~~~~~~~~~~~~~~

The target for idle power is 18% of full-load power at most, both as
``make metrics-power`` measures them (standard cells, typical corner, the
bench's idle and sustained windows). With 76.0 mW at load that allows
13.7 mW. The budget below keeps 0.9 mW of it in reserve. A lane counts as
active at idle when its idle words are not all zero, which is lane 3 of every
quad and lane 0 of a quad whose idle header bits change, 12 of the 32 lanes
in the bench's idle run. Quiet lanes are budgeted at nothing.

====================================================== =========== ============
part                                                   budget      measured
====================================================== =========== ============
one active lane (FIFO parts, slots, select registers,  0.15 mW     0.31 mW
its zero counter and its tree below the lane gate)
one quad's clock trees above the lane and entry gates  0.25 mW     0.26 mW
rest of one quad (input register, CRC partial,         0.67 mW     0.55 mW
framing, transmit output, FIFO pointers, gates)
eight quads                                            9.2 mW      10.23 mW
top                                                    3.6 mW      3.32 mW
reserve                                                0.9 mW
**total**                                              **13.7 mW** **13.55 mW**
====================================================== =========== ============

The measured column is from the run record Combined idle power change, where
the whole ratio is 17.8%, so the target is met. The active lanes still take
twice their share, and the rest of each quad and the top make up for it. The
metrics document (Own checks of the targets, section Results) tabulates the
flops clocked at idle.

Power grid
~~~~~~~~~~

Every layer from M5 up joins only its neighbours, because a via stack over two
layers leaves pads wider than M6 and M7 allow. V6 and above use a wider cut
pitch, since the default via arrays there break the cut spacing rules. Sizes
are in um.

===== ========== ===== ======= ===== ==============================================
level layer      width spacing pitch joined to
===== ========== ===== ======= ===== ==============================================
both  M1, M2     0.018         0.54  each other, M2 to M5
both  M5         0.12  0.072   4.32  M2, M6 and the memories' M4 bars (quad)
quad  M6 (pins)  0.288 0.096   4.32  M5 and the top's M7 straps
top   M6         0.288 0.096   10.8  M5, M7 (V6 cut pitch 0.08)
top   M7         0.544 1.0     10.8  M6, M8 and the quads' M6 pins
top   M8         1.6   1.1     5.4   M7 (V7 cut pitch 0.114), M9
top   M9 (pins)  1.6   1.1     5.4   M8 (V8 cut pitch 0.114), bumps
===== ========== ===== ======= ===== ==============================================

The IR drop is split between the levels, at most 1% in a quad and 2% at the
top on each rail. No bump plan is specified, so sign-off feeds the M9 straps
from an assumed array of bumps 50 um apart on each rail. The drops measured
so far (metrics document, section Results) are from earlier layouts, and
the top's leaves out the quads' current.

Scan
~~~~

Every flop but the synchronizers' is a scan flop. Both stages of each two-flop
synchronizer stay plain, so no chain starts or ends on a first stage. Chains
are stitched after global placement, one clock to a chain, each through a
vertical strip of its clock's flops.

The interface has 41 chains. Each quad's ``rx_clk`` domain is one chain, and
its ``link_clk`` flops are split into three of about that length. The top's
``link_clk`` flops take eight chains and the APB domain one. At 100 MHz a
load of the longest chain takes 3,154 x 10 ns = 31.5 us, while the quads'
chains finish in 6.0 us. The lengths are from the last scan shift check.

================ ======== ====== =============== ===============
chains           clock    count  length          flops
================ ======== ====== =============== ===============
quad 0 to 2      link_clk 3      600 or 601      1,802 per quad
quad 3           rx_clk   1      582             582 per quad
top 4q to 4q+3   as quad  32     as quad         19,072
top 32 to 39     link_clk 8      3,153 or 3,154  25,226
top 40           apb_clk  1      49              49
================ ======== ====== =============== ===============

``scan_en`` reaches the scan flops through a buffer tree, at a fanout of at
most 44 in the quad and 32 at the top. The SDC holds ``scan_en`` and
``test_mode`` constant, so the timer gives their trees no slew, and the top's
flow repairs both trees once after global route with the case analysis
lifted. In shift, hold is the check that matters (the timing constraints
document, section Shift mode). In the quad nearly all hold buffers sit between
one flop's output and the next flop's scan input, so the chains are stitched
again by clock-tree leaf once the tree is built, which puts neighbours in a
chain on one leaf.

Size
----

The plan estimated 22,000 cells per quad and 20,000 for the top's own logic.
The first syntheses set the estimated sizes below (runs ``quad_rtl2_synth`` and
``link_rtl1_synth`` in the run table), which are now the planned sizes: about
7,000 cells for the quad and 75,000 for the top. The quad's is a third of the
first plan with ``DESKEW_WORDS`` at 12, the end of its range nearest the
estimate; every value from 6 to 12 gives about a third of it. The top's is
3.7 times the plan, mostly in the receive block's egress buffers and class
queues. Nothing was padded or cut to reach either size. Because synthesis
settings alone move a count by half, the size limits are ceilings at twice
the estimates, 14,000 cells for the quad and 150,000 for the top.

=================== ======== ===============================================
block               cells    what sets it
=================== ======== ===============================================
``fsb_quad``        6,700    deskew windows (16 x 12 bits per lane), FIFO, share registers
``fsb_tx``          17,800   ingress registers and slot muxes in eight columns (15,500)
``fsb_rx``          50,200   egress buffers (about 10,000 flops), class queues, columns
``fsb_apb``         840      registers and handshake
``fsb_train``       200      training state machine
top, all            69,000   3.4 times the plan
=================== ======== ===============================================

The receive block is the largest because each class has a six-entry egress
buffer in every column, which the stored path needs to drain at full rate, and
a queue that can hold every stripe entry. After placement the quad holds about
9,500 cells and the top about 81,500, so the whole design is near 157,000
placed cells against the plan's 196,000.

RTL freeze
----------

The RTL is frozen at commit ``d4f948c``. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit message
names that reason. Four quad changes from the idle power breakdown (one
deskew select index a lane, one window write counter a quad, the middle bits
of ``phy_tx_data`` behind a gate, and lane gating while a lane carries only
zeros) were left out at the freeze, because the equivalence check gave no
answer on them (run record Quad idle gating and the equivalence check). They
went in after the freeze, for the idle power target of `Power and scan`_ and
the run record Idle power by part, together with the training clock on the
word lags, the merged branch gates and the lane gates (run record Quad idle
power). In place of the proof, ``make compare-quad`` runs the new quad
against the frozen one cycle by cycle.

Known limits
------------

``echo`` and the NAK count are compared for equality, so a header stored in a
replay stripe becomes fresh again once the receiver's NAK count has gone all
the way round (256 NAKs) while that flit is still unacknowledged. The rule of
eight NAKs per discard state does not bound this when the link keeps making
some progress while one flit fails again and again. The protocol model is too
small to reach it. A retrain after 128 NAKs while the oldest unacknowledged
flit stays the same would close it; it is not built.
