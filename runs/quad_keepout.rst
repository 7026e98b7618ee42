Quad memory keep-outs
=====================

The first placement of the quad, on a stand-in netlist with the partition's
ports and memories, stopped in detailed placement, which found 558 fixed
cells under a placement blockage (the router's lines are in
``tools/logs/layout.txt``). The memories had a half-density placement
blockage, 2.16 um deep, in front of their pin edges to leave room for the
buffers on the memory nets.

The blockage covered the end caps that the tap step puts at the row ends
beside each memory. Moving it past the row halo and the end cap only moved the
fault to the first column of tap cells (358 fixed cells). The detailed placer
takes no fixed cell under a partial blockage.

We made the keep-out a soft blockage of the same size. Global placement keeps
logic out of it, and repair may still put buffers there. The row halo
(1.08 um across, 0.54 um along the memories) stays the hard keep-out. The
next run placed without violations, and the floorplan check finds no cell
inside any memory's halo.
