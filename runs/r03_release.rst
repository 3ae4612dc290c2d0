Runs r02 and r03: make signoff from a clean checkout, and release 1.0
=====================================================================

Run r02 was ``make signoff THREADS=8 TOP_THREADS=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit ``d5a7625``, with an empty ``build/``. It built
the tile from synthesis to GDS, its three timing views, the top from
synthesis to GDS, sign-off's extraction of the routed top and the ECO round
on it (flow variant eco), then ran both sign-offs and the own checks. It
took 1 h 53 min (01:47 to 03:40 on the machine's clock).

The tile passed. The top read SIGNOFF FAIL on one item only::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
         vtx_top:slack:setup/func/slow_1p08V_125C: remove the row
    SIGNOFF FAIL vtx_top (not signed off): 28 passed; failed: slack

Setup had passed (+0.084 ns), and the row of run p12e still stood in
``signoff/pending``. Commit ``5bfd5f1`` removed that row and the two 'tool:'
rows, which run e14 had shown to pass, and changed nothing else that the
build reads. Run r03 was the same command in a fresh clone of ``5bfd5f1``
(03:07 to 04:52, 1 h 45 min). Its tile and top came out as r02's: the same tree
target (2.637 ns) and the same slack to the picosecond.

Release 1.0 is commit ``5bfd5f1``. In the same clone, once both sign-offs
had passed and while the own checks ran, we started ``signoff run
signoff/NAME.toml --release --out build/signoff/NAME.release`` for both
levels, ``make check-antenna-strict``, ``make handoff`` and ``make
handoff-pins HANDOFF_TOP_RUN=r03 HANDOFF_TILE_RUN=r03`` (04:43 to
05:13). In the clone the release runs' lock check reads N/A
("nothing was compared"); in the working copy ``signoff lock`` passes. They
leave out the kit's extra DRC rules, as a release of over 10,000 cells
does.

=====================================  ==========================================
Step                                   Result (run r03)
=====================================  ==========================================
tile sign-off                          SIGNOFF PASS vtx_tile: 27 passed
top sign-off                           SIGNOFF PASS vtx_top: 29 passed
own checks                             OWN CHECKS PASS (all eight)
tile release                           SIGNOFF PASS vtx_tile: 28 passed
top release                            SIGNOFF PASS vtx_top: 30 passed
hand-off views and read-back           HANDOFF READBACK PASS, within 0.0052 ns
strict antenna deck                    fail: 6 of 16 gate shapes over 220
=====================================  ==========================================

Figures
-------

==========================================  ==============  ==============
Figure                                      vtx_tile        vtx_top
==========================================  ==============  ==============
setup slack, slow corner                    +0.297 ns       +0.084 ns
hold slack, fast corner                     +0.079 ns       +0.047 ns
static IR drop                              0.46%           0.29%
power, workload run                         26.9 mW         140.5 mW
mean clock arrival, slow / typ / fast (ns)  1.49/0.96/0.66  2.18/1.39/0.95
port registers from the mean                0.128 ns        0.086 ns
mutants, all / control                      28/30, 20/20    30/30, 20/20
cells (all levels for the top)              18,586          87,392
==========================================  ==============  ==============

The top's ECO round read -0.087 ns of setup with sign-off's parasitics,
added no clock delay cell (latest register 2.563 ns, floor 2.213 ns),
resized or buffered 60 drivers of slow edges, buffered 5 SRAM read-data
nets and repaired setup to 0.000 ns. Sign-off then read +0.084 ns. The
largest A_DOUT load is 58.6 fF against 64 fF.

Own checks, before and after
----------------------------

=====================================  ===============  ===============
Check                                  p12 / p12e       r03
=====================================  ===============  ===============
flat skew, slow / fast                 0.823 / 0.285    0.614 / 0.248
flat insertion, slow                   3.124 ns         2.713 ns
tiles' mean arrivals, spread at slow   0.137 ns         0.079 ns
tiles' mean arrivals, spread at fast   0.047 ns         0.029 ns
flat timing, worst setup at a tile     -0.067 ns        +0.282 ns
edge
end utilization at the start, W / E    34.8% / 43.6%    34.8% / 43.6%
end utilization routed, W / E          46.7% / 56.6%    45.8% / 56.3%
=====================================  ===============  ===============

At the slow corner the earliest register is ``u_scheduler/pr_j[10]`` at
2.100 ns and the latest tile 1's lock-up latch at 2.713 ns. The tiles still
clock 0.25 to 0.32 ns after the top's own registers, because the tree is
balanced to the insertion that the tile views give.

Strict antenna deck
-------------------

``make check-antenna-strict`` on the top's GDS flags 70 markers at 16 gate
shapes, against 288 markers at 64 places on run p10's GDS and 268 at 60 on
e14's, whose tiles had no diodes. Ten gate shapes stand at ratios up to
220. Six are over, at 601: the input of the hold delay cell on
``bc_in_word[37]`` in tiles 1 to 3 (two gate shapes each), whose input diode
the legalizer put 69 um from the pin in the crowded pin band. A diode beside
the gate itself, placed after the tile's hold repair, would be the fix; it
was not tried.

Not done
--------

The tile views that the top reads are those of ``write_timing_model``,
whose clock-to-output tables the hand-off read-back found up to 0.32 ns
short. The pictures are ``top_routed_r03.png`` and ``tile_routed_r03.png``.
