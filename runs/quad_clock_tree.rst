Quad clock tree
===============

``make cts-quad`` on the second quad RTL, now timed at the slow and the fast
corner (``CORNERS = slow fast``, hold repair to 8 ps at both). The link
clock's fourteen branch gates (replay and receive stripes, the top
interface's wide registers, training) are moved into two rows under the
``link_clk`` pin before the tree is built. The deskew window's 48 word gates
and the FIFO's 8 entry gates stay with their registers.

The first tree, with ``-max_skew 40``, left 46.9 ps of skew on ``link_clk``
and then took 1,760 hold buffers at a margin of 15 ps:

::

   [INFO CTS-0901]  Latency 167.8 - 214.7 ps, skew 46.9 ps, largest slew at a register 37.8 ps

The tree builder also moved every branch gate back among its registers
(the training gate ended 64 um south of the pin), so the gates that had been
placed by script were not where the tree used them. We now hold the gates
FIRM after legalizing them, and bound the skew at 30 ps, which is what the
port registers are allowed from the mean arrival. Trials of the tree step
alone on the same placement:

============================== ========== ============ ======== =============
tree                           skew bound latency ps   skew ps  link buffers
============================== ========== ============ ======== =============
gates moved, root cell BUFx12  40         167.8-214.7  46.9     153
gates moved                    40         188.5-231.7  43.2     133
gates moved back by the tree   30         193.4-214.7  21.2     122
gates held under the pin       30         202.1-227.6  25.5     138
============================== ========== ============ ======== =============

The last row is the flow's. Each branch gate now sits two to four buffers
below the pin (two for the stripes' data, read data and training gates,
which carry 52 to 128 registers each) with up to ten buffers behind it. The
``rx_clk`` tree has 49 buffers, all below y = 20 um, inside the southern
third (which ends at 37 um); its skew is 2.9 ps. On the routed quad at the
slow corner the memories' clock pins see 184 to 223 ps, inside the
registers' 173 to 232 ps, so they stay on the tree that the builder gives
them and need no move after it.

Slow-corner setup after routing fell from +222.8 ps (gates among their
registers) to +182.1 ps. The worst path is still the deskew window's aligned
word into the partial CRC register, not a gate's enable. After the tree 1,389
hold buffers went in, and 377 more at global route. Nearly all are on scan
paths, where a flop's output runs straight into the next flop's scan input.

Not checked here: clock power with the gates off, which needs the bench's
idle run.
