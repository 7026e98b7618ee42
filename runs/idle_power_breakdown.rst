Idle power by part
==================

``make metrics-power`` on the first routed top gave an idle-to-load ratio of
31.5% (24.64 mW idle over 78.17 mW load, SRAMs left out), against the
specification's 18%. To find where the idle power goes, OpenSTA read the
same libraries, netlists, SDC, SPEF and SAIF as ``scripts/power_ratio.tcl``
and wrote each leaf cell's internal, switching and leakage power at the
typical corner. Its sums matched all 18 figures of the script's table
exactly. Flops were grouped by register name, clock gates by their module,
clock buffers by tracing from the clock ports, and every other cell by the
register group that it feeds. The tree's power above the gates was shared
out by the leaf groups that it drives.

Figures in mW, typical corner; idle and load are the bench's idle run and
sustained run.

========================================== ======= ======= ======= =======
part                                       quads   quads   top     top
                                           idle    load    idle    load
========================================== ======= ======= ======= =======
clock buffers and inverters                4.57    6.26    4.39    6.74
clock gates                                0.30    0.39    0.40    0.55
deskew select index (four copies a lane)   1.18    1.18
deskew current, previous, aligned          2.17    3.61
deskew window slots                        0.85    2.64
FIFO input register and entries            1.60    3.23
``phy_tx_data`` register                   0.70    1.11
receive CRC logic                          1.50    4.62
deskew select logic                        1.29    3.07
receive column header and CRC registers                    0.52    0.80
transmit column edge bits                                  0.21    0.26
store, link, credit, header, replay flops                  0.72    1.04
gated egress, ingress and queue flops                      0.05    11.0
other logic and flops                      3.36    15.4    0.85    16.27
**total**                                  17.52   41.52   7.12    36.66
========================================== ======= ======= ======= =======

Every gate that may close does close at idle: the quads' payload, stripe,
transmit and training gates are never open, and the deskew slot and FIFO
entry gates open one cycle in twelve and in eight, as the lane path needs.
A quad's flops see 663 clock edges a cycle out of 2,435 flops at idle (27%).
The 74.5% of the metrics document counts every flop that sees one edge in
the window, so it overstates the clocked share. About 92% of a quad's idle
power is its lane path with its share of the tree.

Idle flits carry zeros on lanes 1 and 2 of every quad in both beats, and
only the header bits of beat 0 and the CRC bits of beat 1 can toggle, so the
idle power is set by the clocks and not by data. The lane path alone takes
about 16 mW at idle over the eight quads, more than the whole idle budget
of 14.1 mW (18% of 78.17). Gating what lies outside the lane path cannot
reach the target, so the lane path has to get cheaper too.

At the top, the tree above the gates takes 4.24 mW in both runs. The
largest shares drive the 775 gates of the receive store (1.55 mW), which are
never open in the sustained run either, because all traffic cuts through,
and the 296 receive column gates (0.77 mW).

Changes ranked by estimated saving (idle, load, in mW) were: one gate near
the root for the store's queues (-1.8, -1.8), one deskew select index a lane
(-1.35, -1.35), a root gate per receive column (-0.8, -0.25), the middle 48
bits of ``phy_tx_data`` behind a gate (-0.72, 0), gating the link, credit
and replay registers on their updates (-0.6, -0.3), the receive column
header registers loaded only with a share (-0.53, -0.6), one write-slot
counter per quad (-0.45, -0.45), a root gate per transmit column (-0.29, 0),
and, at higher risk, gating a lane's window, select registers, FIFO column
and input register while the lane carries only zeros (-3.4, 0). Together the
estimates give about 18%. They are estimates from this run's per-cell power;
the layout changes that follow are measured again.

Not checked: the breakdown used the first routed top's netlist as
sign-off read it (run ``link_rtl2_signoff_fix1``), since the flow's results
were rewritten while it ran; the ratio itself is the script's, unchanged.

Measured again on the frozen RTL
--------------------------------

Of the changes above, the three top ones (store root gate, receive column
root gates with header loads only on a share, transmit column root gates)
and a lane-by-lane gate on the quad's FIFO entries went into the RTL before
the freeze. ``make metrics-power`` on the routed layouts of that RTL (runs
``quad_fifo_gating_final`` and ``link_root_gates_final``):

=================== ========== ========== ========== ==========
figure              first top  first top  frozen RTL frozen RTL
                    idle mW    load mW    idle mW    load mW
=================== ========== ========== ========== ==========
eight quads         17.52      41.52      17.61      44.51
top                 7.12       36.66      3.53       34.38
ratio               31.5%                 26.8%
=================== ========== ========== ========== ==========

The top's idle power halved, close to the estimate. The quads' did not move,
although the share of their flops clocked at idle fell from 74.5% to 57.5%.
Their load power rose by 3 mW, which we have not broken down by cell. The quads alone are now over the whole idle budget, so the
lane path changes (one select index a lane, one write counter a quad, the
``phy_tx_data`` middle gate and lane gating on zeros) are what remains, and
their equivalence has to be proven first (run record Quad idle gating and the
equivalence check).
