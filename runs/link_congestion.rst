Congestion at the centre foot of the band
=========================================

The trial global route of ``link_placed.rst`` (25% of M2 to M7 held back,
clocks from M4) ended 157 tracks short on 145 gcell edges, all horizontal
(M4 95, M6 47, M2 14), at x = 240 to 290 um, y = 113 to 140 um:

::

   [INFO GRT-9010] 145 gcell edges exceed the adjusted capacity by 157 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (272.5, 130.0) (274.7, 132.2) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.

Cause
-----

Cell area is even over the band (50 to 62% in bins of 20 x 9 um), but pins
are not: the bin at x = 260 to 280 um, y = 122 to 149 um holds 5,600 to
6,500 pins against 2,500 to 3,500 in its neighbours. It is the rx store's
entry-table select, 808 ``OA332x1`` cells of nine pins each with their
``AND5`` and ``AND4`` terms, packed at ordinary density. The placer never
swells a cell for its pin count, and the long horizontal nets from quads 3
and 4 to the centre, half of them chains of repair buffers, cross the same
rows at the foot of the band, where every net to a quad's north-edge pins
runs. Over the quads only M7 (north to south) is free, so every net along
the row has to find its track in the band.

Tries
-----

Each placement was redone from the same netlist (68,839 cells) with both
corners loaded, then routed globally as before:

============================================== ======== ======== ==========
placement                                      overflow tightest setup (SS)
============================================== ======== ======== ==========
as placed (``link_placed.rst``)                157      105%     +78.6 ps
same, M4 and M6 held back 15%, not 25%         61       109%
band at 45% use (69.12 um, core 6.5 um taller) 98       108%     +32.2 ps
routability aimed at 90%, trial on 4 threads   52       99%      +47.1 ps
routability aimed at 90%, ``make place-link``  72       98%      +84.3 ps
============================================== ======== ======== ==========

The two runs at 90% differ only in the thread count, which the placer's
result depends on. The tightest area is the share of what detailed routing
can fill; all short edges had free tracks on the held-back share.

Holding fewer tracks back only moved the shortfall, and a taller band spread
every cell but not the select's pins. The placer's own routability loop,
aimed at 90% of the tracks instead of 100%, swells the cells where the
routes crowd, and so spreads the cluster itself; nothing else in the band
moved much. ``flow/fsb_link/config.mk`` now sets
``GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9``, and the band
keeps its 62.64 um.

Not checked: padding the nine-pin cells by one site, tried on the placed
cells at detailed placement only, moved them by 0.6 um at most and changed
nothing (146 tracks); the global placer was not run with it.
