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
``replay_end`` idle flit and idle insertion during a replay, replay restart on
a new NAK, per-class credits and the retrain after NAKs in a row. Each end
sends a message as soon as it holds the credit, up to three per class.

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
NAKs in a row before retrain     4       8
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
flit slot of two cycles. Each slot the free list hands out the lowest free
stripe index, and the flit's messages are written speculatively to that
entry. The CRC verdict of a flit comes three slots after its hand-out. A
passing flit sends each of its messages straight to the class's egress buffer
when the class has nothing queued, no stored read in flight and a free egress
entry, and queues it in the stripe otherwise. A failing flit frees its entry
and those of the younger unresolved flits, and the peer sends their messages
again. The stored path reads one entry per cycle, picking the oldest entry
that holds a queue head of a class with a free egress entry, and carries every
such head in that entry. The read reserves the egress entries when it is
issued and reaches the buffers ``READ_LATENCY`` cycles later. The fabric's
ready may drop in any cycle, and each delivery returns its credit to the
sender at once.

The checks are that the free list is never empty at a hand-out, that no egress
buffer overflows, that each delivered message is the next of its class, and
that every message holds exactly one credit wherever it is. The drain property
asks that from every reachable state all credits can come home.

=============================== ======= ==========================================
parameter                        model   RTL
=============================== ======= ==========================================
stripe entries                   8       128
pools                            4, 1    up to 125 in total
classes                          2       5
egress buffer per class          2       not yet fixed
read loop latency                3       about 6
=============================== ======= ==========================================

The read loop is three cycles instead of about six. The structure is the
same, and a shorter loop lets the model reach the ordering hazards below with
fewer messages in the pools.

Results
-------

The table gives the last runs of the final models on four threads. A failing
run stops at its first error, so its state count varies from run to run.

=========================== ============ ========= ======= =====================
run                          states       rules     time    result
=========================== ============ ========= ======= =====================
link_messages                26,044,047   100.8 M   177 s   pass
link_drain (one bad flit)    2,275,944    8.6 M     59 s    pass
rx_pipeline                  829,293      7.4 M     72 s    pass
link_no_fresh                12,645,138   47.1 M    86 s    fails as expected
link_no_idle_seq             2,174        4,329     0 s     fails as expected
rx_no_flight_check           3,194        20,149    0 s     fails as expected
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
  did not finish within five minutes, so at two bad flits, which include the
  crossing errors of the specification, we check safety only. A crossing
  case that left both ends discarding forever would show there only if it
  led to a retrain.
* In the pipeline, the stripe write port, beat timing within a flit and the
  credit return latency over the link. Messages resent after a failed flit
  may travel in different flits, which covers more than the replay allows.
* The need for the free-list bypass below. A run without it found no error
  and was stopped at 300 seconds, so we do not count it as a result.

Counterexamples
---------------

**Error on an idle flit never ends the discard state.** With both ends idle,
one idle flit fails its CRC. The receiver enters the discard state and NAKs.
The peer has nothing stored, so its replay is only the ``replay_end`` idle
flit, which arrives while the receiver still discards and earns another NAK.
The loop repeats until the NAK limit retrains the link after a single bad
flit. We fixed it by sending the transmitter's next sequence number in the
``seq`` field of idle flits, which the specification now sets to zero. A
discarding receiver that gets a passing idle flit whose ``seq`` equals its
expected number leaves the discard state, because nothing before that flit
is missing. The run ``link_no_idle_seq`` removes this rule and fails after 14
steps.

**Stale credit return after a wrap.** This is the fault that the fresh-header
rule prevents, shown by ``link_no_fresh``. End 0 holds two unacknowledged
flits, sequence 1 with a class-0 credit return of 1 and sequence 2. Sequence
1 fails at end 1, and its first replayed copy fails again. Meanwhile end 1
sends class-0 messages that end 0 delivers, and later headers from end 0
carry its class-0 return through 2, 3 and 0. The second replayed copy of sequence 1
passes with its old return of 1, which is one ahead of 0 by serial
comparison, so end 1 gains a credit that it already holds and has two for a
pool of one. With the rule in place the copy's ``echo`` no longer matches end
1's NAK count and its header is ignored.

**Cut-through overtakes a stored read.** Class 0 has messages in four
consecutive flits while ready is low. The first two cut through and fill the
egress buffer, and the third is stored. Ready rises, the first message
leaves, and the stored path issues the read of the third. In the next cycle
the second message leaves and the fourth passes its CRC. Its class has
nothing queued and a free egress entry, so without the in-flight condition it
cuts through and reaches the fabric before the third. The run
``rx_no_flight_check`` removes the condition and fails. With one egress entry
per class the reservation alone blocks this case, so the condition matters
from a buffer depth of two.

Decisions the specification does not state
------------------------------------------

Link protocol:

* Idle flits carry the transmitter's next sequence number in ``seq``, and a
  passing idle flit with ``seq`` equal to the expected number ends the
  discard state (counterexample above).
* The count of NAKs in a row restarts when the discard state ends, by an
  accepted flit or by such an idle flit. Otherwise isolated errors on a quiet
  link would add up to a retrain.
* A payload flit with the expected sequence number that passes its CRC ends
  the discard state and is accepted.
* When the replay ends at the point where an idle flit is due, the
  ``replay_end`` idle flit serves as both.
* Flits freed by an acknowledge during a replay are skipped, not resent.
* The NAK is answered by any passing header whose ``echo`` equals the NAK
  count, including a replayed one.
* The NAK count and ``echo`` compare for equality, so a stored flit's header
  turns fresh again once the count has gone once around. The limit of eight
  NAKs in a row does not bound the count while one flit stays stored, since
  every older flit that is finally accepted restarts the row. With 8 bits and
  a window of 255 this needs about 256 bad flits during one flit's lifetime.
  Our model cannot reach it. We propose that the specification also retrain
  after 128 NAKs while the oldest unacknowledged flit stays the same.

Receive pipeline:

* The verdict of a flit and the hand-out of the flit three slots later fall
  in the same cycle, and an entry that the verdict frees serves that hand-out.
  Without this forwarding the three-entry reserve of the Receive stripe
  reserve section has no margin.
* The stored path reads before the verdict's cut-through decision in the same
  cycle, so a read issued in that cycle counts as in flight.
* A class whose egress buffer is full does not block the stored path for the
  others. The read picks the oldest entry holding a head of a class with room.
* A stripe entry is freed when the read of its last message is issued. The
  read must capture the entry's data before the entry's next write, which the
  hand-out puts at least two cycles later.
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
ready_drop_one_cycle      one class in two consecutive flits with ready low
                          for one cycle between them, expect delivery in order
======================== ====================================================
