Runs w01 to w06: power trials of release 1.3
============================================

Release 1.3 must take the block's power on the workload from 140.6 mW to at
most 126.5 mW, and the tile's from 26.9 mW to at most 24.2 mW, with nothing
else moved (specification, Power). The trials started from release 1.2's
builds (run r08). Each tile trial reused r08's placement, since the tile's
sources had not changed, and was judged by sign-off's power and timing groups
(``signoff run signoff/vtx_tile.toml --only power,timing``). The top trials
ran the top's flow from synthesis on the mainline sources, which carry the
match count.

Breakdown of release 1.2
------------------------

``make power-report`` on r08's sign-off. The tile's figure is that of its
own run, and the top counts it four times.

===================================  ==========  ==========
Group (mW)                           Tile        Top
===================================  ==========  ==========
clock buffers and inverters          8.999       8.901
clock gates                          0.186       0.189
delay cells on the clock             none        0.608
lock-up latches                      0.011       0.024
flip-flops, internal                 9.228       6.605
flip-flops, output switching         0.709       0.509
logic gates                          5.488       1.679
data buffers                         2.241       1.926
hold delay cells                     0.040       0.281
SRAMs                                none        12.203
leakage                              0.004       0.006
tiles (4 x 26.906)                   none        107.625
total                                26.906      140.557
===================================  ==========  ==========

By unit, the tile's square root takes 7.23 mW, the pair geometry 4.94, the
vertex product 4.93, the cluster file 2.93, scale 2.06, the lanes 1.83,
normalize 0.79 and the shared clock tree 1.84 (0.32 in buffers that drive two
units). At the top the result store takes 12.77 mW (9.49 in its SRAMs), the
cluster store 4.51 (2.71), intake 3.49, scheduler 2.86, record FIFO 2.00,
combiner 1.94, result packer 1.92 and the clock trunk 2.68.

Of the tile's 1,860 flip-flops 89% sit behind its 36 clock gates, with a
mean enable duty of 0.51: the cluster file's entries load 3% of the cycles,
the pipeline stages 91%. The 205 free-running ones are mostly the lanes'
pass-through registers (166). At the top 82% of the 2,489 flip-flops are
gated, with a mean duty of 0.14. The result SRAMs' enable is high in 82% of
the workload's cycles, a write or a read in each.

The tile's own workload issues 0.905 pairs a cycle. In the top's workload
tiles 0 to 3 get 0.871, 0.843, 0.789 and 0.762, so the tile's figure counts
each tile's pair pipeline a little high. Its result lanes, on the other
hand, are nearly idle in the tile's run (``rs_in_valid`` high 0.3% of the
cycles), where tiles 1 to 3 pass results on in 76 to 87% of the top's cycles.
The top's run simulates the tiles as RTL, so only their ports can be
compared.

With the clock running and no input words after reset, the block takes
25.86 mW (``checks/idle_power.py`` on r08's layout), 18.28 mW of it in the
clock network. Only the 822 clock nets toggle, so every register behind a
gate is still.

Tile trials
-----------

=====  ============================  ========  =================  =========  ========  =========
Run    Tree buffers                  Tile mW   Setup / hold ns    Slew ps    Skew ns   Latency
=====  ============================  ========  =================  =========  ========  =========
r08    569 x buf_16 (no list)        26.906    +0.049 / +0.077    66.6       0.231     1.496 ns
w01    list buf_2/4/8, root buf_8    23.253    +0.294 / +0.071    86.5       0.337     1.600 ns
w02    list buf_2/4, root buf_8      22.543    +0.025 / +0.068    119.0      0.488     1.944 ns
=====  ============================  ========  =================  =========  ========  =========

Slew is sign-off's clock slew at the typical corner (limit 150 ps), skew and
latency are sign-off's figures at the slow corner over the tile's own
registers. In w01 the builder reports ``Sink buffer is sg13g2_buf_8`` and
made 570 of its buffers buf_8 (2 buf_4 and 3 buf_2). The tree buffers fell
from 9.00 to 5.43 mW and nothing else moved by more than 0.1 mW:

::

    clock network                                710     5.597   24.1%
      buffers and inverters                      670     5.429   23.3%
    register internal                           1860     9.216   39.6%
    combinational                              18933     7.735   33.3%
    total                                               23.253

Setup improved, because the capture branches of the geometry stage now
arrive later. The worst path is still the pair index's fanout tree into the
cluster file's read multiplexers, now with 3.07 ns of buffers and inverters.
The full sign-off of w01's tile passed every check but the record, whose
figures it is meant to change (power, cell area and setup against r08's row).

The first w01 run stopped in global routing: the flow's antenna repair
tried to add a diode to ``rs_in_vertex[54]``, one of the input nets that
``flow/common/edge_diodes.tcl`` holds with dont_touch, and OpenROAD refused
(``ODB-0373 Attempt to connect iterm to dont_touch net``). The held nets are
now released just before that repair, which adds only diodes and jumpers.
The routes of r08 had given that net no violation.

w02, with buf_4 as the largest buffer, saved another 0.71 mW but gave
edges of 119 ps, twice the skew inside the tile and 0.27 ns less setup
slack, and added 0.34 ns of insertion. We kept w01.

Run w06 set the flow's ``RECOVER_POWER`` to downsize cells on paths with
slack at global route, on w01's tree. It stopped there:
``[ERROR STA-0103] -scene keyword required with multi-scene analysis``, since
the flow's power recovery step calls ``report_power`` without a corner and
the flow loads two. The logic gates and data buffers are 7.7 mW of the tile,
most already of the smallest size, so it was not pursued.

The shared decoder for the cluster file's read indices was synthesized once
(tile synthesis only). The index bits' loads fell from 736, 368, 184 and 92
gate inputs to 6 each, but the area that sizes the tile grew by 782 um2 and
the die to 459.84 x 1,009.26 um, past its goal, so it was not taken
(specification, Power).

Top trials
----------

w03 ran the top's flow with the tile's buffer list and release 1.2's tile
views, and w04 with w01's views. Both were stopped in detailed routing,
once the cause of their global-route slack was found. In w04 global route
read -0.76 ns (TNS -21.7 ns) with its own parasitics, and the fitted
placement estimate -0.099 ns at ``u_cluster_store/port_address[2]``, whose
path ran through 30 rebuffer cells in a row in the scheduler (3.5 ns):

::

     1    0.010    0.057    0.219    4.734 ^ u_scheduler/rebuffer3520/X (sg13g2_buf_2)
     1    0.007    0.041    0.127    4.861 ^ u_scheduler/rebuffer3519/X (sg13g2_buf_2)
     ...
     2    0.017    0.034    0.105    7.962 ^ u_scheduler/rebuffer3172/X (sg13g2_buf_8)

The chain was made by the repair after the tree, which then gave up on the
path (-0.58 ns with the placement estimate at 4_cts). On w04's tree we
removed the 39 cells of such chains and ran the repair again: it closed
(0.00 ns at the 0.15 ns margin). ``flow/top/cts_balance.tcl`` now does so
after the tree's repair. The top's balancing added 339 delay cells in w04
against 250 in r08, because the tile's clock pin to register latency grew
by 0.10 ns.

Run w05 ran the top's flow with the chain removal and w01's tile views: the
removal took out 39 cells after the tree, the repair then closed at the
0.15 ns margin, and global route read 0.00 ns with its own parasitics
(r08: -0.19 ns). It was stopped in the ECO round, because the release run
r09, started on the same sources, had reached the same stage.

What was not checked
--------------------

The trials ran no own checks, hand-off or strict antenna deck; the release
run did (run r09). Trial runs used 4 to 8 threads, so their figures repeat
only at those counts.
