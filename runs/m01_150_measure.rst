Run m01: release 1.3 timed at 6.666 ns
======================================

Before any change for the 150 MHz grade we timed release 1.3's routed
databases (run r09, sources equal to 0cbc4a5) at 6.666 ns with sign-off's
extraction, and synthesized both levels at 6.666 ns (trial s01). The closure
plan reads its steps from these tables.

Sign-off at 6.666 ns
--------------------

``signoff run signoff/vtx_tile_150.toml --only timing`` and the same for
``vtx_top_150`` on r09's build, with the functional SDCs at 6.666 ns::

    fail setup/func/slow_1p08V_125C: -0.3095 ns (at least 0), u_lanes/pair_i[1]$_DFF_PN0_/Q to
      u_geometry/read_out_of_time$_DFF_PN0_/D; 12 of 3754 endpoints miss, by 0.7848 ns in all
    fail setup/func/slow_1p08V_125C: -0.39137 ns (at least 0), u_intake/word_kind[0]$_DFF_PN0_/Q to
      u_intake/g_queue[3].stored[31]$_DFF_PN0_/D; 161 of 5944 endpoints miss, by 30.93 ns in all
    figures: period_ns=6.666 setup_slack_ns=-0.39137 hold_slack_ns=0.058605 ...

Hold does not depend on the period and stays as in r09.

Classes
-------

``flow/closure/path_classes.tcl`` (``make closure-classes``) on the same
databases with sign-off's slow SPEF. Its failing counts and totals equal
sign-off's. Depth counts cells other than buffers and inverters, Buf is the
buffers' and inverters' delay, Clock is launch less capture arrival plus the
0.22 ns uncertainty less reconvergence credit.

=====================  =======  ======  ======  =====  ====  ====  ======
Tile, routed r09       Failing  TNS     Worst   Depth  Bufs  Buf   Clock
=====================  =======  ======  ======  =====  ====  ====  ======
cluster file read      1        -0.310  -0.310  16     11    3.40  0.248
pair geometry          6        -0.170  -0.049  21     4     0.88  0.523
vertex product         5        -0.305  -0.169  19     5     1.78  0.222
square root            0        0       +0.372  16     8     2.47  0.266
port paths             0        0       +0.908  1      1     0.41  0
=====================  =======  ======  ======  =====  ====  ====  ======

===========================  =======  =======  ======  =====  ====  ====  ======
Top, routed r09              Failing  TNS      Worst   Depth  Bufs  Buf   Clock
===========================  =======  =======  ======  =====  ====  ====  ======
intake write queue           124      -26.253  -0.391  14     16    3.56  0.335
intake, other                2        -0.063   -0.054  15     11    3.05  0.319
scheduler and cluster store  9        -0.404   -0.165  14     10    2.80  0.237
SRAM read                    4        -0.299   -0.246  0      2     0.55  0.362
tile edges                   16       -3.183   -0.269  19     10    1.73  -1.120
combiner                     6        -0.731   -0.260  21     3     1.52  0.262
result packer and store      0        0        +0.874  4      9     3.33  0.348
===========================  =======  =======  ======  =====  ====  ====  ======

The synthesized netlists (s01: ``make closure-classes CLOSURE_STAGE=synth``,
ideal clocks, no wires, the reset synchronizers' paths left out) miss nowhere
but at one tile edge:

===========================  ======  =====  ====  ====
Synthesized at 6.666 ns      Worst   Depth  Bufs  Buf
===========================  ======  =====  ====  ====
tile: pair geometry          +1.991  24     6     0.66
tile: cluster file read      +2.636  22     4     0.54
tile: vertex product         +2.923  17     4     0.51
tile: square root            +3.077  17     6     0.79
top: scheduler, store        +1.473  22     9     1.75
top: intake write queue      +2.693  17     8     0.88
top: combiner                +3.112  17     5     0.65
top: SRAM read               +0.723  0      0     0
top: tile edges              -1.588  1      0     0
===========================  ======  =====  ====  ====

The top's tile-edge miss is tile 3's ``scan_out`` against its output budget
with ideal clocks, where the view's clock-to-output holds the tile's insertion
delay. The tile's synthesized netlist equals r09's (18,590 cells, 260,642 um2
with scan flops): ABC's area script does not follow the period.

Reading
-------

Logic depth fits 6.666 ns with over 1.4 ns to spare in every class. The
routed paths lose it to buffer trees on wide selects: the pair index into the
cluster file's read multiplexers (3.40 ns), the intake's word kind into the
write queue's entry selects (3.56 ns) and the cluster store's allocation into
the scheduler. The SRAM read and the tile edge are bounded by clock-to-output,
5.65 ns for the SRAM and 2.78 ns for tile 3's result lane with the tile's
insertion. The closure plan takes one step for each row.

Not checked here: the fast corner at 6.666 ns (the same as at 7.27 ns, since
hold does not depend on the period) and the shift mode, which keeps its
40 ns.
