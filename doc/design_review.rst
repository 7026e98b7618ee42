Design review
=============

The plan was reviewed against the requirements before design work, and read a
second time later. Each finding below came with a failing case; the plan and
this specification carry the fix. The last column names the testbench run (``+test=NAME`` of the
top-level bench), model or flow run that covers it. The runs named here all pass on the current RTL unless the
row says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a long idle spell the receive gates open only at header decode, so
       the first two payload flits are never captured and their descriptors are
       applied to stale bits.
     - high
     - Each quad's header slice carries a copy of the flit type in beat 0; the
       quad opens its own gates from it and sends a flag that opens its column's
       gate at the top. Header and CRC bits stay ungated.
     - ``gating`` (payload after idle, payload alternating with single idle
       flits, every quad)
   * - R2
     - A message of one class cuts through while an older one of the same
       class is still on its way from a stripe read.
     - high
     - Cut-through only with nothing queued and nothing in flight for the
       class.
     - ``backpressure`` (one-cycle ready drop, each class); receive pipeline
       model
   * - R3
     - The discard state drops the headers that would end it, so crossing
       errors hang the link.
     - high
     - Only payload is discarded; ``nak`` is taken from every flit that passes
       its CRC.
     - ``errors`` (crossing errors with an idle far end); message model
   * - R4
     - Synchronous reset never reaches registers behind a closed clock gate.
     - high
     - Every reset forces every gate enable on; reset minimum lengths cover the
       gate.
     - ``resets``; the four-state check (``make four-state``), from power-up
       and from an idle link
   * - R5
     - Idle power near 26% of full load with a shifting deskew window.
     - high
     - Deskew window written in place behind per-word gates, FIFO entries gated,
       training logic gated once trained.
     - idle and sustained runs; ``make metrics-power`` on the routed
       netlists: 31.5%, still over the 18% target (listed as open)
   * - R6
     - Receive-stripe reserve one entry short: three flits are unresolved
       between index hand-out and CRC verdict.
     - medium
     - Pools total at most 125; a larger total is refused over APB.
     - assertion on every hand-out in ``fsb_rx``; ``backpressure`` (full
       stripe); ``apb`` (refusal)
   * - R7
     - After staggered stalls the stored path delivers one message per read and
       never catches up.
     - medium
     - A stripe read delivers every class whose queue head lies in the entry.
     - ``backpressure`` (staggered stalls, then saturation)
   * - R8
     - Plain round robin leaves the data slot empty in one flit of four.
     - medium
     - The data slot is granted first, between C and D messages with data.
     - ``sustained_workload`` (A, B, E and D-with-data mix)
   * - R9
     - A reset of one end leaves the two ends' counters apart.
     - medium
     - Both ends clear link state when training ends; a retraining peer is
       detected; pools are advertised through the credit-return counters.
     - ``training`` (peer retrains while up); ``resets``
   * - R10
     - The top's logic and the band are under-sized.
     - medium
     - Band height set from the crossing nets and cells; first synthesis sets
       the planned size.
     - first top synthesis count (``runs/``)
   * - R11
     - ``fab_rx_*_ready`` fans out to 640 egress flops late in the cycle.
     - medium
     - Ready only loads a register (the egress read pointer).
     - placed timing of the ``fab_rx`` ready paths
   * - R12
     - A long replay starves the other direction of acknowledges and credits.
     - medium
     - An idle flit with a fresh header after every 16 replayed flits.
     - ``errors`` (long replay with traffic the other way)
   * - R13
     - With a beat-major CRC order no single matrix combines a quad's CRC.
     - medium
     - The CRC runs quad by quad, each quad's 124 bits contiguous.
     - CRC checked bit-serially by the testbench's peer model on every flit

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Transmit gates open only on ingress valids, so a NAK arriving after the
       fabric went quiet finds the replay stripe without a clock; receive
       gates close while messages still wait for a low ready.
     - high
     - Transmit gates also open for a pending or running replay and for held
       messages; receive gates stay open while any queue, stripe read or egress
       buffer is occupied.
     - ``gating`` (corrupted last flit before silence; messages waiting behind
       a low ready while the link goes idle)
   * - S2
     - Payload can match the training marker, while a gated detector misses a
       real one.
     - high
     - The marker search runs only after four flits in a row fail the CRC, and
       retrains only if every lane finds the marker; the marker fails the CRC.
     - ``training`` (peer retrains while up; payload equal to the marker)
   * - S3
     - Two-entry egress buffers cannot cover the stripe-read loop.
     - medium
     - Egress buffers sized for the read loop, with an entry reserved before
       each read or cut-through.
     - ``backpressure`` (ready drop while the stored path drains); receive
       pipeline model
   * - S4
     - Stale headers in repeated replays wrap and read as new acknowledges and
       credits.
     - high
     - Acknowledges and credits are taken only from fresh headers (idle, or
       ``echo`` equal to the receiver's NAK count).
     - ``errors`` (one flit failing on every resend); message model, with a
       variant that drops the rule and fails
   * - S5
     - The link reset's minimum length ignores the APB handshake, so a write
       reported as failed can still change a register.
     - medium
     - The link reset's minimum length covers the APB side seeing the reset and
       withdrawing its request.
     - ``resets`` (link reset in each cycle of an APB transfer)

Idle power change
-----------------

The change that gates the elastic FIFO's input register lane by lane and
holds the receive CRC's matrix inputs (run record Combined idle power
change) was reviewed in its proposed form, against this specification only,
before its RTL was written. The proposal fed each CRC matrix through a
multiplexer from the aligned word or a held copy, and gave each top column's
position matrix a held partial.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - With a multiplexer in front of each CRC matrix, the aligned word and
       the beat select change at different times after the clock edge, so
       the matrix input still pulses once a flit at idle and the XOR trees
       toggle as before. The saving would exist only in a zero-delay
       activity count.
     - high
     - Each matrix reads a register of its own beat, loaded from the bit
       select's output at the edge into that beat and only where a lane's
       word changed. No multiplexer follows it.
     - ``make compare-quad`` against release 1.0, seeds 1 to 4; quad
       internal bench, ``gates`` (CRC beat copy gates at idle)
   * - I2
     - The quad's partial CRC does not change at idle, because idle flits set
       no beat-1 message bit, so the top's position matrices are already
       still. Held partials at the top would add 256 flops clocked with every
       flit and save nothing.
     - medium
     - The top is not changed. Beat 1's matrix still reads the beat-0 word in
       beat 0, where the header bits toggle, so the quad's CRC holds a copy
       of each beat.
     - ``make metrics-power`` (receive CRC and top by part)
   * - I3
     - The budget does not close on the proposal's own figures: the input
       register gates save only the quiet lanes' flops and their tree, about
       0.44 mW plus the tree, and the new gates are clocked in every cycle.
     - medium
     - The input gates are credited with quiet lanes only, and the change is
       judged on the measured figure at the new load.
     - ``make metrics-power`` on the new layouts of both levels

Mends at the ports
------------------

Five rules of the specification and the interface were broken at the top's
pins: a replay started behind the acknowledge of the NAK's own header,
``REPLAYS`` counted NAKs that started no replay, stale peer counters survived
into the first flit after training, a retrain cut the flit in flight and
dropped committed messages, and an APB access racing a link reset returned
the reset value with OKAY. The proposed mends were reviewed against the
requirements and this specification only, before they were final. In the
proposal a replay running at a retrain was abandoned for the packed flit. The
design lets it run to its end instead, because new flits must not overtake a
replay (section Replay), and the drop to training then waits for it. The
review found nothing in the replay start, the ``REPLAYS`` count, the
single-port replay stripe or the latency bounds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A peer whose receiver is not up still sends its old NAK count,
       acknowledge and credit returns, and comes up only after our end
       marker. With the records held only until our first flit, its last
       stale header still reaches us about 15 cycles later with no channel
       delay and the largest lane skew. A stale NAK count of 3 then hides
       the peer's next NAKs (1 does not advance 3), and that direction
       stalls for good.
     - high
     - The records stay at zero for two training periods after the first
       flit (``records_open``). Such a peer now breaks the rule of section
       Counters of a new session below, and the hold keeps its old headers
       out for about 80 cycles after our end marker.
     - ``test=nak_replay`` (the peer keeps its counters until our end
       marker, and at the end until 56 cycles after it, so that its last old
       header is decoded 36 cycles after our first flit)
   * - P2
     - The records sit in ``fsb_rx``, which had no signal for the moment at
       which the transmitter plans its first flit, so holding them in
       ``fsb_tx`` alone leaves ``fsb_rx`` comparing new values against stale
       records.
     - medium
     - ``fsb_tx`` drives ``records_open`` and ``fsb_rx`` holds its records at
       zero while it is low (section Top blocks).
     - ``test=nak_replay``
   * - P3
     - A pool written while the peer's transmitter is up and its receiver is
       down changes the credit returns in its headers. A header from before
       the write that we take after the hold gives us credits above the new
       pool. This was possible before the mends too.
     - low
     - Headers carry credit returns of 0 until the receiver is up (section
       Counters of a new session below), and the counters take the pool in
       force at that moment.
     - ``test=nak_replay`` (long channel case)
   * - P4
     - A replay started from the same header's acknowledge needs that
       acknowledge at the replay controller no later than the NAK count.
     - low
     - ``peer_ack`` and ``peer_nak`` are loaded at the same edge from the same
       header. No change.
     - ``test=nak_replay`` (NAK and acknowledge in one header)
   * - P5
     - An access performed in the last link cycles before a link reset raises
       an acknowledge that the reset clears before ``apb_clk`` samples it, so
       the access ends with ``apb_pslverr`` although a write took effect.
     - low
     - The reset undoes the write, so nothing differs at the pins. The
       specification says so (section Resets).
     - ``test=retrain_races`` (link resets across reads and pool writes)
   * - P6
     - ``CTRL.retrain`` written while the transmitter is up and the receiver
       is not falls between the interface's "while up" and "while the link
       trains".
     - low
     - The interface states it: the search restarts, the transmitter drops
       to training as at a retrain, and ``RETRAINS`` is unchanged.
     - not tested

Counters of a new session
-------------------------

With the fixed hold of P1 alone, a header that the peer built before its
receiver came up was still taken when it reached our pins more than about 80
cycles after our end marker, so a channel longer than about 19 cycles each
way could hide the peer's next NAKs for good. The protocol now has a rule
that both ends keep: from its first flit until its receiver is up, a
transmitter sends 0 as acknowledge, NAK count and credit returns
(specification, section Training). In this design the acknowledge and NAK
count are already 0 while the receiver is down, and ``local_credit`` reads 0
until it is up. The hold of P1 stays. The change was reviewed against the
requirements, the specification and the interface only, with both ends
running this design and channels of any length, before the documents were
final. The review found no fault in the rule for any order of the two ends'
transmitter and receiver coming up, for every cause of a retrain, for pool
writes at every point, for credits, for NAKs during the hold, or for fresh
headers and echo.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - Without the 19-cycle bound, the wait for the peer's end period bounds
       the channel. An end that took the peer's *ready* restarts training
       when the link is not up 255 cycles later. With a channel of 140
       cycles each way, the peer's end marker reaches us about 274 cycles
       after we took its ready, so after a retrain by one end the link never
       comes up again.
     - medium
     - The wait is now a step of section Training, and the integration notes
       (Known limits) give the channel that it allows: up to about 68 cycles
       each way in the worst case, and never beyond about 130.
     - not tested (derived)
   * - Q2
     - Sentences left untrue by the rule: "a 0 never advances a record"
       holds only for a record at 0, the drop-while-sending rule gave cleared
       credit returns at the pool sizes as its reason, and the credit
       counters were said to start from the pools at link-up.
     - low
     - Reworded in sections Credits and Training (the records are still 0
       while 0s arrive; a 0 can advance a record past half its range; the
       counters start from the pool in force when RX comes up).
     - documents
   * - Q3
     - The rule is stated for RX up (``STATUS`` bit 1), while ``fsb_rx``
       acts on ``rx_enable``, whose timing was not specified. A pool write
       near the end marker could then reach the counters where the interface
       says it does not.
     - low
     - Section Top blocks states that ``rx_enable`` rises in the cycle in
       which RX comes up and falls when the end drops to training.
     - documents
   * - Q4
     - Rows P1 and P3 named the 19-cycle hold as their cover.
     - low
     - Rows P1 and P3 point to this section.
     - documents
   * - Q5
     - No test checked the rule. The late-header group of ``nak_replay``
       drives a peer that now breaks the rule, and P3 was not tested.
     - low
     - A group of ``nak_replay`` runs a peer that keeps the rule on a
       channel of at least 90 cycles, checks our headers against the rule,
       and writes a pool while our transmitter is up and our receiver down.
       The late-header group stays as the test of the hold.
     - ``test=nak_replay`` (long channel case)
