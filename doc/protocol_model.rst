Paducah-FSB protocol models
===========================

We check the link protocol and the receive-control pipeline of ``fsb_link``
with two Murphi models in ``model/``, verified with rumur before the protocol
RTL is written. ``make -C model model`` runs the checks that must pass and
``make -C model model-negative`` runs variants with one rule removed, each of
which must fail on its own check. Both targets run outside CI. Each run is
generated into ``build/model/``, compiled with ``cc -O2 -mcx16``, run with
four threads and stopped after 300 seconds, and a time-out counts as a
failure.

Link message model
------------------

``link_messages.m`` has two ends, each with a transmitter and a receiver,
joined by one channel per direction. A channel holds one flit, and the
receiving end either reads it or sees it fail its CRC. The ends run
asynchronously, so either end may run ahead of the other by the channel's
flit. The model follows the Link protocol section of the Paducah-FSB link
layer specification. It keeps serial comparison of all cumulative counters,
the fresh-header rule, the NAK and re-NAK rules with the discard state, the
next sequence number in idle flits, idle insertion during a replay, replay
restart on a new NAK, no replay when nothing is unacknowledged, per-class
credits and the retrain after NAKs within one discard state. Each end sends a
message as soon as it holds the credit, up to three per class.

Every message carries a per-class number. The receiver checks that each
accepted message is the next one of its class, which covers loss,
duplicates, order and data, and that it never holds more messages of a class
than the pool. The transmitter checks that no acknowledge names a flit it has
not sent, that its credits never exceed the peer's pool and that a replay
never reads a freed stripe entry. A retrain is only allowed after at least as
many bad flits as the NAK limit, so a retrain that the protocol causes by
itself is an error. The drain property asks that from every reachable state
both ends can return to no replay, no discard, no unacknowledged flit, no
held message and full credits.

=============================== ======= ==========================================
parameter                        model   specification
=============================== ======= ==========================================
sequence and acknowledge         3 bits  10 bits
replay stripe, window            4, 3    256, 255
NAK count and echo               3 bits  8 bits
credit return                    2 bits  8 bits
pool per class                   1       up to 125 in total
classes                          2       5
idle flit during a replay        every   every 16 replayed flits
NAKs in one discard state        4       8
messages per class and end       3       unbounded
bad flits per run                2       unbounded
=============================== ======= ==========================================

Two classes are enough because the link treats the classes alike and only
shares flits between them. With two, a flit can carry messages of several
classes, one class can wait for a credit while the other moves, and the
credit return of each class can go stale on its own. End 0 sends both classes
and end 1 sends class 0 only, which keeps two payload flits of end 0
unacknowledged at once while end 1 moves the class-0 credit return of end 0.

Receive pipeline model
----------------------

``rx_pipeline.m`` steps the receive control one clock cycle per rule, with a
flit slot of two cycles. It follows the Receive stripe reserve and Receive
delivery sections of the specification. Each slot the free list hands out the
lowest free stripe index, and the flit's messages are written speculatively
to that entry. The CRC verdict of a flit comes three slots after its
hand-out. A failing flit frees its entry and those of the younger unresolved
flits, and the peer sends their messages again.

Egress entries are handed out in message order. A passing message cuts
through into a new egress entry of its class when no older message of the
class waits in the stripe, the buffer has a free entry and no stored read of
the class lands in that cycle. Otherwise it waits in the stripe. The stored
path reads one stripe entry per cycle, the oldest queue head first, reserves
an egress entry for every queue head in that entry and writes them
``READ_LATENCY`` cycles later. The fabric takes the buffer's entries strictly
in order. A stripe entry is freed at the verdict when the flit leaves nothing
stored, and otherwise when the read of its last message lands. The fabric's
ready may drop in any cycle, and each delivery returns its credit to the
sender at once.

The checks are that the free list is never empty at a hand-out, that no
egress buffer overflows or takes two writes of one class in a cycle, that each
delivered message is the next of its class, and that every message holds
exactly one credit wherever it is. The drain property asks that from every
reachable state all credits can come home.

=============================== ======= ==========================================
parameter                        model   RTL
=============================== ======= ==========================================
stripe entries                   7       128
pools                            3, 1    up to 125 in total
classes                          2       5
egress buffer per class          2       6
read loop latency                6       6
=============================== ======= ==========================================

The negative runs change two sizes. Stored reads of one class only queue up
behind each other when the pool exceeds the egress buffer by two, so
``rx_youngest_first`` runs with a one-entry buffer. A landing read only meets
a cut-through of its class when the read loop is longer than the time from a
delivery to the verdict of the next message of the class, which is eight
cycles here because the model returns credits at once, so ``rx_two_writes``
runs with a loop of eight cycles.

Results
-------

The table gives the last runs of the final models on four threads. A failing
run stops at its first error, so its state count varies from run to run.

=========================== ============ ========= ======= =====================
run                          states       rules     time    result
=========================== ============ ========= ======= =====================
link_messages                23,186,405   89.7 M    179 s   pass
link_drain (one bad flit)    2,203,174    8.4 M     69 s    pass
rx_pipeline                  749,761      7.0 M     85 s    pass
link_no_fresh                9,324,721    34.2 M    56 s    fails as expected
link_no_idle_seq             2,156,705    8.2 M     74 s    fails as expected
rx_youngest_first            75,115       459,636   2 s     fails as expected
rx_two_writes                21,817       148,055   1 s     fails as expected
=========================== ============ ========= ======= =====================

What the models leave out
-------------------------

* Training, the marker search and the CRC itself. A bad flit is a verdict,
  not a bit pattern, and a retrain ends the run.
* More than one flit in flight per direction, and the fixed latencies of the
  lanes.
* Sequence number wrap. With three messages per class the ends send at most
  six payload flits, so sequence numbers and acknowledges stay below eight.
  The credit returns do wrap, and they carry the stale-header fault below.
* A full replay window. With a pool of one per class, credits hold
  unacknowledged flits below the window of three.
* Three command slots, five classes and data beats.
* The drain property runs with one bad flit. Its proof pass at two bad flits
  does not finish within five minutes, so at two bad flits, which include the
  crossing errors of the specification, we check safety only. A crossing
  case that left both ends discarding forever would show there only if it
  led to a retrain.
* In the pipeline, the stripe write port, beat timing within a flit and the
  credit return latency over the link. Messages resent after a failed flit
  may travel in different flits, which covers more than the replay allows.
* Pools larger than the egress buffer by two in the passing pipeline run. A
  run with a one-entry buffer, where stored reads of a class queue up, did
  not finish within 300 seconds, so only its negative variant counts.
* The need for the free-list forwarding below. The model always forwards.

Counterexamples
---------------

**Error on an idle flit never ends the discard state.** We found this one
against the earlier rule that re-NAKed on a ``replay_end`` idle flit while
discarding. With both ends idle, one idle flit fails its CRC. The receiver
enters the discard state and NAKs. The peer has nothing stored, so its replay
is only the ``replay_end`` idle flit, which arrives while the receiver still
discards and earns another NAK, and the loop retrains the link after a single
bad flit. The specification now carries the next sequence number in idle
flits, ends the discard state on an idle flit whose ``seq`` equals the
expected number and starts no replay when nothing is unacknowledged, and the
model follows it. The run ``link_no_idle_seq`` ignores the ``seq`` of idle
flits. It fails the drain property, because a bad flit after the last message
leaves the receiver discarding for good.

**Stale credit return after a wrap.** This is the fault that the fresh-header
rule prevents, shown by ``link_no_fresh``. End 0 holds two unacknowledged
flits, sequences 1 and 2, whose headers carry a class-0 credit return of 1.
Sequence 1 fails at end 1, and so does its first replayed copy. Meanwhile end
1 sends class-0 messages that end 0 delivers, and idle flits from end 0 carry
its return through 2, 3 and 0. The second replay brings sequence 1 through,
and then the replayed copy of sequence 2 passes with its old return of 1,
which is one ahead of 0 by serial comparison. End 1 gains a credit that it
already holds and has two for a pool of one. With the rule in place the
copy's ``echo`` no longer matches end 1's NAK count and its header is
ignored.

**Cut-through overtakes a stored read.** We found this one against the
earlier plan, in which a message cut through when its class had nothing
queued, no stored read in flight and a free egress entry, with egress entries
reserved when a read was issued. With two egress entries per class, class 0
has messages in four consecutive flits while ready is low. The first two cut
through, and the third is stored. Ready rises, the first message leaves and
the stored path issues the read of the third. In the next cycle the second
message leaves and the fourth passes its CRC with nothing queued and a free
entry. Without the in-flight condition it cut through and reached the fabric
before the third. The specification's in-order hand-out of egress entries
removes this case by construction.

**Stored reads out of order.** The run ``rx_youngest_first`` lets the stored
path read the youngest entry first. With a one-entry egress buffer, class 0
has messages in three consecutive flits while ready is low. The first fills
the buffer and the other two are stored. When ready rises the read picks the
third message, which reaches the fabric before the second.

**Landing read meets a cut-through.** The run ``rx_two_writes`` drops the
exception for a cycle in which a stored read of the class lands. Class 0
fills both egress entries, and its third message is stored. Ready rises, the
first message leaves, the read of the third is issued and the freed credit
brings a fourth message. In the cycle in which the read lands, the second
message leaves and the fourth passes its CRC with nothing older waiting and a
free entry, so both write the buffer in one cycle.

Decisions the specification does not state
------------------------------------------

Link protocol:

* A payload flit with the expected sequence number that passes its CRC ends
  the discard state and is accepted.
* A replay ends without a marker flit. The slot after the last replayed flit
  carries new traffic or an ordinary idle flit, even when an inserted idle
  flit would be due.
* Flits freed by an acknowledge during a replay are skipped, not resent.
* The NAK is answered by any passing header whose ``echo`` equals the NAK
  count, including a replayed one.
* The NAK count and ``echo`` compare for equality, so a stored flit's header
  turns fresh again once the count has gone once around. The limit of eight
  NAKs within one discard state does not bound the count while one flit stays
  stored, since every older flit that is finally accepted ends the state.
  With 8 bits and a window of 255 this needs about 256 bad flits during one
  flit's lifetime. Our model cannot reach it. We propose that the
  specification also retrain after 128 NAKs while the oldest unacknowledged
  flit stays the same.

Receive pipeline:

* The verdict of a flit and the hand-out of the flit three slots later fall
  in the same cycle, and an entry that the verdict frees serves that hand-out.
  Without this forwarding the three-entry reserve of the Receive stripe
  reserve section has no margin.
* Within a cycle the fabric takes first, then a read lands, then the stored
  path issues, then the verdict decides on cut-through. A read issued in a
  cycle therefore holds its egress entry before a message that passes in the
  same cycle.
* A class whose egress buffer is full does not block the stored path for the
  others. The read picks the oldest entry holding a head of a class with room
  and serves only the classes with room.
* Cut-through writes the egress buffer in the verdict cycle.

Testbench cases to add
----------------------

======================== ====================================================
case                      scenario
======================== ====================================================
idle_error_quiet_link     both ends idle, one idle flit fails its CRC, expect
                          one NAK, the end of discard and no retrain
stale_credit_replay       two stored flits, the first fails on its first two
                          sends while the peer's class credit return wraps,
                          expect no credit above the pool
crossing_errors_idle      one flit fails in each direction within one round
                          trip with idle far ends, expect both NAKs answered
cut_through_after_read    one class in four consecutive flits, ready low then
                          high, the fourth passes while the third is read,
                          expect delivery in order
stored_reads_in_order     one class in three consecutive flits with ready
                          low, expect the two stored messages in order
landing_and_cut_through   a stored read of a class lands in the cycle in which
                          a new message of the class passes, expect one write
                          a cycle and delivery in order
ready_drop_one_cycle      one class in two consecutive flits with ready low
                          for one cycle between them, expect delivery in order
======================== ====================================================
