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
checked against its own RTL. Only the settings of the equivalence job changed
between the tries of one variant. The checker's own lines are kept with the
tools (tools/logs/equivalence.txt).

================================ ======================================= ==============================
quad RTL                         equivalence job                         verdict
================================ ======================================= ==============================
Q8 alone                         as in CI                                equivalent (7 minutes)
Q4 and Q8                        as in CI                                no answer
Q1, Q1b, Q4 and Q8               as in CI                                no answer
Q1, Q1b, Q4 and Q8               link reset named, registers without a   no answer, budget used
                                 reset given any value after it
all five                         as in CI                                no answer, 7 minutes
all five                         link reset named (16 cycles)            no answer
all five                         link reset named, registers without a   no answer, budget used
                                 reset given any value after it          (1,283 s)
all five                         registers compared after settling       no answer
================================ ======================================= ==============================

With the job as in CI, the checker paired the registers by name and
behaviour, found runs in which 1,393 paired points differed (the
``rx_share`` outputs among them) while no port showed a difference, and
asked for the reset. With the reset named, it pointed at the registers that
the reset leaves unset (the deskew window slots and the ``phy_tx_data`` data
bits have no reset). Letting those take any value after the reset then used
up the search budget. Q4 with Q8 was enough to lose the proof, so the cause
lies in more than the lane gating. We have not found which pairing the
checker misses.

Decision: only Q8 goes into the design, since it is proven, and the other
four stay proposals. The idle-to-load ratio target is therefore still
missed, and the equivalence of the other four is the open item that blocks
them. Not tried: proving each change unit by unit on a netlist of the lane
module alone, and the checker's hint files.
