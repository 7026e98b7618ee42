Test scripts
============

Three checks of the project's own, which sign-off does not make: a scan shift
through every chain of the stitched netlists, a four-state run from power-up
in which no control output may be unknown, and a cycle-by-cycle comparison of
the quad's RTL with that of an earlier commit. ``checks.mk`` holds their
targets. The first two write into ``build/checks/`` and the comparison into
``build/compare/``.

============================================ ==========================================================
file                                         contents
============================================ ==========================================================
``checks.mk``                                ``scan-shift-quad``, ``scan-shift-link``, ``four-state``,
                                             ``compare-quad``
``scripts/scan_shift.py``                    traces the chains, writes the shift bench, runs and judges it
``scripts/four_state.py``                    runs a four-state bench and judges its log
``tests/four_state/link_four_state_tb.sv``   ``fsb_link`` from power-up, PHY looped back
``tests/four_state/quad_four_state_tb.sv``   ``fsb_quad`` from power-up, driven as in training
``tests/scan/bad_netlist.py``                netlist copies with one scan fault, for the failure runs
``tests/compare/compare.sh``                 builds the earlier quad under renamed modules, runs and judges
``tests/compare/quad_compare_tb.sv``         both quads side by side on the same random stimulus
============================================ ==========================================================

All three run the simulator through ``sim_run`` in ``tools/tools.mk``: four
states, every register unknown at the start, and the kit's cell models without
their timing. The kit ships its models for one threshold only, so the scripts
copy them under each threshold's cell names into the run's folder.

Scan shift
----------

``make scan-shift-quad`` writes the netlist of the routed quad
(``6_final.odb``) with ``flow/common/write_netlist.tcl``. ``make
scan-shift-link`` does the same for the top, from ``6_final.odb`` once the top
is routed and from ``3_place.odb`` until then, and says which. The top runs as
one netlist with every quad instance as the quad's routed netlist, so the
quads' chains are shifted through the top's ports.

The script first traces every chain in the netlist, from ``scan_out[i]`` back
through buffers, inverters and scan flops (their ``SI`` pin), into and out of
the quad instances, to ``scan_in[i]``. That gives each chain's length and
whether it inverts: each scan flop inverts, since it has only ``QN``. The trace
fails when a chain ends anywhere but its own ``scan_in``, meets a cell that is
not a buffer, inverter or scan flop, loops, or when a scan flop lies on no
chain or on two.

The bench it then writes holds ``scan_en``, ``test_mode`` and both resets at
1, every other input at 0, and runs every clock at 10 ns in phase. From
power-up it shifts a pattern of the longest chain's length plus 256 bits into
every chain at once: a walking one, a walking zero, a toggle and then random
bits, seeded per chain. It samples every ``scan_out`` once a cycle. A chain
passes when its first known bit comes out after exactly its traced length and
every bit from then on equals the bit shifted in that many cycles before,
inverted if the chain inverts; an unknown bit is a mismatch. The script fails
on a missing netlist, a failed trace, a simulator exit other than 0, a time-out
(an hour), a chain without its line in the log, or a log without the bench's
closing ``SCAN PASS``.

``SCAN_QUAD_NETLIST`` and ``SCAN_LINK_NETLIST`` name a netlist copy to check
instead of the one written from the layout.

Results on the routed netlists of commit ``638a64a`` (``make scan-shift-quad``
and ``make scan-shift-link``):

======= ======================= ====== ======== =========== ======== ======
level   chains                  flops  length   inverting   result   time
======= ======================= ====== ======== =========== ======== ======
quad    0 (``link_clk``)        600    600      no          pass     2 s
quad    1, 2 (``link_clk``)     1,202  601      yes         pass
quad    3 (``rx_clk``)          582    582      no          pass
top     4q to 4q+3, each quad   19,072 as quad  as quad     pass     13 s
top     32 to 34, 36 to 38      18,918 3,153    yes         pass
top     35, 39 (``link_clk``)   6,308  3,154    no          pass
top     40 (``apb_clk``)        49     49       yes         pass
======= ======================= ====== ======== =========== ======== ======

The trace follows buffers and inverters between chain cells. On this layout
the router's repair left an inverter pair (``INVx4`` then ``CKINVDCx20``) on the path to
``scan_out[22]``, whose second cell the trace first refused as one that is not on a
chain. It now counts them as two inversions, and the shift confirms the
chain's polarity.

Times are the whole target, netlist writing included. The quad has 2,384 scan
flops and the top 44,347 with its quads, every one of them on a chain.

Failure runs. Each bad netlist was made by ``tests/scan/bad_netlist.py`` from
the netlists above: in the quad's chain 1 the scan inputs of the 301st and
302nd flops swapped, in the quad's chain 2 the shift enable of the 301st flop
tied low, and in the top's chain 36 that of the 1,501st flop. Each target
exited with 2:

=================== ==========================================================================
bad input           what the check reported
=================== ==========================================================================
quad, swap          ``1 scan flops are on no chain,
                    g_lane[2].u_deskew.g_slot[10].word[10]$_DFF_P_ the first``
quad, enable low    ``chain 2: 195 of 256 bits wrong (80 unknown), first at shift 615``;
                    ``chain 2: the first known bit comes out after 676 shifts, not 615``
top, enable low     ``chain 36: 142 of 257 bits wrong (0 unknown), first at shift 3153``;
                    ``chain 36: the first known bit comes out after 2672 shifts, not 3153``
netlist missing     ``build/checks/bad/absent.v is missing``
layout missing      ``build/checks/bad/absent/6_final.odb is missing``
=================== ==========================================================================

The swap is caught by the trace, before any simulation. A flop that loads its
functional input instead of the chain keeps the trace intact and is caught by
the simulation, which is why the check runs both.

Four-state reset
----------------

``make four-state`` runs three benches and fails if any fails:

* ``fsb_link``'s RTL (``FOUR_STATE_RTL``, by default ``rtl/fsb_link.f``), with
  the kit's clock gate model;
* the quad's routed netlist;
* the top's netlist (routed, or placed until then) with the quads' netlists,
  through the same bench as the RTL.

The top's bench starts with every register and both reset pins unknown, with
all clocks running: ``link_clk`` at 1 GHz, each ``rx_clk_q`` at the same rate
at its own phase, ``apb_clk`` at 100 MHz. At 1 ns it pulls both resets low for
their minimum lengths, 30 ns for ``apb_rst_n`` and 50 ns for ``link_rst_n``.
Each quad's ``phy_tx_data`` is looped back to its ``phy_rx_data``, the fabric
offers nothing and takes everything, and APB reads ``STATUS`` until the link is
up. After 300 idle cycles, in which the clock gates of the idle paths are
closed, ``link_rst_n`` falls again for 50 ns, and the bench waits 600 cycles
and for the link to come up once more. From the release of each reset to the
end it samples, once a link cycle, every ``fab_tx_*_ready``,
``fab_rx_*_valid``, ``fab_rx_*_has_data``, ``apb_pready``, ``apb_pslverr`` and
all of ``phy_tx_data``; any bit that is X or Z fails. The link not coming up
within 6,000 cycles of a release also fails. The design's assertions are off
until the first release, as they fire on the unknown state before it.

The quad's bench drives the quad as the top does in training: reset for 50
cycles, then training words with positions 0 to 31 and status *not ready*,
``train_search`` high and its own lanes looped back. For 500 cycles it samples
``phy_tx_data``, ``rx_share_valid``, ``rx_share_payload``, ``rx_read_valid``
and the four ``train_*`` outputs, and it also fails if no marker leaves.

The script fails on a simulator exit other than 0, a time-out (30 minutes),
fewer than 400 cycles checked, or a log without the bench's closing
``FOUR STATE PASS``.

Results, at commit ``a7e6a80`` (the RTL of that commit; the netlists as for
the scan shift):

===================== ============== ================== ============== ======
design                up, 1st reset  up, 2nd reset      cycles checked result
===================== ============== ================== ============== ======
``fsb_link`` RTL      205 cycles     62 cycles          1,314          pass
``fsb_quad`` routed                                     499            pass
``fsb_link`` placed   205 cycles     62 cycles          1,314          pass
===================== ============== ================== ============== ======

The whole target took 6.5 to 9 s.

Failure run: a copy of the RTL in ``build/checks/bad/rtl_reset/`` without the
reset of ``full`` in ``fsb_tx_ingress.sv`` (``full <= '0;`` removed), run with
``make four-state FOUR_STATE_RTL=build/checks/bad/rtl_reset/fsb_link.f``. The
target exited with 2; the RTL bench reported 6,290 unknown samples, the first
``fab_tx_a_ready = X at 55000 ps, cycle 55, after power-up reset`` and the same
for the other four classes, while the two netlist benches passed. The link
still came up, so only the sampling caught it.

Hand-off manifest
-----------------

``make handoff`` ends with ``scripts/handoff_manifest.py``, which lists every
file in ``build/handoff/fsb_quad`` and ``build/handoff/fsb_link`` with its
size, its SHA-256, the commit of the checkout (with ``+changes`` when it has
uncommitted changes) and the stage that wrote it. The stage is the make target
(``final-quad``, ``abstract-link``, ``handoff`` for the SDC of each mode), and
for the layout stages it comes with the first digits of the stage's stamp,
which is the digest of that stage's inputs. The table goes to
``build/handoff/manifest.csv`` and, with the same rows, to the Hand-off manifest
document, which is committed with each hand-off.

The script fails on a file that no stage is known to write, a level without
one of its views (GDS, netlist, SPEF, LEF, Liberty, SDC), a missing or
unparsed stamp, or when git cannot name the commit. The SDC logs therefore go
to ``build/LEVEL/handoff/`` rather than next to the views. Failure run: on the
hand-off folder as the previous ``make handoff`` had left it, with those logs
in it, the script stopped with ``fsb_quad/sdc_func.log: no stage is known to
write this file``.

Comparison with an earlier RTL
------------------------------

``make compare-quad`` takes the quad's file list at ``COMPARE_COMMIT`` (by
default ``204dd72``, whose quad RTL is the frozen one) from git, appends
``_previous`` to every module name in those files and writes them to
``build/compare/``. They are never committed. The bench instantiates the
present quad and the renamed one, drives both from the same ports and
compares all 363 output bits with ``!==`` at every falling edge of
``link_clk``, from the release of the first reset on. ``COMPARE_RTL`` may name
another file list for the present side, which is how the failure runs below
were made.

The stimulus is random and seeded by ``COMPARE_SEED``. ``rx_clk`` runs at the
link rate at a random phase. Each phase of the bench picks one of these:

* training as the top does it, with the 32-word pattern on every lane at a new
  random bit offset (0 to 15) and word lag (0 to 5) per lane, ``train_align``
  a few cycles after ``train_found``, status *ready* and the end marker, and
  now and then a hunt on markers after the search;
* a search with ``train_align`` pulsed at random times, on markers or payload;
* lanes of zeros, idle-like words (non-zero on lanes 0 and 3 only), random
  payload, and sparse single bits on a random subset of the lanes, which
  wake quiet lanes at random points;
* link resets, mostly of 50 to 70 cycles and one in eight of one to three
  cycles, also in the middle of a phase.

The transmit inputs, stripe reads and write indices change every cycle, with
idle beats, payload and stores, replays and training words in turn. The bench
prints ``COMPARE PASS`` only after exactly ``COMPARE_CYCLES`` (200,000 by
default) compared cycles without a difference, and the script fails on a
simulator exit other than 0, a time-out (an hour), a ``DIFFERENCE`` line or a
missing pass line. The ``SEEN`` line counts resets, hunts, ``train_mark`` and
``train_end`` cycles and payload shares, to show that the phases happened.

Results, present RTL of the working tree against ``204dd72``, 200,000 cycles
each, about 2 s a seed:

==== ====== ===== ============== ============= ============== ======
seed resets hunts ``train_mark`` ``train_end`` payload shares result
==== ====== ===== ============== ============= ============== ======
1    163    147   639            304           4,741          pass
2    146    108   615            302           7,297          pass
3    119    153   542            282           4,720          pass
4    148    144   552            265           6,411          pass
==== ====== ===== ============== ============= ============== ======

Failure runs, each a copy of the present RTL with one change, seed 1. Every
one printed ``DIFFERENCE`` lines and ``COMPARE FAIL``, and the target exited
with 2:

============================================================ ==================
change                                                       cycles that differ
============================================================ ==================
bit 0 of the ``phy_tx_data`` edge register inverted          199,725
quiet after ``DESKEW_WORDS + 1`` zero words, not ``+ 3``      26,928
quiet after ``DESKEW_WORDS + 2`` zero words                  5,057
slot written only while it holds a non-zero word             197,792
lane gate open only while the lane is not quiet              196,396
word lag reset to 0 instead of 1                             30,331
word lag loaded from the write counter, not its next value   196,261
``output_sent`` reset to 0 instead of 1                      9
wide branch enable without the late payload flag             2,510
wide branch enable without the framer's part                 56,173
replay branch enable without ``replay``                      8,574
receive branch enable without ``rx_read_valid``              125,782
training branch enable without ``hunt_before``               3,190
training branch enable without the transmit side's part      3,079
FIFO lane part written only for a non-zero incoming word     192,139
marker comparators enabled without the reset term            90,210
marker comparators enabled by the search alone, not a hunt   5,955
============================================================ ==================

Three changes passed, and they are equivalent by construction: the window
write counter reset to 3 instead of 0 (every lane reads relative to it), the
lane select gate without its reset term (the quiet flag is cleared by the
same reset), and the zero counter without its reset (any non-zero word
clears it, and the slots take no other input). The last one matters only
for a start from random register values, which a four-state run does not
show. The ``output_sent`` change shows only after a reset of one cycle,
which is why the bench also applies short resets.
