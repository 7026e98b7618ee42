Checks seen to fail
===================

Each check was run once on a bad input before it was trusted.

The memory list (``scripts/macro_list.sh``) on a file list whose source
instantiates the withdrawn shape, and on a request for that shape:

::

   macro_list: these files still name the withdrawn fakeram_256x128:
   /tmp/mlbad/bad.sv
   macro_list: fakeram_256x128 is not in the memory release

The floorplan check (``scripts/check_floorplan.tcl``) on a copy of the placed
quad with ``u_replay_a`` turned from MY to R0, and a copy of the quad's
settings with M7 as the top routing layer. It exits with 1:

::

   FAIL  top routing layer setting M7
   FAIL  u_replay_a.u_macro (R0) has its pins toward the centre
   FAIL  u_replay_a.u_macro is flush with the west or east core edge
   FAIL  keep-out of u_replay_a.u_macro is free of cells (1688 inside)
   check_floorplan: fsb_quad fails 4 checks

The flow checks (``flow/common/flow_checks.tcl``) on the same turned memory
with an SDC that names a port the quad lacks, and on an SDC with clocks
alone (2,722 endpoints unconstrained). Both exit with 1:

::

   FAIL  every SDC name matches an object: get_ports no_such_port match nothing
   FAIL  u_replay_a.u_macro is placed legally (R0)
   flow_checks: 2 checks fail

   FAIL  every endpoint is constrained and every register clocked
   flow_checks: 1 checks fail

The first scan-chain trace also failed on the real quad, where repair had
buffered the flops' outputs: the trace stopped at the first buffer, and then
at the last flop of a chain that also drives an output port. It now follows
buffer trees and picks the ``scan_out`` port among the ports it reaches.

The equivalence step of CI (``make equiv-quad``) on a copy of the placed
netlist in which one AND2 of the replay stripe's enable logic was turned
into an OR2. The checker found the memory's enable pin different and exited
with 1 (its lines are in ``tools/logs/equivalence.txt``).

The generators of the documents' tables were each run once on a bad input
outside the repository, and each exits with 1:

* ``scripts/macro_table.tcl`` on a copy of the routed quad's DEF with
  ``u_replay_a`` on the withdrawn shape
* ``scripts/pin_table.tcl`` on a copy of the routed top's DEF with
  ``phy_rx_data[0]`` moved 5 um in from the south edge
* ``scripts/macro_paths.tcl`` asked for the withdrawn shape on the quad's
  sign-off netlist
* ``scripts/power_table.py`` on a copy of the power check's output without
  the top's rows.

::

   macro_table: u_replay_a.u_macro is the withdrawn fakeram_256x128
   pin_table: phy_rx_data[0] does not touch the die's edge
   macro_paths: no instance of fakeram_256x128
   power_table: no power for the top: the check ran before the top was routed
