Runs p15, r04 and r06: tile views from one writer, trunk shift, and release 1.1
===============================================================================

Release 1.0 (run r03) was signed off, but its top read the tiles through views
that ``write_timing_model`` wrote as it stands, its tiles clocked after the
top's registers, and the strict antenna deck found six gate shapes over its
ratio. Release 1.1 fixes the three at their cause. Run p15 was a trial in the
working build (tile, views, top, ECO round, top sign-off stopped before its
end, strict antenna deck). Runs r04 and r06 were ``make signoff`` from clean
clones. Each found a fault that the next commit fixed, and r06 was completed
on its own build with the fixed commit, as described below.

Tile views
----------

``make tile-abstract`` now writes the tile's views with the hand-off's writer
(``flow/handoff/view.sh``): sign-off's extraction of the routed tile, one
corner a session, clock-to-output tables and clock tree arcs measured, and
each view read back against flat timing of the tile before the top reads it.
One view a corner holds both modes' paths, because the top's sign-off times
its shift mode with the same views. The LEF carries the pins' antenna areas.

The views were first compared with the tile's flat timing alone, which the
old read-back did. The project's flat timing check now also times the top
twice at every tile edge, flat and with the tiles' views, with sign-off's
extraction of both levels, and fails on a difference over 0.04 ns. On the
databases of release 1.0 it showed three causes in turn:

* ``write_timing_model`` writes the setup and hold constraints without
  derates, and the top applies none to a constraint. With the tile's 5%
  derates measured into them, tile-to-tile setup went from 0.161 ns kind to
  0.098 ns harsh.
* The constraints held the delay of the SDC's driving cell, which at the top
  belongs to the path that reaches the pin (0.099 ns on ``scan_in[0]``).
  Taken out, tile-to-tile setup agreed within 0.007 ns and hold within
  0.004 ns.
* The west lock-up latches drove tile 0's scan inputs directly with 0.53 ns
  edges, where the view's scalar constraint holds for a buffer's edge: that
  edge read 0.138 ns kind. Each latch now has a buffer behind it.

The table gives the worst slack through each kind of tile edge, as the
top reads it with the tiles' views (the project's check session, with the
same netlist, extraction of each corner, SDC and views as the top's
sign-off) and flat, in release 1.0 (run r03's databases and views) and in
release 1.1 (run r06). Setup is at the slow corner and hold at the fast
corner, in the functional mode; the shift mode gives the same hold figures
and setup slacks over 16 ns. Top to tile is the west end into tile 0, tile
to tile the worst of tiles 1 to 3, and tile to top tile 3 into the east end.

===========  =====  ============================  ============================
Edge         Check  1.0: views / flat / diff      1.1: views / flat / diff
===========  =====  ============================  ============================
top to tile  setup  +1.409 / +1.224 / +0.185      +1.247 / +1.238 / +0.009
tile to tile setup  +0.365 / +0.204 / +0.161      +0.366 / +0.350 / +0.016
tile to top  setup  +0.094 / +0.048 / +0.046      +0.267 / +0.279 / -0.012
top to tile  hold   +0.122 / +0.081 / +0.041      +0.158 / +0.183 / -0.025
tile to tile hold   +0.273 / +0.206 / +0.066      +0.199 / +0.203 / -0.004
tile to top  hold   +0.414 / +0.410 / +0.004      +0.337 / +0.342 / -0.005
===========  =====  ============================  ============================

In 1.1 every edge agrees within 0.025 ns, and the check passes (limit 0.04
ns). The largest difference left is hold at the west edge of tile 0, where
the view is 0.025 ns harsh. Its constraint is measured behind the SDC's
``sg13g2_buf_2``, and the top drives those pins harder; the view's scalar
arcs cannot follow the edge rate. The same check failed on release 1.0's
views, as the table shows, and in run r04, where two lock-up buffers were
missing (0.087 ns).

The check session also prints the design's worst slack. It reads -0.168 ns
at the slow corner and -0.902 ns at the fast one in both sessions, where
sign-off reads +0.067 and +0.057 ns. The session reads the SDC without
setting ``::clock_tree_built``, so the port budgets count from an ideal
clock instead of the registers' mean arrival, and only port paths are off.
The tile edges are register to register paths and are not affected. The
figure was meant as a cross-check with sign-off; it is not one, and the
check does not use it.

Clock balance
-------------

The tiles' clock tree arcs hardly moved with the new writer (1.211 and 1.421
ns at the slow corner before, 1.226 and 1.444 ns after), so the lateness of
the tiles did not come from the views. The tree was balanced at the clock
tree stage with placement parasitics, which put the top's registers at 2.46
to 2.69 ns and the tiles' at 2.38 to 2.66 ns (run r03). With sign-off's
extraction the top's register tree came out about 0.3 ns faster, while the
tiles' branches along the corridor came out about as estimated.

The ECO round, which reads sign-off's extraction, now puts a buffer or delay
cell at the head of each of the top's three trunks, chosen among five
masters for the smallest larger miss of the slow and the fast corner against
the tiles' mean register arrival (the clock pin's arrival plus the middle of
the view's clock tree arcs). Everything of the top hangs below a trunk, so
paths inside the top keep launch and capture together.

=========================================  =====================  =====================
Figure (flat clock check)                  1.0 (r03)              1.1 (r06)
=========================================  =====================  =====================
mean arrival, top flip-flops, slow         2.243 ns               2.398 ns
tiles' mean arrival less the top's, slow   +0.245 to +0.324 ns    +0.046 to +0.127 ns
mean arrival, top flip-flops, fast         0.917 ns               0.975 ns
tiles' mean arrival less the top's, fast   +0.102 to +0.132 ns    +0.029 to +0.060 ns
skew over every register, slow / fast      0.614 / 0.248 ns       0.411 / 0.165 ns
largest insertion, slow                    2.713 ns               2.673 ns
=========================================  =====================  =====================

The ECO round of r06 put ``sg13g2_buf_1`` at the west and east trunks and
``sg13g2_buf_4`` at the corridor trunk::

    eco: before the trunk shift, tiles' mean register arrival 2.434 ns slow, 1.024 ns fast
    eco: before the trunk shift, registers below clock_trunk_west_1 2.279 ns slow (-0.156), 0.896 ns fast (-0.128)
    eco: after the trunk shift, tiles' mean register arrival 2.380 ns slow, 1.003 ns fast
    eco: after the trunk shift, registers below clock_trunk_west_1 2.426 ns slow (+0.046), 0.950 ns fast (-0.053)

The round sees the tiles about 0.08 ns earlier at the slow corner than flat
timing does, because the view's clock tree arcs are measured with an ideal
edge at the tile's clock pin, where the top's branch gives 0.12 ns. The
remaining spread of 0.05 to 0.13 ns at the slow corner is mostly that, and
tile 1 clocks 0.05 to 0.08 ns after the other tiles on its own branch. The
cell input at each trunk head also lightens the port's net, which moved the
tiles 0.05 ns earlier; each trial counted it.

Strict antenna deck
-------------------

The tile now places each input's diode beside the gate on its net, and holds
the net from later repair, so hold repair puts its delay cells behind the
input buffer. A scan input, which reaches its first flop directly, first
gets a buffer beside its pin. In release 1.0's tile, 36 delay cells sat on
input nets and the farthest diode stood 419 um from its gate; in r06's
tile, 4 delay cells (placed at the clock tree stage, before the diodes,
each with its diode beside it) and 63 um.

==========================================  ==============  ==============
``make check-antenna-strict``, top GDS      1.0 (r03)       1.1 (r06)
==========================================  ==============  ==============
markers                                     70              36
gate shapes flagged                         16              10
gate shapes over a ratio of 220             6 (at 601)      0
==========================================  ==============  ==============

Trial p15, with the same tile, gave 34 markers at 8 gates, none over 220.

The ECO round's SDC
-------------------

The round used to keep the SDC copied from its source, because write_sdc had
once stopped there with 'invalid command name "odb"' (run p12). The error
did not come back in any round since (p15, r04, r06), and its cause was not
found. The round now writes the timer's constraints beside the copy and
stops unless the two match, apart from the round's own temporary edge limit.
The comparison was seen to fail on a copy with one ``set_load`` added.

Runs r04 and r06
----------------

Run r04 was ``make signoff THREADS=8 TOP_THREADS=8 SIGNOFF_ARGS=--record`` in
a clean clone of commit ``8034ae2`` (08:35 to about 10:45). Its top passed
every sign-off check but levels (setup +0.088 ns, hold +0.040 ns), and it
found two faults:

* The tile failed electrical: ``scan_in[1]`` met a flop with no buffer
  between. The chains are stitched after the ports are buffered, so a scan
  input reaches its first flop directly, and the held net no longer took
  the delay cell that hold repair had put there before. Commit ``ec43ceb``
  gives such an input a buffer beside its pin before the net is held.
* ``insert_buffer`` names a buffer inside the latch's hierarchy with a
  number appended, so ``set_dont_touch`` on the given name matched nothing
  and the setup repair took two of the four lock-up buffers out again. The
  flat timing check then failed at the west edge of tile 0 (view 0.087 ns
  kind, on a latch without its buffer). Commit ``8f7fc1a`` finds the buffer
  as the latch's load and holds it.

Run r06 was the same command in a clean clone of ``ec43ceb`` (10:15 to
11:40). Its tile passed sign-off (SIGNOFF PASS vtx_tile, 27 passed) and its
release run (28 passed). Its top failed grid and ir: the held lock-up
buffers had kept their supply pins on no net, because ``global_connect``
leaves out cells held with dont_touch. Commit ``0ee4e8c`` connects them in
the ECO round and checks every supply pin there. We then pulled
``0ee4e8c`` into r06's clone and ran ``make signoff`` again on its build
(11:41 to 13:12). The tile's flow and its GDS were up to date, since no file
that they read had changed, and its views and sign-off were made again.
The new views gave the top's flow newer inputs, so the top was rebuilt from
synthesis, its ECO round included. A clean checkout of ``0ee4e8c`` runs
the same steps, and its tile flow reads the same files as ``ec43ceb``'s (the
flows repeated to the picosecond in runs r02 and r03), but no such clean run
was made.

Release 1.1 is commit ``0ee4e8c``. On r06's build, once the tile's second
sign-off had passed, we started ``signoff run signoff/vtx_top.toml --release
--out build/signoff/vtx_top.release`` (12:44 to 12:55), ``make
check-antenna-strict`` (12:37 to 12:55), and ``make handoff``, ``make
handoff-pins HANDOFF_TOP_RUN=r06 HANDOFF_TILE_RUN=r06`` and ``make
top-unit-picture`` (from 12:45). The tile's release run is the one of the
first pass (11:34 to 11:40), on the same tile. In the clone the release
runs' lock check reads N/A, as in release 1.0.

=====================================  ==========================================
Step                                   Result (run r06)
=====================================  ==========================================
tile sign-off                          SIGNOFF PASS vtx_tile: 27 passed
top sign-off                           SIGNOFF PASS vtx_top: 29 passed
own checks                             OWN CHECKS PASS (all eight)
tile release                           SIGNOFF PASS vtx_tile: 28 passed
top release                            SIGNOFF PASS vtx_top: 30 passed
tile views before the top (three)      read back, within 0.0043 ns
hand-off views and read-back           HANDOFF READBACK PASS, within 0.0055 ns
strict antenna deck                    PASS: 0 of 10 gate shapes over 220
=====================================  ==========================================

The ECO round read -0.084 ns of setup with sign-off's extraction, shifted
the three trunks, added no clock leaf delay cell (latest register 2.560 ns,
floor 2.210 ns), resized or buffered 60 drivers of slow edges, buffered 5
SRAM read-data nets and repaired setup to 0.000 ns. Sign-off then read
+0.067 ns. The pictures are ``top_units_r06.png`` (placement by unit, in the
README) and ``tile_routed_r06.png``.

Figures, release 1.0 and 1.1
----------------------------

Sign-off figures of runs r03 and r06. Hold is the worse of the two modes.

==========================================  ===============  ===============
Figure                                      1.0 (r03)        1.1 (r06)
==========================================  ===============  ===============
tile setup slack, slow / fast corner        +0.297 / +2.149  +0.049 / +2.184
tile hold slack, fast / slow corner         +0.079 / +0.304  +0.077 / +0.302
top setup slack, slow / fast corner         +0.084 / +2.164  +0.067 / +2.258
top hold slack, fast / slow corner          +0.047 / +0.147  +0.057 / +0.088
flat timing, worst setup at a tile edge     +0.048 ns        +0.279 ns
flat timing, worst hold at a tile edge      +0.081 ns        +0.183 ns
flat skew, slow / fast                      0.614 / 0.248    0.411 / 0.165
flat insertion, slow                        2.713 ns         2.673 ns
top mean clock arrival, slow / typ / fast   2.18/1.39/0.95   2.32/1.48/1.01
top port registers from the mean            0.086 ns         0.128 ns
strict antenna, gate shapes over 220        6 of 16          0 of 10
tile placed cells / cell area               21,647 / 306,040 21,612 / 305,835
                                            um2              um2
top placed cells / cell area                17,849 / 326,418 17,906 / 326,734
                                            um2              um2
power, tile / top (workload run)            26.9 / 140.5 mW  26.9 / 140.5 mW
static IR drop, tile / top                  0.46% / 0.29%    0.46% / 0.28%
==========================================  ===============  ===============

The flat timing rows are those of the project's check, whose sessions read
sign-off's extraction of each corner since this release. Its 1.0 column was
measured with the new check on run r03's databases; r03's own check, which
read the flow's extraction, gave +0.282 ns of setup. The tile's worst setup path is now the pair index's
fanout tree into the cluster file's read multiplexers
(``u_lanes/pair_i[2]`` to ``u_geometry/read_out_of_time``, with 2.2 ns of
``sg13g2_buf_1`` and ``sg13g2_buf_2`` fanout buffers), a path inside the
tile. The layout changed with the diodes and input buffers; we did not
study this path further, and it stays positive.
The top's mean clock arrival rose by the trunk shift, so the chip must
clock the cluster finder and the decision unit 0.15 ns later at the slow
corner than for release 1.0 (integration notes, Clock).

Not done
--------

* The tiles' views hold scalar constraints and clock tree arcs, measured
  with the edge of the SDC's ``sg13g2_buf_2`` at each input and an ideal
  edge at the clock pin. The edge check passes within 0.025 ns, and the
  trunk shift leaves the tiles 0.05 to 0.13 ns after the top's registers
  at the slow corner (flat). Measuring the arcs at the top's clock edge
  (0.12 ns at the tile's pin) would close most of the rest; not tried.
* The check session's design-wide worst slack does not reproduce
  sign-off's, because the session leaves ``::clock_tree_built`` unset and
  times the ports from an ideal clock (above). Not changed, because the
  edges it checks are register to register.
* No fully clean ``make signoff`` of ``0ee4e8c`` was run; r06's second pass
  reused the tile's routed layout of the first, whose flow files are the
  same.
* The cause of the old 'invalid command name "odb"' in the ECO round was
  not found.
* ``duplicates`` on this change found one pair, the two places in
  ``flow/top/eco.tcl`` that put a cell at the head of a clock net (trunk
  and leaf); not merged.
