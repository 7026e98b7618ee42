Quad idle gating and the equivalence check
==========================================

The idle power breakdown (runs, Idle power by part) ranked five quad changes
by their estimated idle saving: lane gating while a lane carries only zeros
(Q7, about -3.4 mW over the eight quads), one deskew select index a lane
(Q1, -1.35 mW), the middle 48 bits of ``phy_tx_data`` behind a gate (Q4,
-0.72 mW), one window write counter a quad (Q1b, -0.45 mW), and the FIFO
entries gated lane by lane with an exact enable (Q8). All five were written
together. The bench passed all 12 runs on them, a side-by-side simulation
against the previous RTL gave the same outputs cycle for cycle, and a trial
layout met timing (setup +99.1 ps slow, hold +4.9 ps fast). The continuous
integration step that proves the quad's placed netlist equal to its RTL did
not, however, come to an answer.

Each variant below was synthesized and placed to global placement and then
checked against its own RTL. Only the equivalence job changed between the
tries of one variant.

================================ ======================================= ==============================
quad RTL                         equivalence job                         verdict
================================ ======================================= ==============================
Q8 alone                         as in CI                                equivalent (7 minutes)
Q4 and Q8                        as in CI                                no answer (exit 2)
Q1, Q1b, Q4 and Q8               as in CI                                no answer (exit 2)
Q1, Q1b, Q4 and Q8               link reset named, unset registers       no answer, budget used
                                 chosen after reset
all five                         as in CI                                no answer (exit 2), 7 minutes
all five                         link reset named (16 cycles)            no answer (exit 2)
all five                         link reset named, unset registers       no answer, budget used
                                 chosen after reset                      (1,283 s)
all five                         registers settled after four ticks      no answer (exit 2)
================================ ======================================= ==============================

The checker's own reasons were, for the job as in CI:

::

   points that differ, with registers paired by name or behaviour (1393): rx_share[100], rx_share[101], ...
   no trace: runs made paired registers differ, but no port showed it
   no relation between the registers was found; name the reset, if there is one

and, with the reset named, that the reset leaves registers unset (the deskew
window slots and the ``phy_tx_data`` data bits have no reset). Giving those
registers a value chosen after the reset then used up the search budget.
Q4 alone with Q8 was enough to lose the proof, so the cause lies in more
than the lane gating. We have not found which pairing the checker misses.

Decision: only Q8 goes into the design, since it is proven, and the other
four stay proposals. The idle-to-load ratio target is therefore still
missed, and the equivalence of the other four is the open item that blocks
them. Not tried: proving each change unit by unit on a netlist of the lane
module alone, and the checker's hint files.
