Runs p07 and p08: top placed on the new outline, first full detailed route
==========================================================================

Run p07 placed the top again on the outline that ``make top-outline`` derives
from the 458.40 um tile of run t08 (die 3,123.36 x 1,088.64 um, from
3,109.44 um). Run p08 took it through the clock tree, global route and
detailed route (``make top-route``, 8 threads), with the tile views of t08.

Lock-up latches left out of the balancing
-----------------------------------------

The new flat clock check (``make check-flat-clock``) found the four west
lock-up latches 1.1 ns earlier than the latest register on the tree of run
p05 (skew 1.097 ns at the slow corner, against 0.7 ns). Each latch hung on a
leaf net of flip-flops. The balancing counted only flip-flops, so it gave
those flip-flops a leaf buffer of their own and delay cells, and left the
latch on the early net. ``cts_balance.tcl`` and the arrival report now count
the latches with the flip-flops, and the tree of p08 put all 2,450 of them
between 3.485 and 3.646 ns.

=============================================  ==================  ==================
Clock, placement parasitics, slow corner       p05                 p08
=============================================  ==================  ==================
top flip-flops and latches                     latches 2.69 ns,    3.485 to 3.646 ns
                                               flip-flops 3.51     (2,450)
                                               to 3.73 ns
every register with the tiles' views           skew 1.10 ns        skew 0.270 ns
fast corner, every register                    0.641 ns            0.347 ns
=============================================  ==================  ==================

Detailed route and the tree's spacing rules
-------------------------------------------

Global routing ended with no overflow, and repair after it left the flow SDC
at -0.33 ns (the global-route estimate, which reads about 0.6 ns worse than
extraction on this kit). The sign-off func SDC with placement parasitics gave
-0.048 ns setup and +0.059 ns hold.

The detailed route fell quickly and then slowly::

    violations after each iteration: 9105 2066 1803 399 179 146 108 94 42 42
                                     40 38 38 11 11 11 1 1 1 1 1

The markers of the tenth iteration were Metal2 spacing and shorts, 22 of 40
on ``clknet_0_u_intake/g_queue[3].entry_clk`` and most others on the entry
clocks of the intake queue and the record FIFO. The tree had given every
clock net a non-default rule of double spacing (``CTS_NDR_*``), which the
tile had already shown to be the cause of such late markers. The run was
stopped at one marker, after 70 minutes, and the top now builds its tree with
``-apply_ndr none`` like the tile (run p09).

Not checked in this run: GDS, sign-off, IR drop and the own checks on the
routed top. The placement picture of p07 is ``top_placement_p07.png``.
