Quad lane structure
===================

After the lane gating of the run record Quad idle power, the idle-to-load
ratio stood at 19.7% against the specification's 18%, with the eight quads at
11.92 mW at idle. Every received word was still stored twice, once in the
elastic FIFO and once in its lane's deskew window, and the current register
then picked it out of the window. The window slots and the tree below the lane
gates took 1.63 mW of that at idle.

Idle lanes
----------

We first checked which lanes carry non-zero words at idle. A probe bound into
the RTL bench of the top (``+test=idle``, window 346 to 746 ns as the bench
reports it) counted the non-zero words of each lane at ``phy_rx_data`` and
the bits that change between cycles. Lanes 1 and 2 of every quad and lane 0
of quads 0, 1, 2 and 7 carry only zeros. Lane 3 of every quad and lane 0 of
quads 3 to 6 carry a non-zero word in every second cycle (the header bits of
beat 0 and the CRC bits of beat 1), so every bit that is ever set changes in
every cycle:

==== =========== ===========
quad lane 0 bits lane 3 bits
==== =========== ===========
0    none        ``0x4000``
1    none        ``0xC000``
2    none        ``0x1000``
3    ``0x0190``  ``0xB000``
4    ``0x0232``  ``0x7000``
5    ``0x0646``  ``0x4000``
6    ``0x00C8``  ``0xA000``
7    none        ``0xC000``
==== =========== ===========

That makes 12 of the 32 lanes active, as the budget assumed, and confirms
that the 0.7 mW more of quads 3 to 6 is their second active lane. What
remains at idle is therefore the cost of an active lane's path and the trees
that every quad clocks, not data on quiet lanes.

Change
------

The deskew window moved into the elastic FIFO. The FIFO has
``DESKEW_WORDS + 8`` entries (20) instead of eight, and each lane reads the
entry its word lag behind the read pointer straight into its current
register. The window slots, their 48 gates, the lane gates above them and
the separate select gates went, and each lane has one gate over its current,
previous and aligned registers. A lane goes quiet after three zero words
instead of ``DESKEW_WORDS + 3``, since only those three registers have to be
zero. The bit select and the lag arithmetic in training are unchanged.

The entry count comes from the crossing. At the trained fill the write side
writes the entry three ahead of the read pointer, and the lanes read from one
to ``DESKEW_WORDS`` behind it, so 20 entries leave the same four entries of
margin before the writer reaches the oldest word a lane may read as the
eight-entry FIFO had, and three before it reaches the newest. The argument
stands in the FIFO's comment and in the specification (section Elastic FIFO).
The depth is not a power of two, so the write pointer counts through codes 6
to 25 of a 5-bit Gray code, whose last and first codes also differ in one
bit. Until a lane's lag has passed after the FIFO starts, the lane reads the
first entry read, as the window would have held it.

A smaller saving went in with it. The lanes' lag arithmetic compared and
subtracted the quad's window counter in every cycle, though its result is
only used on training clock edges, so it now sees the counter only while the
training clock runs.

Layout
------

``make final-quad THREADS=3`` ran on this RTL (run
``quad_lane_structure_final`` in the run table). Synthesis gave 7,299 cells
with 2,398 flops and 103 clock gates. The flop count barely moved, because the
12 new FIFO entries hold as many bits as the 48 slots did.

::

   slow  setup worst slack    22.6 ps, total negative slack      0.0 ps, 0 failing endpoints
   slow  hold  worst slack    23.8 ps, total negative slack      0.0 ps, 0 failing endpoints
   fast  setup worst slack   315.3 ps, total negative slack      0.0 ps, 0 failing endpoints
   fast  hold  worst slack     3.8 ps, total negative slack      0.0 ps, 0 failing endpoints

The worst setup path is now a PHY input into the input register (22.6 ps
against 75.3 ps), through twelve hold buffers. The ``rx_clk`` tree drives 80
entry gates instead of 32 and has 101 buffers instead of 59, so its latency
rose from 141 to 146 ps to 155 to 161 ps, and the input delay that follows it
(see the timing constraints document, section Partition port budgets) grew
with it. The lane gate enables, which now come from the FIFO's read select,
were the worst paths in the timing repair after clock tree synthesis. The
``link_clk`` tree lost 47 buffers (124 against 171). Routing ended with no
violations.

Checks
------

=============================================================== ==========================================
check                                                           result
=============================================================== ==========================================
``signoff run signoff/fsb_quad.toml --only design,bench``       PASS, 14 and 12 items (``r3_bench``)
``signoff run signoff/fsb_link.toml --only design,bench``       PASS, 14 and 20 items (``r3_bench_link``)
``make compare-quad``, seeds 1 to 4, against ``204dd72``        FAIL, 45,373 to 74,621 of 200,000 cycles
``signoff run signoff/fsb_quad.toml --only rtl``                PASS, 7 of 7 items (``r3_rtl``)
``signoff run signoff/fsb_quad.toml --only parasitics``         PASS, 3 of 3 items (``r3_power``)
internal quad bench (``+test=gates`` and ``+test=detection``)   FAIL, also on the previous RTL
=============================================================== ==========================================

Both benches give a receive latency of 7 cycles and a replay latency of 7, as
before. The RTL-to-netlist check proved everything but the same 32 points of
the receive CRC register, which rest on random cycles as before.

``make compare-quad`` fails. The differences are all in outputs that carry
no flit when they differ (``rx_crc_partial`` and the header, CRC and payload
bits of ``rx_share``), never in ``rx_share_valid``, ``rx_share_payload``, the
training outputs, ``phy_tx_data`` or the stripe reads. They come from the
register stage that went. In a link reset, and until the FIFO starts, the
previous quad's window held the FIFO's word of the cycle before, so its
current register saw the PHY's data one cycle later than ours. The CRC
partial and the share registers, which are open in reset, then hold
different values, and the payload bits keep theirs until the next payload
share. After a reset shorter than the specified 50 ns, which the bench gives
now and then, the FIFO starts on a stale write pointer in both versions and
reads outside its written entries until the next search recentres it. With 8
and 20 entries those stale reads differ.

To show that nothing else differs, a probe bound into a copy of the compare
bench (in ``build/``, not kept) split the differing cycles by cause, for the
same four seeds of 200,000 cycles with the other simulator. It flagged 14,460
cycles of differing aligned words on a changed copy whose lanes read one entry
too far back at a lag of three.

============================================================= ====== ====== ====== ======
cycles                                                        seed 1 seed 2 seed 3 seed 4
============================================================= ====== ====== ====== ======
in a link reset                                               3,621  3,937  3,646  3,689
up to 20 cycles after a full-length reset                     1,229  1,370  1,260  1,343
after a short reset, up to 8 cycles after the next search     1,073  463    1,005  1,392
payload bits only, not loaded since the last reset            49,372 46,062 57,986 51,224
any other cycle                                               0      0      0      0
aligned words differ, outside the first three cases           0      0      0      0
payload loads of differing words, outside the first three     0      0      0      0
============================================================= ====== ====== ====== ======

Outside resets and their restart, the aligned words of both versions are the
same in every cycle (about 185,000 cycles a seed), so the receive latency did
not change. The compare bench cannot tell this from a real difference, and
its outputs are not masked while they carry no flit.

The internal quad bench counts 103 gates, 80 of them FIFO entry gates and 4
under ``u_deskew``, and fails on its structure checks (a slot gate edge per
lane in every cycle). It already failed on the previous RTL, where it counted
107 gates with 56 under ``u_deskew`` against the 48 it expects, with 433 and
2,062 errors. Its gate counts and the slot gate check need the new structure.

Power
-----

``make metrics-power THREADS=3`` ran with the routed quad of this RTL
(sign-off run ``r3_power`` for its netlist and extraction, outputs in
``METRICS=build/metrics/r3``) in the routed top of the frozen RTL, copied
unchanged, as in the run record Quad idle power.

::

  u_quad4        2.069     5.608     36.9%
  top            3.531    34.417     10.3%
  sum           16.574    78.951     21.0%
  quads           4304     14880     22.4%
  power_ratio: FAIL: idle at 21.0% of full load (at most 18.0%)

The change went the wrong way. The ratio rose from 19.7% to 21.0%, and the
eight quads take 13.04 mW at idle against 11.92 mW before and 44.53 mW at
load against 43.91 mW. Quads 3 to 6 still take 0.5 to 0.8 mW more than the
others, from their second active lane.

``make metrics-power-parts`` with the same settings split the quads' power
by part. The before columns are the new columns of the run record Quad idle
power. Combinational cells count with the register they feed, so the lanes'
read select over the FIFO entries sits in the first row, as the window's
select did before. Figures in mW over the eight quads:

========================================== ====== ====== ====== ======
part                                       before after  before after
                                           idle   idle   load   load
========================================== ====== ====== ====== ======
deskew current, previous, aligned          1.51   2.75   6.39   8.61
clock tree, ``rx_clk`` above the gates     1.24   1.76   1.24   1.76
receive CRC                                1.49   1.47   4.07   4.06
clock tree, ``link_clk`` above the gates   1.12   1.37   1.12   1.37
FIFO input register                        1.04   1.09   4.03   4.41
FIFO pointers and synchronizers            0.41   0.68   0.41   0.68
FIFO entries                               0.31   0.64   2.50   5.07
deskew window slots                        0.71          4.10
transmit edge bits                         0.65   0.62   1.07   0.99
framing, header and CRC bits               0.51   0.51   0.57   0.57
clock tree, under the lane gates           0.92   0.41   2.61   1.14
``phy_tx_data`` register                   0.35   0.36   1.83   1.89
clock gate cells                           0.22   0.27   0.64   0.51
transmit control and replay index          0.26   0.27   0.34   0.34
clock gate enables                         0.19   0.20   0.34   0.25
outputs and unconnected logic              0.14   0.18   2.78   3.05
receive share payload                      0.09   0.10   1.70   1.72
deskew word index and write counter        0.13   0.09   0.13   0.09
quiet-lane counters                        0.17   0.07   0.17   0.09
training                                   0.34   0.07   0.40   0.16
clock tree, under the FIFO entries gates   0.05   0.05   0.28   0.28
receive stripe registers                   0.02   0.02   1.74   1.61
transmit middle bits                       0.02   0.02   3.04   3.02
memory inputs                              0.01   0.02   0.10   0.10
clock trees under the other gates          0.00   0.00   2.31   2.76
all other parts                            0.01   0.01   0.01   0.01
**eight quads**                            11.92  13.04  43.91  44.53
========================================== ====== ====== ====== ======

The window slots (0.71 mW), half of the tree below the lane gates (0.51 mW)
and most of the training part (0.27 mW, the masked lag arithmetic) went as
planned, 1.5 mW in all. The read select cost more than that. Each lane's
20-way select takes an address that is subtracted from the read pointer in
every cycle, so its decode toggles in every cycle even on quiet lanes, and the
current, previous and aligned group grew by 1.24 mW. The ``rx_clk`` tree, which
now reaches 80 entry gates, grew by 0.52 mW, the wider pointers and their
mod-20 arithmetic by 0.27 mW, and the entries' write selects by 0.33 mW.

The structure can still pay, but not with this read select. A one-hot read
pointer, rotated by each lane's lag through a select that stays still at
idle, would change two select lines a cycle instead of a whole decode, and a
power-of-two depth (32) would leave the pointer arithmetic as it was at the
cost of 12 more entries on ``rx_clk``. Neither was tried.

Decision: the change stays out of the design. It raised the ratio to 21.0%
and changed the quad's outputs during and just after a reset against the
previous RTL (``make compare-quad`` found 45,373 to 74,621 of 200,000 cycles
different on seeds 1 to 4, all in cycles that carry no flit), and its setup
slack fell to +22.6 ps. It was built and measured on its own branch, and the
RTL, the specification text and the settings that it would have changed were
not taken. With the frozen RTL's 26.8%, the lane gating's 19.7% and this
21.0%, the idle ratio has missed its target in three different attempts, and
the spread of the remaining power over the twelve active lanes and the trees
that every quad clocks is what limits it.

What was not run: the top was not laid out again with the new quad, so its
tree still reaches the quads' pins as the frozen quad's timing view says. The
quad's whole sign-off (gatesim, mutants, coverage, crossings, timing at every
corner, DRC, LVS) and the equivalence step were not run. The crossing entry
of the quad's sign-off settings still names the window slots as the FIFO
words' destination and needs the current registers instead.
