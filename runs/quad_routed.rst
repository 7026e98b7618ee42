Routed quad and its first sign-off
==================================

``make final-quad abstract-quad picture-quad`` from the clock tree of
``quad_clock_tree.rst`` (gates under the clock pin), then
``signoff run signoff/fsb_quad.toml`` on the final DEF and GDS. The whole
flow from the netlist to the GDS takes about 90 s on four threads.

Global routing overflowed 472 tracks on its first routes and none at the
end, with 21% of the M2 to M6 tracks in use. Repair at global route added
377 hold buffers. The router finished with no violation, and antenna repair
had nothing to do, since ASAP7 has no antenna rules. Filler and decap cells
fill the rows, and the GDS merge leaves the memories empty
(``GDS_ALLOW_EMPTY``).

The final report reads the extracted SPEF once for each corner
(``flow/common/final_timing.tcl``), and its figures are close to sign-off's:

===================== ============ =========== ===========
figure                flow (final) sign-off    gates free
===================== ============ =========== ===========
setup slack, SS       +182.1 ps    +201.1 ps   +222.8 ps
setup slack, TT                    +292.0 ps
setup slack, FF       +314.9 ps    +329.6 ps   +322.2 ps
hold slack, SS        +15.9 ps     +15.9 ps    +17.0 ps
hold slack, TT                     +12.2 ps
hold slack, FF        +6.6 ps      +6.7 ps     +6.2 ps
clock skew                         26.6 ps
port skew                          15.2 ps
clock slew (TT)                    32.6 ps
router violations     0            0           0
cells (no fill, taps) 9,573        9,569       9,455
utilization           61%          61.4%       61%
===================== ============ =========== ===========

The last column is the run with the gates among their registers, which
sign-off judged too (+236.9 ps setup, +5.4 ps hold, all timing checks
passing). The flow's slow-corner setup is 19 ps below sign-off's on the same
path group; we have not traced the difference, and it errs on the safe side.

The sign-off run passed lock, size, structure, rtl, equiv, crossings,
placement, macros, grid, routing, drc, lvs, parasitics, corners, slack,
clocks, electrical, sdc, constrained and exceptions. The crossings check
first failed on 6,149 unlisted crossings (the FIFO's words, its Gray write
pointer and the link reset into rx_clk); the three ``[[crossing]]`` entries
now in ``signoff/fsb_quad.toml`` cover them. DRC ran on 36 of the 72 windows
and found no violation beyond 15,550 markers in the 13 rules that stock
blocks break too. The bench, gate simulation, coverage and mutants run the
top's testbench, and fail in the top's own logic while its RTL is being
integrated (``signoff/pending``). Power, from that bench's sustained run,
came out at 24.9 mW.

Not checked: the fast-corner libraries of the RVT SIMPLE cells lack the A to
Y arc groups of XOR2 and XNOR2 that the slow ones have, and the flow passes
those arcs by at the fast corner. Clock power with the gates off waits for
the bench's idle run.
