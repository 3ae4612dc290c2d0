Run r09: release 1.3, power recovery
====================================

Run r09 was ``make signoff THREADS=8 TOP_THREADS=8 SIGNOFF_ARGS=--record`` in
a clean clone of commit ``0cbc4a5``, with no build reused. It built the tile,
its views and the top with its ECO round from the mainline sources, which
carry release 1.2's match count, signed off both levels and ran the own
checks. The release runs, ``make handoff``, the strict antenna deck and
``make power-report`` ran on the same build. The trials that led to it are
in ``runs/w05_power.rst``.

Verdicts
--------

::

    SIGNOFF PASS vtx_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vtx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    OWN CHECKS PASS
    SIGNOFF TARGET PASS

Both power goals passed in sign-off's goals check: the tile at 23.253 mW
(goal 24.2 mW) and the block at 123.373 mW (goal 126.5 mW). The own checks
were the four-state reset on RTL and netlist, scan shift through every chain
(2,480, 2,481, 2,482 and 2,482 flip-flops), layout, TopMetal2 spacing, flat
timing at every tile edge in both modes, flat clock and current density.
The release runs (``signoff run --release``, each with its own ``--out``)
gave SIGNOFF PASS vtx_tile (28 checks) and vtx_top (30). ``make handoff``
gave HANDOFF READBACK PASS: every view of both levels within 0.0053 ns of
flat timing, with 1,254 arcs in each tile view of both modes and 488 in
each view of the block, as in release 1.2.

The strict antenna deck on the block's GDS failed, where release 1.2's
passed:

::

    NOTE 70 markers at 16 gates, 10 of them at ratios up to 220
    OVER ratio 238 at (1989.005,590.37) um
    ...
    FAIL 6 gates over a cumulative ratio of 220, largest 238

The six are the input buffer ``input43`` of ``bc_in_word[28]`` in tiles 1,
2 and 3, 6.6 um inside each tile's west edge, on nets that the west
neighbour drives across the channel. The diode placed at that buffer was
legalized 49 um away in the pin band (42 um in r08), and the stricter deck
counts a diode only where the gate's own metal reaches it. In both runs 68
of the tile's 155 input diodes lie more than 10 um from their gate, up to
63 and 67 um, so the diodes' placement and not this release's change is the
cause. The placement up to the tree is r08's, so the cells around this
diode moved with the new tree's buffers. The kit's own deck
and sign-off's antenna check pass. It is listed as open in the README.

The run took 1 hour 19 minutes to SIGNOFF TARGET PASS with 8 threads: 14
minutes for the tile's flow, 38 for the top's flow with its ECO round and
27 for the sign-offs and the own checks (from the times of the build's
files). Release 1.2's run r08 took 2 hours 15 minutes, because it also
built and signed off the ECO'd top.

Power before and after
----------------------

``make power-report`` on r08's and r09's sign-off, in mW:

===================================  ========  ========  ========  ========
Group                                Tile r08  Tile r09  Top r08   Top r09
===================================  ========  ========  ========  ========
clock buffers and inverters          8.999     5.429     8.901     6.370
clock gates                          0.186     0.156     0.189     0.175
delay cells on the clock             none      none      0.608     0.642
lock-up latches                      0.011     0.011     0.024     0.024
flip-flops, internal                 9.228     9.216     6.605     6.598
flip-flops, output switching         0.709     0.701     0.509     0.495
logic gates                          5.488     5.437     1.679     1.672
data buffers                         2.241     2.236     1.926     1.907
hold delay cells                     0.040     0.063     0.281     0.271
SRAMs                                none      none      12.203    12.203
leakage                              0.004     0.004     0.006     0.005
tiles, 4 x the tile                  none      none      107.625   93.011
total                                26.906    23.253    140.557   123.373
===================================  ========  ========  ========  ========

By unit, in mW (clock buffers counted with the unit whose registers they
drive):

==============================  ======  ======    ==============================  ======  ======
Tile unit                       r08     r09       Top unit                        r08     r09
==============================  ======  ======    ==============================  ======  ======
square root                     7.226   6.040     result store, with SRAMs        12.770  12.258
pair geometry                   4.941   4.226     cluster store, with SRAMs       4.509   4.244
vertex product                  4.932   4.524     intake                          3.486   3.029
cluster file                    2.931   2.782     scheduler                       2.861   2.470
scale                           2.057   1.778     record FIFO                     2.001   1.956
lanes and feedthrough           1.826   1.659     combiner                        1.939   1.886
normalize                       0.793   0.697     result packer                   1.920   1.759
shared clock tree               1.842   1.194     clock trunk and tree            2.675   2.052
other                           0.360   0.352     other                           0.770   0.708
==============================  ======  ======    ==============================  ======  ======

The one change, the tree buffers' list, saved 3.65 mW in each tile and
2.57 mW in the top's cells, 17.18 mW of the block in all (12.2%), measured
by sign-off. The tile trial w01 measured the same tile figure before the
release. Clock gating is unchanged: 89.0% of the tile's flip-flops and
82.2% of the top's are behind gates, with mean enable duties of 0.512 and
0.142.

With the clock running and no input words after reset the block takes
20.28 mW, against 25.86 mW in release 1.2 (``checks/idle_power.py``): the
clock network 12.73 mW (18.28), the registers behind it 7.54 mW (7.56) and
leakage 0.02 mW. The four tiles take 12.05 mW of it (16.24). Nothing but
the clock nets toggles when idle, so the tree's saving shows in full.

Timing before and after
-----------------------

Sign-off, functional mode:

==========================  =================  =================
Figure                      release 1.2 (r08)  release 1.3 (r09)
==========================  =================  =================
tile setup, slow corner     +0.049 ns          +0.294 ns
tile setup, fast corner     +2.184 ns          +2.190 ns
tile hold, slow corner      +0.302 ns          +0.249 ns
tile hold, fast corner      +0.077 ns          +0.071 ns
top setup, slow corner      +0.067 ns          +0.213 ns
top setup, fast corner      +2.258 ns          +2.237 ns
top hold, slow corner       +0.088 ns          +0.197 ns
top hold, fast corner       +0.057 ns          +0.065 ns
top hold, shift, fast       +0.057 ns          +0.059 ns
tile clock latency, slow    1.496 ns           1.600 ns
top clock latency, slow     2.323 ns           2.410 ns
tile clock skew, slow       0.231 ns           0.337 ns
clock slew, typical         66.6 / 46.6 ps     86.5 / 56.8 ps
tile / top static IR drop   0.46% / 0.28%      0.34% / 0.25%
tile / top cell area        305,835 / 327,209  294,504 / 311,335
top standard cells          17,928             17,924
==========================  =================  =================

Clock slew is sign-off's at the clock pins at the typical corner, tile then
top (limit 150 ps). The tile's worst setup path is the same pair index
fanout tree as before; its capture clock now arrives later. The top's
worst setup path still ends in the intake's write queue, now from
``u_intake/word_kind[0]`` (from ``u_cluster_store/intake_bank`` in r08). Hold stays within 0.006 ns
of release 1.2 at the fast corner, so no margin was given away.

The flat clock check gave a skew of 0.467 ns at the slow corner and 0.191 ns
at the fast corner over every register (0.411 and 0.165 ns in release 1.2),
and 2.761 ns of insertion (2.673 ns). The tiles' mean register arrival lies
0.009 ns before to 0.114 ns after the top's flip-flops at the slow corner.

Flat timing at the tile edges
-----------------------------

The top's sign-off reading (tiles by their views) and flat timing, setup at
the slow corner and hold at the fast corner, functional mode:

==============  =====  =========  =========  ==========
Edge            Check  Views      Flat       Difference
==============  =====  =========  =========  ==========
west end, 0     setup  +1.247 ns  +1.259 ns  -0.012 ns
into tile 1     setup  +0.442 ns  +0.432 ns  +0.011 ns
into tile 2     setup  +0.408 ns  +0.399 ns  +0.009 ns
into tile 3     setup  +0.307 ns  +0.295 ns  +0.011 ns
tile 3, east    setup  +0.335 ns  +0.348 ns  -0.012 ns
west end, 0     hold   +0.200 ns  +0.223 ns  -0.023 ns
into tile 1     hold   +0.211 ns  +0.212 ns  -0.001 ns
into tile 2     hold   +0.227 ns  +0.227 ns  -0.000 ns
into tile 3     hold   +0.285 ns  +0.286 ns  -0.001 ns
tile 3, east    hold   +0.271 ns  +0.264 ns  +0.007 ns
==============  =====  =========  =========  ==========

Every edge agrees within 0.023 ns (limit 0.04 ns). The shift mode gave the
same hold figures and setup slack of 16.66 ns and more.

Layout
------

.. image:: tile_routed_r09.png
   :width: 360

The routed tile of run r09, 458.40 x 1,009.26 um, as in release 1.2. The
die, the pin band and the placement are the same as in r08 (the placed
database has r08's checksum), since the tile's sources and flow up to the
tree did not change, and the final database is trial w01's. Its tree has 565 buffers,
nearly all sg13g2_buf_8, where r08 had 569 sg13g2_buf_16, and the tile's
cell area fell by 11,331 um2. The block's picture by unit is
``runs/top_units_r09.png``.

What was not checked
--------------------

Metal density is not checked, as before. The tile's figure that the top
counts comes from the tile's own workload, which issues more pairs and
passes fewer results than the top's workload gives each tile
(``runs/w05_power.rst``); the tiles' power in the top's workload was not
measured.
