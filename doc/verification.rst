Paducah-FSB verification
========================

The top-level testbench ``fsb_link_tb`` checks ``fsb_link`` at its pins
against a model of the far end of the link. The model, ``fsb_peer``, is a
complete link end written from the specification alone: it trains with its own
marker search and bit and word alignment, checks and builds flits with a
bit-serial CRC, runs the sequence, acknowledge, NAK, discard, replay and credit
rules, and drives the DUT's receive lanes with per-lane skew, bit slips and
injected bit errors. It was first debugged back to back against a second copy
of itself. A unit bench, ``fsb_quad_front_tb``, trains one ``fsb_quad`` and
measures the receive front latency that the top-level figures depend on. A
second quad bench, ``fsb_quad_internal_tb``, watches the quad's clock gates
from inside and tries marker detection cases that a far end sending the
training pattern never produces. A second top-level bench,
``fsb_link_internal_tb``, checks power and stripe behaviour that the pins cannot show, through monitors bound to the clock gate
cells and the receive stripe macros. Only the top-level bench counts at a
release, so whatever the two internal benches find that can reach a port is
checked again at the pins by its ``detection`` run and by cases in the other
runs.

Files
-----

===================================== ==================================================
file                                  contents
===================================== ==================================================
``tb/fsb_tb_pkg.sv``                  constants from the specification, flit layout, CRC
``tb/fsb_peer.sv``                    the peer model
``tb/fsb_link_tb.sv``                 top-level bench: clocks, resets, fabric, APB, scoreboards
``tb/fsb_link_tests.svh``             the runs of the top-level bench
``tb/fsb_quad_front_tb.sv``           unit bench of the quad
``tb/fsb_quad_internal_tb.sv``        quad bench with clock gate watchers
``tb/fsb_link_internal_tb.sv``        internal bench of the top, with its bound monitors
``tb/fsb_link_tb.f``                  file list of the top-level bench
``tb/fsb_quad_front_tb.f``            file list of the unit bench
``tb/fsb_quad_internal_tb.f``         file list of the gate watcher bench
``tb/fsb_link_internal_tb.f``         file list of the internal bench
``tb/run.sh``                         builds the four benches and runs every run
===================================== ==================================================

Every constant that comes from the specification is defined once in
``fsb_tb_pkg``: among them ``FRONT_CYCLES`` (6, one more when the latest lane
has bit offset 0), the 32-word training period, the reset minimum lengths
(50 ns for ``link_rst_n``, 30 ns for ``apb_rst_n``) and the 40 ns for which
the APB side may still report a link reset after its release. The largest lane
skew spread is ``SKEW_MAX_BITS``: ``DESKEW_WORDS - 2`` whole words plus any bit
offset, from bit 0 of one word to bit 15 of the last, which is 175 bits at the
quad's default ``DESKEW_WORDS`` of 12. ``PACK_CYCLES`` (12) bounds how long
before a training start a message can still be lost unsent, and
``RESET_ASSERT_CYCLES`` (4) is the link cycle of a link reset from which the
link domain counts as in reset.

``tb/run.sh`` builds into ``build/tb/`` and prints one line per run and a
final count; ``tb/run.sh --sim=other`` also runs every run in the simulator
named by ``SIM_CMD`` (the internal bench runs in Verilator only). The
top-level bench uses no DPI, writes no files and only touches the pins of
``dut``, so it also runs on the netlists.

What every run checks
---------------------

These checks are always on:

* Every message delivered at ``fab_rx_x`` equals, bit for bit, the next message
  of its class that the peer sent (command, ``has_data``, and data when
  ``has_data`` is set). Every message the peer receives equals the next one
  taken at ``fab_tx_x``. Nothing is lost or duplicated, except at a retrain or
  a link reset, where a class may lose messages sent before it but never
  reorder or duplicate them (Messages lost at a retrain). No message that the
  peer sent before the DUT's training start is delivered after it.
* A monitor frames the DUT's own lanes from its end period on. A message
  counts as sent when beat 0 of its first flit is at ``phy_tx_data``, and the
  DUT sends the messages of each class in the order taken. The DUT's training
  starts with the first word after its last flit. A retrain may lose messages
  that were sent before it, and unsent ones taken fewer than twelve cycles
  before that word (see Retrain loss window below). Any other unsent message
  must be sent after link-up; only a link reset may drop it.
* ``fab_rx_x_valid``, once high, stays high with an unchanged message until the
  transfer. It may fall without a transfer only in a link reset or a retrain:
  from 16 cycles before the DUT's training start until both directions are up
  again. Every ``fab_tx_x_ready`` and ``fab_rx_x_valid`` is low from the
  fourth link cycle of a link reset until it ends, and ``phy_tx_data`` is zero
  from the seventh.
* Every flit from the DUT passes its CRC, has equal type copies and a zero
  reserved bit. Idle flits carry zero data and commands, empty slots, and the
  number of the next flit to be sent (the next replayed one during a replay).
  Payload flits carry at least one message, at most one of each class, no
  class code 6 or 7, zero bits in empty slots and an unowned data slot, and a
  data owner of class C or D. The specification lets a payload flit carry no
  message and any bits in empty slots, so these two checks hold the DUT to its
  own design: it packs a flit only around a committed message and zeroes what
  no message fills. The first flit after training is idle.
* New payload flits are numbered in order with at most 255 unacknowledged.
  A replay starts only after a NAK from the peer, starts no later than the
  peer's expected flit, resends each flit unchanged and has an idle flit
  after every 16 replayed flits, neither earlier nor later, counted afresh
  from a restart. No new flit is sent while a replay runs. A header that
  answers a NAK of the peer without a replay is an error while the peer is
  missing flits. The DUT's NAK count never runs ahead of a
  copy of its receiver that the peer feeds with the flits it sent, and its echo
  never runs ahead of the peer's NAK count. The receiver counters in the DUT's
  headers are checked from the peer's first flit after training on.
* The credit returns in the DUT's fresh headers never exceed its pool plus the
  messages it delivered, and the peer never holds more messages of a class
  than its own pool (Credits). The first credit return of a class that the
  peer takes after training is the DUT's pool as it stood when the DUT's
  receiver came up, plus at most what the DUT has delivered since (Credits,
  Training).
* The DUT's training words have identical lanes, zero filler, a status of
  0x0000 or 0x5555, and the end period runs to its last word with status
  *ready*. Only an end period cut short by a link reset of the DUT may carry
  status 0x0000, the zero word it sends in reset.
* At the end of a run all traffic drains, every peer flit is acknowledged, and
  the DUT's credit returns, acknowledge and NAK count equal the values the peer
  expects.
* APB accesses complete within 50 APB cycles, with known bits, and a read
  that ends with ``apb_pslverr`` returns 0. A link-domain access that starts
  30 ns or more into a link reset, and ends before its release, ends with
  ``apb_pslverr``.
* No output is judged before the first reset has had four link cycles to act,
  so that a gate-level run may start from any state. The design's own
  assertions are likewise held off until the link domain has been in reset
  once, and from then on they check as before.

Runs
----

=========================== ==================================================== =========================================
run                         what it does                                          covers
=========================== ==================================================== =========================================
``test=sustained_workload`` all five classes saturating both ways, C and D with   Flit format, Credits, Latency; review
                            and without data, then A, B, E and D with data        cases on slot arbitration (R8)
                            always valid and C idle. Prints ``slot_fill_pct``
                            (lower direction, four slots a flit) and
                            ``rx_latency_cycles``; the run is the power workload
``test=idle``               trained link sending idle flits for 400 cycles;      Idle flits; idle power window
                            prints the window as ``idle_from_ns``/``idle_to_ns``
``test=idle_after_traffic`` traffic both ways for 300 cycles, drained, then      Idle flits, Counters; second idle power
                            400 cycles of idle flits with the header counters    window, reported only
                            away from their start values; prints
                            ``idle_after_from_ns``/``idle_after_to_ns``. Run by
                            ``tb/run.sh`` and the power check, not by the
                            sign-off
``test=errors``             CRC errors in data, command, header and CRC fields   NAK and discard, Replay, Fresh headers,
                            into the DUT; the peer NAKs the DUT (prints          Counters; review cases R3, R12
                            ``replay_latency_cycles``); a replay over 16 flits
                            with traffic the other way; three flits in a row
                            each failing on seven sends while class A credits
                            return until replayed headers lag by more than half
                            the counter range, then class A stalled at the peer;
                            crossing errors with an idle far end both ways;
                            four failing flits without markers (no retrain);
                            eight NAKs in one discard state (retrain); eight
                            NAKs from the peer, which retrains while the DUT
                            replays
``test=training``           lane skew of 0, 15, 64 and 175 bits, bit slips on    Training, Messages lost at a retrain,
                            every lane during training; the peer retrains with   Fabric channels; review case R9
                            the skew reversed while ``fab_rx_d`` holds a
                            message, which must be dropped; payload whose lane
                            words are markers (no retrain)
``test=backpressure``       each class stalled alone; one-cycle ready drops in   Receive stripe reserve, Receive delivery;
                            eight positions between two messages of a class in   review cases R2, R6, R7
                            consecutive flits, every class; staggered stalls
                            then saturation, with fill and cut-through latency
                            back within 100 flits; every class stalled with one
                            message a flit until all 125 credits are held;
                            six idle flits with their type copies set and a
                            failing CRC while all 125 are held, which take the
                            stripe's three spare entries; ready
                            dropping while the stored path drains; D and E
                            stalled and sent in groups of three flits, then
                            released together (stored order, below)
``test=gating``             payload after a long idle run; payload alternating   Review case R1
                            with single idle flits both ways; one message on a
                            quiet link with its flit corrupted, both ways; D
                            messages behind a low ready while the link idles;
                            C and D alone, both always with data, where no
                            two flits in a row may give the data slot to the
                            same class
``test=resets``             both resets at minimum length from the start; APB    Resets, Training, Meeting on one
                            reset alone in mid-traffic (no retrain, link         resource; review cases R4, R9
                            registers kept), and in each of six APB cycles of a
                            ``CTRL`` write with an access right after; link
                            reset alone in mid-traffic with ``ID`` read and a
                            ``CTRL`` access failing during it, an access right
                            after it and one 40 ns later; the far end silent for
                            four marker searches; the far end silent with one
                            training period on quads 0 to 3 and, 192 cycles
                            later, one on quads 4 to 7 (no retrain); ``CTRL``
                            and ``POOL_E`` back at their reset values after a
                            link reset; resets at
                            minimum length alone and together; a link reset in
                            each of ten APB cycles of a ``CTRL`` write; link
                            resets one, two and three cycles past the minimum in
                            mid-traffic. After every link reset the run waits
                            until both of the peer's directions have come up
                            again after its release
``test=apb``                reset values, unknown offsets, read-only writes,     Registers, Training, Receive stripe
                            pool writes and the sum rule (from the defaults      reserve
                            each pool raised alone by one is refused and
                            unchanged, and accepted once another is lowered),
                            the pools advertised as credits (a pool of 0 stops
                            the class), pool writes refused while up, counters
                            after isolated errors, ``link_enable`` and
                            ``retrain`` (written while training, not counted;
                            0x2 while up, one retrain and held); a pool
                            written with RX up and the link down (below);
                            ``link_enable`` cleared inside the DUT's end period
                            (the period ends with status *ready*, then
                            training); deep receive queues (see below)
``test=detection``          quad 0's lanes ten words behind the others; the      Training, Elastic FIFO, Latency;
                            cut-through latency after four retrains, each a      Paducah-FSB interface, section Meeting
                            cycle later in the FIFO's pointer cycle; link        on one resource
                            resets released at words 0, 8, 16 and 24 of the
                            peer's period, each with status *ready* within four
                            periods; four hunts with one lane of quad 0
                            silent (no retrain); a ready word at a filler
                            position of a peer that reports not ready (no end
                            period); the peer ready with its end period held
                            back (the DUT ends, then trains again 255 cycles
                            after it took the ready); quad 0's lane 3 162 bits
                            ahead of lane 2 with a near-marker filler before
                            its marker, then payload between idle stretches
                            (no replay, no retrain)
``test=full_stripe``        the whole pool of 125 on class D, written with       Receive stripe reserve, Receive
                            ``link_enable`` clear; D stalled while the peer      delivery, Registers
                            sends it one message a flit until all 125 are held;
                            six idle flits with their type copies set and a
                            failing CRC, back to back; then D released, and
                            every message must arrive once, intact and in order
``test=nak_replay``         the peer keeps its acknowledge, class B credit       Replay, Training, Registers, Credits;
                            return and NAK count through a retrain until the     Paducah-FSB interface, section Meeting
                            DUT's end marker; the DUT must still start from      on one resource; review case P3
                            records of 0 (echo 0 in its first flit, a pool's
                            worth of class B, a replay from the flit NAKed).
                            NAKs of idle flits with nothing to replay, and a
                            NAK whose header acknowledges every flit, leave
                            ``REPLAYS`` alone; one replay counts one. A NAK and
                            an acknowledge in one fresh header start a replay at
                            that acknowledge, start none when it covers every
                            flit, and restart a running replay there, with the
                            peer's flits in both phases against the DUT's. At
                            the end the peer's headers keep its old counters
                            until 56 cycles after the DUT's end marker (the
                            last is decoded 36 cycles after the DUT's first
                            flit); the DUT must keep echo 0 until the peer's
                            first NAK, send exactly a pool of B to E against
                            held sinks and replay from the flit NAKed. Last, a
                            peer retrain over a channel of 95 cycles each way,
                            with ``POOL_A`` lowered while the DUT's transmitter
                            is up and its receiver is not (see below)
``test=retrain_races``      ``POOL_A`` read with a link reset from 4.5 to 46.5   Messages lost at a retrain, Training,
                            ns into the access, 7 ns apart, and pool writes      Counters; Paducah-FSB interface,
                            raced at 25.5 and 39.5 ns; then retrains while up    sections APB, Registers and Meeting on
                            with messages waiting in the DUT: ``CTRL`` 0x2 and   one resource
                            0x3 with the peer's pools at 1 to 3 and slow
                            returns (0x3 aimed at a credit release), the peer at
                            both flit phases, and 0x3 during a replay with every
                            class at full rate (see below)
=========================== ==================================================== =========================================

The pool case of ``test=apb`` hides the peer's ready periods, so the DUT
takes its end marker as the peer's ready and sends its own end period after
it. ``STATUS`` then shows RX up with the link down for about a period, and the
case starts a write of 20 to ``POOL_A`` 10 cycles into the peer's end period,
which reaches the link domain after RX is up. The write must be taken, and
class A must still get its old pool of 10 credits at link-up and 20 after the
next retrain (Paducah-FSB interface, section Registers).

The long channel case closes ``test=nak_replay``. Traffic runs both ways at
half rate (the peer sends a payload flit every other flit) while five DUT
payload flits fail at the peer, one at a time, each NAKed and answered by a
replay. The peer's NAK count is then 6. The peer retrains and keeps its
counters through training, and from that moment the channel between the pins
takes 95 cycles each way. The words that were in flight when it grew are
zero, so the DUT sees 95 cycles of silence before the peer's markers. The peer
holds its end period until 16 cycles after the DUT's first flit, and its end
marker then reaches the DUT's pins 112 to 124 cycles after that flit in the
phases we tried, well inside the 255 cycles that the DUT waits after taking
the peer's ready. Meanwhile the run writes 10 to ``POOL_A`` (from 25) and then
reads ``STATUS``, which must show the transmitter up and the receiver down
(0x5). After link-up every class runs at full rate both ways for 200 cycles,
and then one bit of a DUT payload flit is flipped at the peer.

The case expects the following:

* Every DUT flit that leaves before the peer's end marker of that training
  reaches the DUT's pins carries acknowledge 0, NAK count 0 and credit returns
  0 in all five classes (specification, section Training). At least 30 such
  flits must leave, or the case missed its point. We see 62.
* The first class A credit return that the peer takes is 10, the pool in
  force when the DUT's receiver came up (sections Credits and Training, and
  Paducah-FSB interface, section Meeting on one resource), and the peer never
  holds more credits of a class than the DUT's pool and deliveries allow.
* The peer's NAK carries count 1, and the DUT replays from the flit NAKed
  within the replay latency bound (section Latency). There is no retrain, and
  the scoreboards see every message delivered once and in order.

The peer keeps the same rule in this case. From its first flit until its
receiver is up, about 40 cycles later, its headers carry 0 as acknowledge, NAK
count and credit returns. Its kept NAK count of 6 therefore never reaches the
DUT. In a scratch run with the peer's rule turned off, the DUT's records,
which open two periods after its first flit, took the 6, and the DUT never
answered the NAK 1. The RTL of the previous release fails the case. Its first
flits carry credit returns of 25 in every class, and the peer takes 25 for
class A against the new pool of 10 and soon holds 18 credits where the pool
allows 3.

Only this case judges the DUT's headers before the peer's end marker. The
previous release also fails the ``resets``, ``apb``, ``detection`` and
``full_stripe`` runs on that check, in trainings where its transmitter comes
up first, so the other runs leave it out. The first credit check runs in
every run.

The deep receive queues of ``test=apb`` take the pools to 96 for class A
and 29 for class B with ``link_enable`` clear (lowered pools first, so the
sum rule holds at every write), bring the link up with both classes stalled
at ``fab_rx``, and let the peer send class A alone, one message a flit, until
A leads by B's pool; then A and B share flits until all 125 credits are held,
which the run checks. The stripe then holds about 90 entries, the shared ones
at the top, and class A's queue more than 64. B is released first and keeps
flowing while A still holds its half of the shared entries, so freed entries
are reused while older ones are held. A is then released, and afterwards runs
behind a ready of 50% while the peer keeps sending it and every other class
is idle, which keeps its egress buffer near full while its queue empties. A
second round does the same for class B with class C as partner and pools of
102 and 23, which fills about 96 entries. The pools then return to their
defaults.

The stored order case of ``test=backpressure`` checks that the stored path
reads the oldest queue head first. Classes D and E are stalled at ``fab_rx``
while the peer sends them in groups of three flits: D and E together, then E
alone, then D alone, until both pools of 25 are held. A read of the shared
entry then takes both heads, and of the two heads behind them E's is the
older. Both classes are released in the same cycle and stay ready. Each read
takes the same path to its egress buffer, so once the buffers have drained
the messages that were held there, the deliveries follow the read order. No
delivery may then pass a message of the other class that arrived in an
earlier flit. A DUT that reads D's younger head first delivers it a cycle
ahead of E's. The case only shows such a fault for the queue tags that the
groups happen to take after the buffers drain, which depend on the traffic
since link-up.

The split-marker case of ``test=resets`` holds every flit failing the CRC and
puts one training period on the lanes of quads 0 to 3, then one on quads 4 to
7 192 cycles later. A marker search lasts 80 cycles and each new search starts
from nothing, so no search can see all 32 lanes and the DUT must stay up until
the peer trains. A search that runs on while flits keep failing sees both
halves and drops the DUT to training, which the case reports.

The ``retrain_races`` run watches ``fab_tx`` and ``phy_tx_data`` itself from
its first link-up. It frames the DUT's flits from each end period, and the
first two words that fail the flit CRC end them. The first of those words must
be a training word, so a flit whose beat 1 is replaced by a training word
fails the run (specification, sections Training and Messages lost at a
retrain). Every message taken at ``fab_tx`` 12 or more cycles before that word
and not yet in a whole flit is then owed. It must go out in a whole flit after
link-up, before any later message of its class. A message taken 0 to 11
cycles before the word may be lost, as in `Retrain loss window`_. The idle
flits and new payload flits of one stretch of flits carry fresh headers, and
none of them may carry an acknowledge, NAK count or credit return behind the
one before it (specification, section Counters and serial comparison). A
transmitter that still sends a flit after its receiver has cleared its
counters for a retrain fails this check.

The run first races APB accesses against link resets with the peer silent, so
the link stays down. It writes 18 to ``POOL_A`` and reads it back with
``link_rst_n`` low for 50 ns from 4.5, 11.5 and so on up to 46.5 ns after the
read is issued. The read must end with ``apb_pslverr`` and data 0, or OKAY with
18, and never with the reset value 25 (Paducah-FSB interface, sections APB and
Meeting on one resource). At 25.5 and 39.5 ns two pool writes are raced the
same way. A write of 45 with ``POOL_B`` lowered to 5 is taken by the sum rule
before the reset, and would be refused against the reset pools. When the read
raced at the same time was answered OKAY, the link side had carried it out
before the reset, and we take it that the link side treats a write alike, so
the write must be answered OKAY too. A write of 20 with ``POOL_A`` at 5 and
``POOL_B`` at 45 is refused by the sum rule before the reset, and must end
with ``apb_pslverr`` at any time. The reset returns every pool to 25, so the
effect of a raced write cannot be read back.

A link reset at a fixed phase of ``apb_clk`` then restarts the link with the
peer's pools at 1, 2, 3, 1 and 2 and its ``fab_rx`` ready in 15% of cycles,
with every class offered at ``fab_tx``. APB accesses start on a 10-cycle grid,
so this release also fixes the phase at which a ``CTRL`` retrain meets the
flits. It is one at which release 1.1 cuts a flit. The retrains are:

========================== ======================================================
retrain                    what it meets
========================== ======================================================
``CTRL`` 0x2, then 0x1     messages waiting for credit; it measures the cycles
                           from the access to the first training word
``CTRL`` 0x3, aimed        the peer holds ``fab_rx`` for 30 cycles twice, and
                           the second release is timed, from the cycles
                           measured after the first, so that the first flits
                           with the messages that waited are due where training
                           begins
peer, even cycle           the peer retrains an even number of cycles after a
                           beat 0 of the DUT; the pools go back to 25 at it
peer, odd cycle            every class at full rate, C and D always with data
``CTRL`` 0x3 in a replay   the peer fails the first replayed flit three times,
                           and the write starts with the replay that follows its
                           second NAK, which resends about 20 flits
========================== ======================================================

The aimed retrain and the one in a replay must each meet an owed message, or
the case has missed its point and the run fails.

``fsb_quad_front_tb`` trains one quad as the top does (``train_align`` two
cycles after ``train_found``, ``train_search`` cleared when ``train_end`` is
seen). It trains once from reset and then restarts the search at eight points
of the 32-word period, several of them inside the lanes' skew spread. Every
restarted search must raise ``train_found`` within two periods. Like the top,
the bench confirms each alignment by ``train_mark`` within the next period
and otherwise drops ``train_search`` for one cycle, which starts the search
again; three such restarts at most are allowed. Once confirmed, the marker
must come once a period at the aligned position. After each training, 12
flits pass through the quad, and the bench measures from the cycle in which a flit's last word is taken from
``phy_rx_data`` on the latest lane to ``rx_share_valid``, less three cycles.
It prints ``front_cycles`` and checks it against ``FRONT_CYCLES``, plus one
cycle when the latest lane has bit offset 0. It also checks every share and
``rx_crc_partial`` against a bit-serial CRC, a receive-stripe write and read,
a hunt over random flits that finds nothing and one over training periods
that finds the marker, and the three-cycle transmit path for data, idle beats,
training words and replay reads. It has four runs:

================== ===================================== ============
run                lane skew in bits                     front cycles
================== ===================================== ============
(default)          0, 175, 18, 100 (the largest spread)  6
``+skew=narrow``   0, 160, 18, 100 (ten whole words)     7
``+skew=small``    0, 21, 40, 63                         6
``+no_skew``       0, 0, 0, 0                            7
================== ===================================== ============

``fsb_quad_internal_tb`` binds a small watcher into every clock gate cell of
one ``fsb_quad``. Each watcher counts the edges that its cell passes and takes
its role (FIFO entry, deskew slot, beat-0 or beat-1 payload gate) from the
instance name. The flattened netlist of the mutant check keeps the cells under
escaped names that still hold that path, so the same bench runs on the RTL and
on every mutant. Because it reaches inside the quad, it is an extra bench of
the quad's sign-off (mutant and coverage checks) and is not run on gate-level
netlists. The far end drives the four lanes without skew, and ``rx_clk`` rises
0.35 of a period after ``link_clk``, so we know which edges follow a reset
release. The bench checks the following:

* It finds 94 gates, 32 of them FIFO entry gates and 48 deskew slot gates.
* In a link reset of minimum length every gate passes every edge, from the
  second ``link_clk`` edge after ``link_rst_n`` falls to the edge that
  releases the quad's reset register. The FIFO's ``rx_clk`` side is released
  through two flops, so its 32 entry gates also pass the first two ``rx_clk``
  edges after that release.
* With ``test_mode`` high for 16 cycles every gate passes every edge.
* Out of reset, exactly one deskew slot gate per lane passes each edge.
* The beat-1 payload gate passes an edge exactly when ``rx_share_valid`` and
  ``rx_share_payload`` are both high after it, and the beat-0 gate one cycle
  before that. Each payload gate thus passes once per payload flit and never
  for an idle flit, and both counts must equal the payload flits sent. While
  idle flits arrive, no ``link_clk`` gate other than the deskew slots passes
  an edge.
* The first alignment is confirmed by ``train_mark`` within a period. A ready
  pattern at a filler position does not raise ``train_ready``, and the first
  ready status raises it in the cycle after ``train_mark``.
* A hunt over training periods raises ``train_found``, and one with a lane held
  at zero does not. Each silent-lane hunt follows a full one, so the silent
  lane still holds a detection from before the hunt began.
* In a search, a lane whose marker comes 11 words (``DESKEW_WORDS - 1``) ahead
  of the other three lanes' is found with them, and one 12 words ahead is not.
* ``train_found`` follows the marker at ``phy_rx_data`` by the same number of
  cycles in every search, so each restart puts the FIFO back at the fill it
  started with.

=================== ==========================================================
run                 what it does
=================== ==========================================================
``test=gates``      reset, 16 cycles in test mode, reset, training, 40 idle
                    flits, then 32 flits of which 20 are payload (a run of
                    eight, alternating with idle, and in pairs), and a last
                    reset
``test=detection``  reset, training, four full and four silent-lane hunts
                    (each lane once), then for each lane a search with its
                    marker 11 words ahead and one with it 12 words ahead, and
                    a training from a restarted search. Each search starts one
                    cycle later than the last, so the restarts meet the
                    FIFO's write pointer at eight phases
=================== ==========================================================

Interface outcomes
------------------

Each outcome that the Paducah-FSB interface document gives for requests that
meet on one resource, and each register rule, is checked at the pins by the
run below. The scoreboards of every run back up those that name no case of
their own.

=============================================== ======================================================
outcome (Paducah-FSB interface)                 checked by
=============================================== ======================================================
two classes offered in the same cycle           every run (scoreboards); ``sustained_workload``
C and D with data both waiting                  ``gating``, C and D alone
credit return and consumption in one cycle      ``sustained_workload``, ``errors`` (peer holds no more
                                                than its pool; credit returns at rest)
stale credit return in a replayed header        ``errors``, stale headers
NAK arriving during a replay                    ``errors``, long replay
retrain during a replay                         ``errors``, the peer's eight NAKs;
                                                ``retrain_races``
cut-through and stored path on one class        ``backpressure`` (scoreboard order)
two class queue heads read together             ``backpressure``, stored order
every pool held and flits unresolved            ``backpressure``, type copies set on failing idle flits;
                                                ``full_stripe``, the whole pool on class D
``fab_rx_x_ready`` low at a retrain or reset    ``training`` (``fab_rx_d`` held), ``resets``
pool written while RX is down                   ``apb``, pools written with the link down;
                                                ``nak_replay``, long channel case (transmitter up)
pool written with RX up and the link down       ``apb``, pool case
pool written while the link is up               ``apb``
``CTRL.retrain`` written while training         ``apb`` (``RETRAINS`` read 0 afterwards)
``CTRL`` written 0x2 while up                   ``apb`` (one retrain counted, held in training)
``link_enable`` cleared in the end period       ``apb``, end period case
APB access racing a link reset                  ``resets``, a link reset in each of ten APB cycles;
                                                ``retrain_races``, reads and pool writes
APB reset during a link-domain access           ``resets``, an APB reset in each of six APB cycles
link and APB reset together                     ``resets``
registers after a link reset and an APB reset   ``resets`` (``CTRL``, ``POOL_E``, ``CRC_ERRORS``)
``ID`` and refused accesses without wait state  ``apb``
``phy_tx_data`` zero in link reset              every run
end finished on the peer's ready alone          ``detection``, end period held back
end finished on the peer's end marker alone     ``apb``, pool case
ready word away from the status position        ``detection``
peer ready but no end period from it            ``detection`` (back to training 223 to 262 cycles
                                                after the DUT's end marker)
search starting inside the lanes' skew spread   ``detection``, resets at four words of the period
marker hunt with a lane never seeing it         ``detection`` (each lane of quad 0), ``resets``
=============================================== ======================================================

Three outcomes are not checked. A counter read that meets its own event in the
same cycle is free to return either count. Saturation at 0xFFFF would take
65,535 events, far beyond the time of a run. A retrain written, rather than
``link_enable`` cleared, inside the end period takes the same path in the
training logic and is not tried separately.

Internal bench
--------------

``fsb_link_internal_tb`` drives the same pins with the same peer model and
clocks, and scores the messages of both directions in order. Its checks live
in monitors that it binds to every ``ICGx1_ASAP7_75t_R`` cell and every
``fakeregfile_128x64`` macro. Those cells keep their instance names in the
flattened netlist that the sign-off mutant check simulates, so the bench
builds there as well as on the RTL. A gate counts as open in a cycle when its
gated clock pulses. The monitors check three properties of the specification:

* While ``link_rst_n`` is held, from ten link cycles after it falls until its
  release, every gate opens in every cycle of its clock, because every reset
  forces every clock-gate enable on (specification, section Resets). This
  covers the receive FIFO's entry gates on ``rx_clk_q`` as well.
* Through 400 idle cycles after link-up, and again after traffic has drained,
  no gate of a quad opens except the deskew slot gates and the FIFO entry
  gates, and neither do the top's root gates over the receive store, each
  receive column's egress buffers and each transmit column (specification,
  section Power and scan).
* Every write into a quad's receive stripe is that quad's share of a flit the
  peer sent, bit for bit, beat 0 into the lower macro and beat 1 into the
  upper one, header and CRC bits included (specification, section Receive
  stripe reserve).

The ``fill`` run also stalls every class at ``fab_rx`` until all 125 credits
are held, with one message a flit, which fills the stripe to about 94 entries.
The free list hands out the lowest free entry (the protocol model document,
section Receive pipeline model), so the entries written since link-up must
form one run from entry 1. The bench fails if no monitor was bound, so a
build that drops the binds cannot pass.

================ ================================================================
run              what it does
================ ================================================================
``test=resets``  both resets at twice their minimum from the start, then
                 traffic, a link reset alone three cycles past its minimum in
                 mid-traffic, and both resets at their minimum
``test=idle``    link reset, link-up, 400 idle cycles, traffic both ways, drain,
                 400 idle cycles
``test=fill``    link reset, link-up, every class stalled until all credits are
                 held, then released and drained
================ ================================================================

The three runs take about 7 s together. A check that each gate rises with
``link_clk`` or its quad's receive clock was tried and dropped, because the
extra time comparison in every monitor made the runs five times slower.

Timing conventions
------------------

Outputs are sampled at the rising edge of ``link_clk`` and inputs change at the
falling edge. The eight receive clocks run at the link period. Quads 0 to 3
take their receive clock's rising edge 0.25 of a period after ``link_clk``'s
rising edge, while ``link_clk`` is high, and quads 4 to 7 at 0.65 of it,
while it is low (before the change in Receive clock phases and bench time,
a phase of its own for each quad, 0.05 to 0.35 and 0.55 to 0.85). A word counts as being at ``phy_rx_data`` in the link cycle
in which its receive clock takes it, and a flit's last word is the latest one
over all lanes, skew included. Both latency figures subtract ``FRONT_CYCLES``,
and the replay figure also the five cycles to NAK acceptance.

Retrain loss window
~~~~~~~~~~~~~~~~~~~

Both events are counted at the rising edge of ``link_clk`` at which the bench
samples them. A message is taken at the edge where ``fab_tx_x_valid`` and
``fab_tx_x_ready`` are both high. The first word after the DUT's last flit is
the word at ``phy_tx_data`` at the edge after that flit's second beat; it is
found because the two words from there fail the flit CRC. A message lost
unsent passes when that word's edge is 0 to 11 edges after the message's
edge, so a message taken in the same cycle as the word counts as zero cycles
before it, and one taken after it may not be lost. Whether the word is
filler, status or marker does not matter.

The specification now lets no message taken at ``fab_tx`` be dropped unsent at
a retrain, but this check, which every run makes, still allows the 12 edges,
and ``test=retrain_races`` holds the DUT to the same window. A message lost
unsent fewer than 12 cycles before the training word would therefore pass
the bench.

Decisions where the specification is silent
-------------------------------------------

* ``rx_crc_partial`` is the register after the share's 124 bits from zero,
  without the final inversion.
* A replay restart that begins at the flit the replay would have sent next
  cannot be seen at the pins. Within the replay latency bound after a new NAK
  reaches the DUT, any replayed flit may be that restart, and an idle flit
  there may come early. From a NAK of the peer until
  the replay's first idle flit, the DUT's headers are stale for at most the
  NAK's way to the DUT, the replay latency bound and 16 replayed flits (57
  cycles).
* A replay may pass over flits that the peer acknowledged after it began.
* A far end that stays silent past one 80-cycle marker search is searched for
  again after every further four failing flits.
* A link reset of the DUT cuts its end period short when ``link_rst_n``
  falls from ``RESET_ASSERT_CYCLES`` cycles before the end marker's edge up
  to the status word's edge.
* ``fab_rx_x_valid`` may fall up to 16 cycles before the first word after the
  DUT's last flit, for the pipeline from the training decision to the pins.
* The ``link_enable`` clear inside the end period is aimed by the latency of a
  clear while up (the first training word 24 cycles after the APB access
  began), and counts as inside when it falls 4 or more cycles from either end
  of the period.
* An APB reset alone leaves the link up and the link-domain registers as they
  were.
* The stored path must reach full slot fill and cut-through latency within
  100 flits after the last stall.

Results
-------

One pass of ``tb/run.sh`` on commit ``7fac5d8``, seed 1 as the script runs
it, while a layout run and CI shared the 15 cores; times are wall-clock
seconds. Every run passed, the quad's and the internal bench's included.

===================== ======= =========== ==================================================
run                   result  time (s)    figures
===================== ======= =========== ==================================================
quad_front wide       pass    0.1         ``front_cycles`` 6
quad_front narrow     pass    0.1         ``front_cycles`` 7
quad_front small      pass    0.1         ``front_cycles`` 6
quad_front no_skew    pass    0.1         ``front_cycles`` 7
sustained_workload    pass    1.8         ``slot_fill_pct`` 99.8, ``rx_latency_cycles`` 7,
                                          ``load_from_ns`` 446, ``load_to_ns`` 2046,
                                          ``cycles`` 2147
idle                  pass    0.7         ``idle_from_ns`` 346, ``idle_to_ns`` 746,
                                          ``cycles`` 847
errors                pass    3.9         ``replay_latency_cycles`` 7, ``cycles`` 5152
training              pass    1.7         ``cycles`` 1914
backpressure          pass    5.0         ``cycles`` 6911
gating                pass    1.4         ``cycles`` 2196
resets                pass    6.0         ``cycles`` 8726
apb                   pass    12.6        ``cycles`` 18361
detection             pass    3.3         ``cycles`` 5562
full_stripe           pass    1.4         ``cycles`` 2100
idle_after_traffic    pass    0.8         ``idle_after_from_ns`` 747, ``idle_after_to_ns``
                                          1147, ``cycles`` 1248
nak_replay            pass    2.5         ``cycles`` 3970
retrain_races         pass    2.4         ``cycles`` 3950
===================== ======= =========== ==================================================

The twelve runs of the sign-off bench take 42.7 s together in this pass,
and 36.0 s in a sign-off bench check on a quieter machine, against the 40 s
that the sign-off asks for all runs together. ``apb`` alone takes about a
quarter of it.

The long channel case of ``nak_replay`` takes that run from 3,970 to 5,300
cycles, about 0.85 s more at the speed of the pass above. A sign-off bench
check of the bench of commit ``6e500b4`` on the RTL of ``6212f59`` passed all
twelve runs in 43.0 s together on a loaded machine, ``nak_replay`` taking
3.0 s of it, and a pass of ``tb/run.sh`` there printed the same figures as
above for every other run.

The stale-credit check was tried on a stand-in: the same errors run with the
peer's replayed headers marked fresh once their class A return lags by more
than half the range, and the DUT's own assertions off. The peer then reports
class A sent beyond its pool (46 held, pool 45) from cycle 2336, so a DUT
that takes a stale credit return as fresh fails the run.

Mutant check
~~~~~~~~~~~~

The sign-off mutant check draws 30 mutants over all modules and 20 in the
control logic of the synthesised ``fsb_link`` and runs the bench on each. With
the bench before the pool rule from the defaults and the deep receive queues,
it caught 20 of 30 and 16 of 20. With them it caught 23 of 30 (one more proved
equivalent) and 18 of 20, all five new catches in ``test=apb``: the pool rule
catches the sum computed with the old value of the pool being written, and the
deep queues catch class A's queue wrapping at 64, class A's egress reservation
read from class E's count, and two faults in the per-entry remaining counts
(entry 95 updated together with entry 91, entry 67 updated with every other
entry), which free a shared entry while one of its messages still waits. The
link resets past the minimum length catch none of the reset-term mutants.

The stored order and split-marker cases were then added for two of the nine
survivors, and the check was run again on the same draw (run ``mut_new``):

============================== ============ ============
bench                          all modules  control
============================== ============ ============
bar                            26 of 30     14 of 20
before the two cases           23 of 30     18 of 20
with them (``mut_new``)        25 of 30     18 of 20
============================== ============ ============

The two new catches:

* D's second queue tag with bit 4 stuck at 0 where it is compared with E's
  second tag, in the next-cycle age relation of the stored path. When one read
  takes both heads, D's younger second head is then read before E's older
  one. The stored order case sees a D message delivered a cycle ahead of an E
  message that arrived a flit earlier.
* A hunt request during a running marker search restarting its 80-cycle
  timer. The search then never ends while flits keep failing, and collects the
  two halves of the split-marker case into one find.

The internal bench was then added for the survivors that only the inside of
the design shows. The same draw, with the main bench at its state of
``mut_base`` and the internal bench beside it (run ``mut_new2``), gave:

======================================== ============ ============
bench                                    all modules  control
======================================== ============ ============
bar                                      26 of 30     14 of 20
before the two cases                     23 of 30     18 of 20
with them (``mut_new``)                  25 of 30     18 of 20
main bench again (``mut_base``)          25 of 30     18 of 20
with the internal bench (``mut_new2``)   28 of 30     19 of 20
======================================== ============ ============

One mutant in each draw is proved equivalent and replaced. The main bench
alone still catches 25 of 30 (83.3%) and 18 of 20, and only its own bench
counts at a release, so the release bar for all modules is not met yet. All
four new catches come from the internal bench, each first seen in its
``fill`` run:

* A header bit of quad 0's receive-stripe write data inverted (bit 1 of the
  share). The stripe check finds a write that is no share of the peer's
  flits.
* Quad 4's beat-1 payload gate closed in reset and open whenever out of
  reset. The reset check finds the gate closed while ``link_rst_n`` is held.
* The free list's hand-out compare of entry 57 matching entry 25, which loses
  entry 57. The fill writes entries 1 to 56 and 58 to 95, and the bench
  reports entry 57 as never handed out.
* Column 0's class E ingress gate not forced on in reset. The reset check
  finds it closed.

Every one of these also fails the internal bench on the mutant netlist when
run by hand, and the idle check was shown on a copy of the RTL outside the
repository with the store's root gate enable tied high, where ``test=idle``
reports the gate open at idle in cycle 297 and the other two runs pass.

The survivors, and why neither bench shows them:

* Row 87 of class E's queue clocked by the inverted link clock. The row
  loads the same data half a cycle early, and the read of a row in the cycle
  of its write is bypassed by the pushed element, so nothing changes in a
  zero-delay simulation. A monitor check that every gate rises with
  ``link_clk`` or its quad's receive clock would catch it, but it made the
  internal runs five times slower and was dropped.
* The CRC check's enable stuck on. Flits are then checked while the receiver
  is held cleared, in the cycles after the link drops while the quads still
  frame. The sequence logic, free list and store are held cleared and take
  nothing from them, so only the receive link's flit gate and the store's
  control gate open in those cycles. The specification states no closed
  gate for them at a retrain.
* Quad 3 lane 0's marker age with bit 3 stuck at 0 outside reset, so the age
  never reaches the window and the lane never drops a stale detection. The
  search then restarts instead of settling within two periods, which the quad
  bench's restarted searches would show on that lane. No top-level run starts
  a search inside the lanes' skew spread with that lane late, and the extra
  period of training is not judged at the pins.

The quad's own mutant check runs the top-level bench with the mutated quad
in all eight places (``dut.u_quad0`` and its neighbours). It caught 25 of 30
over all modules and 14 of 20 in control logic. Its survivors were gate
enables, the FIFO's reset and pointer synchronizers, and marker detection
faults that a peer sending the proper training pattern never shows. With
``fsb_quad_internal_tb`` added as an extra bench, the check was run again on
the same draw (run ``qmut_new``):

============================================== ============ ============
bench                                          all modules  control
============================================== ============ ============
bar                                            26 of 30     14 of 20
top-level bench alone (run ``fsb_quad_full``)  25 of 30     14 of 20
with ``fsb_quad_internal_tb`` (``qmut_new``)   29 of 30     20 of 20
============================================== ============ ============

Every one of the new catches comes from the quad gate bench:

* The test pin of lane 0's deskew slot 1 gate tied low. In test mode that
  gate passes one edge in twelve.
* The first stage of the FIFO's reset synchronizer stuck high. The write side
  then leaves reset one ``rx_clk`` edge early, and its entry gates miss the
  second forced edge.
* Bit 0 of the synchronized write pointer stuck high. A restart then puts the
  read pointer one word off, depending on the write pointer's phase, and
  ``train_found`` comes a cycle early or late.
* The transmit index gate's enable not forced on in reset. The earlier run
  set this one aside by the check's own rule and drew another in its place.
  Now that a bench catches it, it counts, so ``qmut_new`` credits the
  top-level bench alone with 24 of the 30.
* The beat-1 payload gate open whenever out of reset, and open in beat 0 as
  well when the last flit was payload.
* The marker term of ``train_ready`` stuck high, which reports the ready
  pattern at a filler position, and the term of activity, reporting and
  marker stuck low, which never reports ready.
* Lane 0's detection never dropped in a search, and lane 1's age with bit 2
  stuck high, which never reaches the oldest age. Both hold a marker that came
  12 words ahead of the other lanes'.
* Lane 3's detection not cleared at the start of a search or hunt, which a
  hunt with lane 3 silent finds.

The one survivor is lane 1's bit offset without its reset. The offset is
loaded at every alignment before anything that depends on it is valid, so its
reset value shows only in the payload bits of ``rx_share`` and in
``rx_crc_partial`` while neither is valid.

Release figures
~~~~~~~~~~~~~~~

At a release only the top-level bench counts, so we moved what the two
internal benches showed inside onto the pins, as far as it reaches a port.
The ``detection`` run gives quad 0's lanes a lag of ten words, so that they
are the latest lanes and a search can start between the other quads' marker
and theirs. Detection faults then show as a training that takes too long or
never ends, and a FIFO that restarts one word off shows as a receive latency
that moves from one retrain to the next. Hunts with one lane of quad 0 silent,
a ready word at a filler position and a peer that holds its end period back
cover the rest of the quad's training outputs. The cases listed under
Interface outcomes were added in the other runs at the same time.

Both levels were run with ``--release`` on commit ``204dd72`` with these bench
changes in the working tree (runs ``tb_qmut`` and ``tb_lmut``). The layout
was not built in that tree, so the layout, timing and gate-level checks of
those runs found no files and are not part of this result. Design, bench and
coverage passed in both, and the figures of the mutant check are:

========================================= ============ ============
level and bench                           all modules  control
========================================= ============ ============
bar at a release                          26 of 30     14 of 20
``fsb_quad``, before (``fsb_quad_full``)  25 of 30     14 of 20
``fsb_quad``, now (``tb_qmut``)           27 of 30     18 of 20
``fsb_link``, before (``fsb_link_full``)  25 of 30     18 of 20
``fsb_link``, now (``tb_lmut``)           25 of 30     18 of 20
========================================= ============ ============

The quad's draw is the one of ``fsb_quad_full``, with the transmit index
gate's reset term set aside by rule and replaced by a CRC tap, which is
caught. All new catches are in ``test=detection``:

* Lane 0's detection never dropped in a search, and lane 1's age with bit 2
  stuck high. A link reset released at word 0 of the peer's period starts the
  search between the markers, and status *ready* comes 168 cycles after the
  release against at most 104 without the fault (bound 128).
* Bit 0 of the synchronized write pointer stuck high. The receive latency
  moves from 6 to 5 cycles after three of the four retrains.
* Lane 3's detection not cleared at the start of a hunt. The hunt with lane 3
  silent finds the marker and the DUT trains.
* ``train_ready`` never raised. With the peer's end period held back the DUT
  never sends its own.
* The marker term of ``train_ready`` stuck high. The DUT takes the peer's
  ready word at a filler position and sends its end period.

Each of these was also tried by hand before the run, on a copy of the RTL
outside the repository, and fails the run.

The quad's survivors cannot reach a port of ``fsb_link``:

* The test pin of lane 0's deskew slot 1 gate tied low. It differs only with
  ``test_mode`` high, which no functional run can judge.
* The first stage of the FIFO's reset synchronizer stuck high. The write side
  leaves reset one ``rx_clk`` edge early, and every search restart puts the
  read pointer back at its fill, so no word reaches the deskew any later.
* Lane 1's bit offset without its reset, as above.
* The beat-1 payload gate open in beat 0 as well, and open always. The share
  holds the right beat-1 bits in the cycle of ``rx_share_valid``, where the
  receive column and the stripe take it, and the extra loads are not seen.

The top's draw is the one of ``fsb_link_full``. None of its five survivors in
all modules and two in control logic changes a port in any cycle:

* A header bit of quad 0's receive-stripe write data inverted. The stored
  path reads only the payload bits back, so the stored header is never used.
* Quad 4's beat-1 payload gate closed in reset and open whenever out of
  reset, like the quad's own survivors above.
* The free list's hand-out compare of one entry matching the entry 32 below
  it. The draw does not say which entry, but whichever it is, it is marked
  taken when the lower entry is handed out and then never used. The stripe
  then has one entry fewer, and the full-stripe case with unresolved flits
  still passes with entry 100 lost in this way (tried by hand). Mutant 18
  of the later draw is such a fault, and Top survivors of the main bench
  below says why no run at the pins can show it.
* Row 87 of class E's queue clocked by the inverted link clock, as before.
* The CRC check's enable stuck on, as before.
* Column 0's class E ingress gate not forced on in reset. The ingress
  register is read only after a new message has loaded it.
* Quad 3's FIFO entry 1 gate, lane 0, not forced on in reset. The entry is
  loaded from the PHY before it is read.

The top-level bench therefore stays one short of the bar over all modules at
the top level, on this draw.

Quad survivors after the lane gating change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quad's RTL then gained the quiet-lane gating of the deskew, the word lag
on the training clock and the FIFO's lane gates. Its release run
(``fsb_quad_full``) caught 23 of 30 mutants over all modules with the
top-level bench alone, against a bar of 26, and passed the control draw. All
the survivors are in quad 0 (``dut.u_quad0``):

===== ========================================================= =====================
no.   mutant                                                    outcome
===== ========================================================= =====================
1     lane 1, slot 4 gate, reset term of the enable stuck at 0   no port shows it
9     lane 1, lane gate, test pin stuck at 0                     no port shows it
13    FIFO, first stage of the ``rx_clk`` reset synchronizer     no port shows it
      stuck at 1
15    lane 1, ``select_bit`` without its reset                   no port shows it
16    lane 2, select gate, reset term of the enable inverted     no port shows it
19    lane 0, ``zero_run`` without its reset                     no port shows it
35    lane 3, marker compare at bit position 2, window bit 17    caught (``detection``)
      stuck at 0
100   lane 3, ``zero_run[1]`` inverted at the register output    equivalent
      (control draw)
===== ========================================================= =====================

Mutant 35 sits in one comparator. Window bit 17 is bit 15 of the sixteen
compared at bit position 2, and the marker's bit 15 is 0, so the fault never
loses a marker. It finds a false one instead wherever the window holds
0xFFFE at position 2. The ``detection`` run now ends with a retrain in which
the peer sends 0xFFFE on quad 0's lane 3 as the filler word just before each
marker, with that lane's skew at 2 bits. A lane that takes the filler records
its marker one word early, and its alignment is then a word off. On a copy of
the RTL outside the repository with this fault in quad 0's lane 3, the run
reports that the link does not come up after the retrain (cycle 7755), and
the messages sent after it are never delivered. The run passes on the RTL.

The same retrain puts lane 3 162 bits ahead of lane 2 (164 bits), the latest
lane of the link, so its word lag is 10 or 11 of the window's 12 slots. After
link-up the peer sends three single messages, each followed by 36 idle cycles,
then a burst of eight messages over all five classes and one message more.
Every delivery is scored as usual, and the run fails on any replay the DUT
asks for and on any retrain. A probe on a copy of the RTL outside the
repository shows the lane's lag at 11 after this retrain and the lane going
quiet after every status word of the training periods, so the training
covers a quiet lane at the largest lag. While the link is up the lane never
goes quiet, because quad 0's lanes carry header bits in every idle flit, so
the payload part checks the data at that lag but not the gating.

Mutant 100 inverts bit 1 of ``zero_run`` where it is read, and the increment
reads it there too. From the reset value the read value steps 2, 1, 0, 3, 6,
5, 4, 7, 10, 9, 8, 11, 14, 13, 12, 15, so the quiet flag still rises after
exactly 15 zero words, and nothing else reads the register. No test can catch
it. A copy of the RTL with this fault passes the ``detection`` run, and the
probe shows the lane's quiet flag changing in the same cycles as on the RTL
(190 changes).

The other six change no port of ``fsb_link`` from a start of zeros:

* Mutant 1 leaves lane 1's slot 4 unloaded in reset. After reset the word lag
  is one, so slot 4 is read only after the write counter has passed it. In
  that cycle the slot is written whenever the word or its contents are
  non-zero, and otherwise holds zero in both designs, so both hold the same
  word before it is first read.
* Mutant 9 differs only with ``test_mode`` high, which the top-level bench
  holds low. Even with it high, a quiet lane's registers would reload the
  zeros they already hold.
* Mutant 13 lets the FIFO's write side leave reset one ``rx_clk`` edge
  early. The read side starts at a fill of two words behind the synchronized
  write pointer and every search restart puts it back there, so each word
  still spends the same number of cycles in the FIFO and reaches the deskew
  in the same cycle as without the fault.
* Mutant 15 is lane 1's bit offset without its reset. The offset is loaded at
  every alignment before any output depends on it, as for the earlier draw.
* Mutant 16 opens lane 2's select gate whenever the quad is out of reset, so
  the select registers also load while the lane is quiet, where they reload
  zeros. In reset ``zero_run`` is cleared, so the gate is open in both
  designs.
* Mutant 19 lets lane 0's zero run count during reset as well. It still
  reaches 15 only after 15 zero words in a row, and in reset every slot loads
  each word, so the window and select registers already hold zeros when the
  lane goes quiet.

Mutants 1, 9, 16 and 19 only move clock gate activity, which
``fsb_quad_internal_tb`` watches but which does not count at a release. The
sign-off's design check keeps the main bench at the pins of ``dut`` (run
record Clock gate monitors in the main bench), so these checks cannot move
into it. The quad's whole run at a release on commit ``dd5a1c7``
(``fsb_quad_full``) catches 24 of 30 with the main bench, mutant 35 now
among them, and 19 of 20 control mutants.

A link reset of minimum length in mid-traffic or in mid-training, followed
by traffic, shows none of the six either. Every reset puts the word lag back
to one and the write counter to slot 0, so mutant 1's slot is rewritten in
the fifth cycle after the release and first read in the sixth, wherever the
reset falls. Mutant 13's read side takes its fill afresh from the
synchronized write pointer after every release. Mutant 15's bit offset is
used only after the next alignment has loaded it again. Mutants 16 and 19
change only the cycles in which a lane's select registers reload zeros. The
``resets`` run releases link resets at the minimum length and one to three
cycles past it in mid-traffic, and the ``detection`` run releases them at
four words of the peer's training period. All six survived those runs in
``fsb_quad_full``.

The new case takes the ``detection`` run from 4,925 to 5,562 cycles, and the
nine runs from 51,131 to 51,768 cycles, about 1% more. In the sign-off bench
check of the quad (run ``tb2_bench``) all nine runs pass, and they took 64 s
together on a machine with a load of about 10 (``detection`` 8.0 s). The
top's bench check (run ``tb2_bench_link``) passes as well, in 71 s under the
same load. Neither figure is from an idle machine, so whether the runs stay
under 40 s there was not measured. The mutant check was not run again with
this bench. Later, ``make test`` on commit ``9b2c656`` on an otherwise idle
machine ran the eleven top-level runs of that commit (the ten of the
sign-off's bench and ``idle_after_traffic``) in 49.6 s together, ``apb``
taking 16.9 s, so the bench was over the 40 s note even there. The
receive clock change below brought it under (Receive clock phases and bench
time).

A bench at the quad's own pins was considered as the quad's main bench,
since its pins show more than those of ``fsb_link``. The quad's front bench
(``fsb_quad_front_tb``, four runs in ``make test``) was named as the main
bench in a scratch copy of the quad's configuration, without the extra
bench, and run through the design, bench, coverage and mutant checks
(``signoff run --only``, run ``qfront``, not kept). The design check passed,
but the sign-off's build of the bench stopped at a C++ error in the
simulator's generated code (``'__Vfork_2__sync' was not declared in this
scope``): the join object of a ``fork`` in an inlined task is used in a
function that the split of the generated code moved away from its
declaration. A second scratch version, with each ``fork ... join`` written
as ``fork ... join_none`` followed by the other branch and ``wait fork``
(run ``qfront_b``, not kept), stopped at an error of the same kind
(``'__Vtrigprevexpr_hd73941b3__1' was not declared in this scope``). So no
mutant figure was obtained for it, and the bench builds only with the
options of ``tb/run.sh``. This is a weakness of that bench.
It was not pursued further: the front bench checks the receive front, the
partial CRC, the stripe and the transmit timing, and four of the six
survivors (1, 9, 16 and 19) change only the cycles in which a register
reloads the value it already holds, for any input at the quad's pins, by
the reasons above. A bench at the quad's pins would therefore reach 26 of
30 only by catching mutants 13 and 15 as well as all 24 that the top-level
bench catches.

Top survivors of the main bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the top's run ``fsb_link_checks`` the main bench alone catches 24 of the
30 mutants drawn over all modules. Four more are caught only by
``fsb_link_internal_tb``, which does not count at a release:

===== ============================================================= ========================
no.   mutant                                                        caught by
===== ============================================================= ========================
0     quad 0, bit 1 of the receive-stripe write data inverted       internal bench, ``fill``
3     quad 4, beat-1 payload gate, reset term of the enable         internal bench, ``fill``
      inverted
18    free list, the hand-out compare of entry 57 matching entry 25  internal bench, ``fill``
19    quad 0, receive branch gate, reset term of the enable stuck   internal bench, ``idle``
      at 1
20    class E's queue, row 87's gate clocked by the inverted link   none
      clock
30    the CRC check's enable stuck at 1                             none
95    quad 6 lane 3, marker age without its reset (control draw)    none
===== ============================================================= ========================

None of them changes a port of ``fsb_link`` in any cycle, so no test at the
pins can catch them:

* Mutant 0 inverts a header bit of quad 0's share where it is written into
  the stripe. The stored path reads back only bits 12 to 123 of an entry, the
  payload, so the stored header is never used.
* Mutant 3 opens quad 4's beat-1 payload gate in every cycle out of reset and
  closes it in reset. The register then also loads in beat 0 and in idle
  flits, but it holds the right beat-1 bits in the cycle of
  ``rx_share_valid``, when the column and the stripe take the share. The CRC
  partial is taken from the aligned word, not from this register.
* Mutant 18 makes a hand-out of entry 25 clear entry 57's free bit as well,
  and a hand-out of entry 57 leave its own bit set. The free list hands out
  the lowest free entry, so after every clear entry 25 goes out before 57,
  and 57 is then marked taken and never used. The stripe is one entry
  short, which cannot show, because it never holds more than 122 entries.
  Each class keeps up to six messages in its egress buffers, and their
  entries are free again, so 125 held messages take at most 119 entries,
  and the unresolved flits three more. Note that this fault hands an entry
  out twice only where bit 5 of the entry number is 0, and 57 has it set.
* Mutant 19 keeps quad 0's receive branch open. Every register on the
  branch either has a gate of its own or is a pipeline flag whose inputs are
  all zero whenever the branch enable is low, so only the clock activity
  changes.
* Mutant 20 makes row 87 of class E's queue load half a cycle early. A row
  is read only three places behind the head, and a row written in the cycle
  of that read is bypassed by the pushed element, so no read sees the
  difference.
* Mutant 30 lets the CRC check pass flits while the receiver is held
  cleared, which happens in the few cycles after the link drops while the
  quads still frame. The sequence logic, free list and store take nothing
  while cleared. The receiver leaves that state a few cycles after it sees
  the end marker, more than 20 cycles before the quads frame the first
  flit, so no flit is in the check stage when it does.
* Mutant 95 leaves one lane's marker age without its reset. The age is read
  only while the lane holds a detection, and every detection loads it with
  zero.

The ``full_stripe`` run was written for mutant 18 and takes the stripe as
full as the pools allow: the whole pool of 125 on class D, stalled, one
message a flit, and six failing idle flits with their type copies set while
all 125 are held. It passes on the RTL in 2,100 cycles. We tried it on
copies of the RTL outside the repository whose free list never hands out
the top entries of the stripe. With seven or eight missing the run fails, D
message ``30000006`` being delivered as zeros, the contents of a failing
idle flit written over its entry. With six missing it passes, and so it
does with mutant 18. The run therefore fills exactly the 122 entries
reckoned above. ``backpressure`` and ``apb``, whose stripes reach at most
about 96 entries, pass with eight missing. The stripe keeps six entries that no
reachable state uses, which is why a single lost entry cannot show. A copy
whose class D credit return starts one below its pool fails the run's count
of held messages (124 held) and the credit check at rest.

The new run adds 2,100 cycles, so the ten runs take 53,868 cycles, 4% more.
In one pass of ``tb/run.sh`` on commit ``f3b334b`` with this run added,
held to three cores of a machine with a load of about 13, all 19 runs
pass. The ten top-level runs took 100 s together there, ``full_stripe``
4.4 s of it. In the sign-off's design and bench checks of the top (run
``tb6_bench``) both pass, so the bench still reaches no further than the
pins, and the ten runs took 81 s together, ``full_stripe`` 3.3 s. The
quad's design and bench checks pass as well (run ``tb6_quad_bench``, 65 s,
``full_stripe`` 2.4 s). The run caught no survivor of the top's draw by
hand, and none of the quad's six survivors can reach a pin. The quad's
whole run at a release on commit ``c119a0d`` (``fsb_quad_c119a0d``), with
this run in the bench, passes bench (ten runs, 69 s), coverage and
gate-level simulation and again catches 24 of 30 with the same six
survivors. At the top, the design, bench and gate-level simulation checks
pass on that commit (run ``link_gatesim_c119a0d``: ten runs in 65 s, 20
of 20 gate-level items), and CI ran the top's mutant check with both
benches.

Commit ``2a14db9`` added the run ``idle_after_traffic``, which only
measures a power window and is not in the sign-off's bench list. The
quad's whole run at a release on that commit (``fsb_quad_2a14db9``) and
``make signoff`` on commit ``e291eaf`` (run record Whole sign-off on commit
e291eaf) again catch 24 of 30 at each level with the same survivors. The
control draws gave 19 of 20 at the quad and 17 of 20 at the top.

Receive clock phases and bench time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off asks for all runs of the bench under 40 s together, since the
gate-level and mutant checks repeat them. The runs cost about a
millisecond per link cycle, whatever they do, and a profile of
``test=sustained_workload`` (``perf`` on the bench of commit ``4042814``)
put about two thirds of the time in the simulator's trigger evaluation and
the active region, which run at every time at which a clock changes. The
eight receive clocks each had a phase of their own, so every link cycle
held 18 such times: two edges of ``link_clk`` and sixteen of the receive
clocks.

A zero-delay simulation tells clock edges apart only by their order. The
four quads whose receive clocks rose while ``link_clk`` was high (phases
0.05 to 0.35) all rose and fell between the same two ``link_clk`` edges, and
so did the other four (0.55 to 0.85). No quad's receive domain reads
another's, and the bench's own processes on each receive clock touch only
their quad's slice of ``phy_rx_data``. The bench now gives each group one
time (0.25 and 0.65 of the period after ``link_clk``'s rising edge), which
leaves six times a cycle.

Before taking the change, the bench of commit ``4042814`` and the changed
bench were built in scratch copies (not kept) with a trace that wrote, at
every falling edge of ``link_clk``, the cycle number, ``phy_tx_data``,
``phy_rx_data``, every fabric output and ready, ``apb_prdata``,
``apb_pready``, ``apb_pslverr`` and ``scan_out``. All eleven runs gave the
same traces, line for line (from 847 lines for ``idle`` to 18,361 for
``apb``), and the same logs.

=================================== ============ ============ =========================
runs, wall time                     before       after        where
=================================== ============ ============ =========================
ten sign-off runs, ``make test``    54.3 s       29.7 s       idle machine, this commit
                                                              and ``4042814``
eleven runs, ``make test``          49.6 s       30.5 s       idle machine, ``9b2c656``
                                                              and this commit
ten runs, sign-off bench check, top 42.5 s       20.9 s       ``fsb_link_full`` on
                                                              ``e291eaf``, and
                                                              ``link_bench_phase``
ten runs, sign-off bench check,     40.3 s       24.0 s       ``fsb_quad_full`` of
quad                                                          release 1.0, and
                                                              ``quad_bench_phase``
=================================== ============ ============ =========================

The ``before`` figure in the first row is a single pass of the ten runs
with the bench binary of commit ``4042814`` on the idle machine of this
change. The two sign-off runs of the last rows ran side by side, and the
runs on ``e291eaf`` ran with other checks of the same sign-off, so the
loads differ.

Runs ``quad_bench_phase`` and ``link_bench_phase`` ran the design, bench,
coverage, gate-level simulation and mutant checks of each level with the
changed bench (``signoff run --only``, not at a release). All pass. Lines
and branches by the main bench alone are 100.0% and 98.9% in the quad and
99.7% and 98.5% at the top. On every mutant that both these runs and the
whole runs of ``make signoff`` on commit ``e291eaf`` drew (run record Whole
sign-off on commit e291eaf), the main bench catches and misses the same
ones, with the same survivors at each level. The figures by the main bench
alone read lower here, 22 of 30 and 18 of 20 in the quad and 24 of 30 and
16 of 20 at the top, because outside a release the extra benches count: a
mutant that one of them catches is neither set aside nor put to the
equivalence proof, so no replacement is drawn. That holds for quad mutants
4, 25 and 96, which the release run set aside, and for the top's control
mutant 103, which it proved equivalent and replaced with 112, a catch of the
main bench. With the same verdicts a release would give 24 of 30 and 19 of
20 in the quad and 24 of 30 and 17 of 20 at the top, as on ``e291eaf``.
The top's mutant check took 956 s here against 2,736 s in the run on
``e291eaf``. ``make signoff`` on commit ``5b4bade`` then ran the whole
sign-off of both levels at a release with this bench (run record Whole
sign-off on commit 5b4bade): both end as on ``e291eaf``, 29 checks passed
at each level, mutants 24 of 30 with the same survivors, control 19 and
17 of 20, and the quad's whole run took 6.5 minutes against 11. ``make metrics-power`` on commit
``6339a23``, which rebuilt its gate-level bench from the changed bench,
gives the same figures to the microwatt as on ``2a14db9``: 15.200 mW idle,
75.712 mW load, 20.1%, and 16.104 mW after traffic, 21.3%.

Idle power change
-----------------

The combined idle power change (run record Combined idle power change) gates
the FIFO's input register lane by lane and gives the receive CRC's tap
matrices copies of each beat. Neither may change an output of the quad in any
cycle, so the quad was compared with release 1.0 cycle by cycle: ``make
compare-quad COMPARE_COMMIT=f3b334b`` with seeds 1 to 4, 200,000 cycles each,
found no difference on any of the 363 output bits. The main bench was not
changed, and ``make test`` passed all 20 runs of the four benches.

The quad internal bench checks the quad's gates by structure, so it followed
the design. It now expects 114 gates, 36 of them on ``rx_clk``, and counts
the CRC's three copy gates apart. Its idle flits carry random header bits,
which change lane 0's beat-0 copy from flit to flit, so at idle it allows one
copy gate a cycle besides the four lane gates. A copy of the RTL whose copy
gates open in every beat of theirs, whatever the word, fails the ``gates``
run with "at idle 2 CRC beat copy gates pass an edge".

The quad's whole run at a release on the changed RTL (``fsb_quad_full`` of
release 1.1) catches 24 of 30 mutants with the main bench and 19 of 20
control mutants, as before. Its survivors are the same six faults as in
`Quad survivors after the lane gating change`_, now numbered 1, 9, 13, 15,
17 and 20 (17 and 20 were 16 and 19), and the control survivor is again
mutant 100. None lies in the changed code, and the reasons given there still
hold, so none changes a port of ``fsb_link``.

The top's whole run of release 1.1 (``fsb_link_full``) also catches 24 of 30
with the main bench, and 16 of 20 control mutants. Its survivors 0, 4, 19,
20, 21 and 30 are the faults numbered 0, 3, 18, 19, 20 and 30 in `Top
survivors of the main bench`_, so the reasons given there apply.

Known misses
------------

* A stale acknowledge cannot lag by half its 10-bit range within the eight
  NAKs of one discard state, so a DUT that takes one as fresh is not tried.
* The 16-bit saturation of the error counters and the bound on NAK counts
  above 255 are not reached.
* ``CTRL.retrain`` written inside the end period is not tried; only the
  ``link_enable`` clear is.
* No link reset of the ``resets`` run falls inside the DUT's end period, so
  an end period cut short by a link reset is not seen.
* Scan is not exercised; ``scan_en``, ``test_mode`` and ``scan_in`` are held
  at 0 in the top-level bench. Only ``fsb_quad_internal_tb`` raises
  ``test_mode``, and it checks that every gate passes the clock, not what the
  flops behind the gates load.
* Extra benches do not count at a release. The top-level bench alone
  catches 24 of 30 over all modules at both levels (runs ``fsb_link_checks``
  and ``fsb_quad_full``, and the same survivors in the runs
  ``fsb_quad_full`` and ``fsb_link_full`` of release 1.0, where the control
  draws give 19 and 16 of 20), two short of the bar, and every mutant it misses
  changes no port (Quad survivors after the lane gating change, Top
  survivors of the main bench).
* A stripe entry lost to the free list shows at the pins only when seven or
  more are lost, because the egress buffers keep the stripe at most 122
  entries full.
* A counter read that meets its own event is free to return either count and
  is not judged.
* The quad's front bench builds only with the options of ``tb/run.sh``; the
  sign-off's build of it stops at an error in the simulator's generated code
  (Quad survivors after the lane gating change).
* ``retrain_races`` starts the link reset at seven times 7 ns apart across a
  read, not every nanosecond, to keep the run near 3 s. Those times meet seven
  of the ten 1 ns phases of ``apb_clk``.
* A raced pool write that is carried out and then answered with
  ``apb_pslverr`` is seen only where the read raced at the same time was
  answered OKAY. The reset undoes the write, so nothing else at the pins shows
  it, and a DUT that answers every raced read with ``apb_pslverr`` is not
  tried on it.
* A message that waited only for its slot reaches its flit 12 cycles after it
  was taken in about one flit in 200, with every class at full rate and C and
  D carrying data half of the time (a scratch count). No retrain of
  ``retrain_races`` is aimed at such a flit, and its full-rate retrains meet
  none.
* Messages waiting for room in the 255-flit window at a retrain are not
  tried.
* The DUT's headers before the peer's end marker are judged only in the long
  channel case of ``nak_replay``, and only up to the cycle in which the end
  marker's first bits reach the DUT's pins. A DUT that sends its counters in
  the few cycles between that and its receiver coming up passes.
* In the long channel case the channel grows at the peer's retrain, so the
  five NAKs before it run over wired pins. The peer's end period is held to
  make the window with the transmitter up and the receiver down. A peer of
  this design at a channel of 95 cycles may miss the DUT's 255-cycle wait in
  the worst phase (Chip integration notes, section Known limits), and no run
  tries that.
