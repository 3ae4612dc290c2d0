Run r11: release 1.4.1, tile views by edge rate
===============================================

``make signoff THREADS=4 TOP_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of commit ``c7c5443``, with no build reused, from 04:01 to 05:59
(1 h 58 min). The thread counts are release 1.4's, so the tile repeats r10's
exactly (the same ``3_5_place_dp``, ``5_2_route`` and ``6_1_fill``
checksums), and only the tile's views, which are new, and the top differ.
The figures that this run wrote with ``--record`` stayed in its clone;
``runs/signoff.csv`` holds those of run r12 (``runs/r12_record.rst``), the
same command on the same commit, which gave the same verdicts and the same
sign-off and own-check figures. On
the same build we then ran ``make edge-table EDGE_TAG=r11``, ``signoff
run --release`` of the four configurations, each with its own ``--out``,
``make handoff``, ``make check-antenna-strict``, ``make power-report`` and
``make power-workload``.

The release commit's read-back compared each output of a placed tile's view
at the load points of every table, which failed CI's placed tile (the next
commit, ``6cec267``, compares each table at its own points). A routed tile's
tables share one index, so r11's views and everything built from them are
the same under either commit.

Verdicts
--------

::

    SIGNOFF PASS vtx_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vtx_tile_150: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vtx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS vtx_top_150: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    OWN CHECKS PASS
    SIGNOFF TARGET PASS

The lock is not applicable in a clone outside the workplace's folder; ``signoff
lock`` passes in the project's own checkout. Every own check passed: reset
on RTL and netlist, scan shift through all four chains, the tiles' scan
inputs, the top's layout, the tile's input diodes, flat timing, flat clock,
TopMetal2 and current density.

Measurement on r10
------------------

``make edge-table`` (``flow/closure/edge_paths.tcl``, ``edge_table.py``) on
r10's build times every tile edge in both modes, setup at the slow corner
and hold at the fast one, once flat and once with the tiles' views, with the
flat timing check's own sessions, and splits each edge's worst path. In the
flat design a tile's pins are hierarchical and not in the report, so the
flat columns stand at the leaf gates beside each pin: the clock pin at the
tile's first clock buffer, an output at the tile's driver of the port, an
input at its first gate. The tiles' wires between those gates and their pins
are therefore in the flat design's wire column and in the views'
clock-to-output and constraint columns. The constraint column is the setup
(or hold) time as the view holds it: for the flat design the register's own
setup plus the input's path inside the tile less the clock's. Times in ns,
F flat, V views, func mode (the shift rows are alike but for the scan path
into tiles 1 to 3, which the functional SDC leaves out)::

    mode  check      edge                          slack   launch  clk-out     wire   constr  capture      V-F   margin
    func  setup slow west end into tile 0     F   0.7343   3.3821   3.2047   0.0000   0.0816   0.9567
    func  setup slow west end into tile 0     V   0.7835   3.3821   3.2045   0.0000   0.0131   0.9372  +0.0492  -0.0092
    func  setup slow into tile 1              F   2.7479   1.0301   3.9204   0.0121  -0.2646   0.9999
    func  setup slow into tile 1              V   2.6701   1.0359   4.0829   0.0001  -0.3378   1.0052  -0.0778  -0.0378
    func  setup slow into tile 2              F   2.7142   1.1052   3.9204   0.0120  -0.2661   1.0397
    func  setup slow into tile 2              V   2.6340   1.1110   4.0830   0.0001  -0.3378   1.0443  -0.0802  -0.0402
    func  setup slow into tile 3              F   2.5882   1.1492   3.9221   0.0121  -0.2647   0.9610
    func  setup slow into tile 3              V   2.5126   1.1543   4.0829   0.0001  -0.3378   0.9662  -0.0756  -0.0356
    func  setup slow tile 3 into the east end F   0.3550   4.4338   3.1931   0.3632   0.3367   2.2357
    func  setup slow tile 3 into the east end V   0.3778   4.4390   3.1708   0.3575   0.3366   2.2357  +0.0228  +0.0172
    func  hold fast  west end into tile 0     F   0.2153   0.0194   1.0766   0.0000   0.3963   0.4344
    func  hold fast  west end into tile 0     V   0.1937   0.0194   1.0764   0.0000   0.4183   0.4338  -0.0216  +0.0184
    func  hold fast  into tile 1              F   0.1947   0.3930   0.7961   0.0104   0.4855   0.4693
    func  hold fast  into tile 1              V   0.1925   0.3925   0.8019   0.0005   0.4836   0.4688  -0.0022  +0.0378
    func  hold fast  into tile 2              F   0.2045   0.4246   0.7961   0.0104   0.4858   0.4908
    func  hold fast  into tile 2              V   0.2027   0.4241   0.8019   0.0005   0.4836   0.4902  -0.0018  +0.0382
    func  hold fast  into tile 3              F   0.2696   0.4440   0.7965   0.0104   0.4855   0.4458
    func  hold fast  into tile 3              V   0.2670   0.4435   0.8019   0.0005   0.4836   0.4453  -0.0026  +0.0374
    func  hold fast  tile 3 into the east end F   0.1533   0.4033   0.7743   0.0046  -0.1002   1.0791
    func  hold fast  tile 3 into the east end V   0.1533   0.4029   0.7759   0.0030  -0.1006   1.0791  +0.0000  +0.0400

Edge rates and loads on those paths at the slow corner, F against V: the
data edge at the tile input, the clock edge at the capturing tile's clock
pin, and the load on the launching tile's output (pF)::

    edge                      input edge       clock edge       output load
    west end into tile 0      0.1710 / 0.1708  0.1182 / 0.0809  -
    into tiles 1 to 3         0.2620 / 0.4992  0.0847 / 0.0809  0.0797 / 0.0845
    tile 3 into the east end  -                0.0596 / 0.0596  0.1132 / 0.1132

Over all tile inputs at the slow corner, the data edge at the first gate
behind a pin is 0.216 ns at the median and 0.788 ns at most, and the clock
edge 0.085 to 0.120 ns (0.081 at the views' pins). The views' constraints
were measured in the tile's own session with the SDC's sg13g2_buf_2 at each
input, which gave 0.048 ns at the median and 0.377 ns at most at the same
gates, and with an ideal edge at the clock pin. At the fast corner the data
edges are 0.071 ns at the median (0.019 with sg13g2_buf_2) and the clock
edges 0.038 to 0.073 ns. Every edge that passed did so with 0.0144 to
0.0400 ns to spare.

Cause
-----

Two errors of the views, of opposite sign, both on the broadcast outputs
and inputs, whose wire inside the tile is long (0.0743 pF on
``bc_out_word[32]``, against 0.0029 pF of channel):

* Clock-to-output, 0.16 ns harsh. ``write_timing_model`` gives each output
  pin a capacitance, the tile's own wire to the pin. Our tables were
  measured with the tile's SPEF and the chip's load at the port, so that
  wire is in every entry already, but the timer looks the table up at the
  net's load plus the pin's capacitance. ``bc_out_word[32]`` was read at
  0.0845 pF where the chip puts 0.0102 pF on it, 3.889 ns underated against
  the 3.722 ns that the same table holds at 0.0102 pF, and its edge at the
  next tile came out 0.499 ns against 0.262 ns flat.
* Setup, 0.07 ns kind. A scalar constraint holds for the edge at which it
  was measured. ``bc_in_word[32]`` was measured with the sg13g2_buf_2 edge,
  and at the block its edge is 0.262 ns, which slows the tile's input buffer
  (``input48``, 0.209 ns). The west end's scan path into tile 0 misses on
  the same cause alone: its edge at the pin is 0.171 ns, and the view's
  constraint is 0.068 ns below the flat one, of which the capture clock
  gives back 0.020 ns.

Hold agreed within 0.022 ns, because the hold-critical inputs (the result
lanes) have short wires and fast edges at the fast corner.

Fix
---

* Output tables: each load index is the load of the measurement plus the
  pin's capacitance, so that the timer's lookup lands on the point that was
  measured (``flow/handoff/output_tables.py``).
* Clock-to-output tables are indexed by the clock pin's edge (0.02, 0.08,
  0.2 ns) and the load; setup and hold constraints by the clock pin's edge
  and the data pin's edge (0.02, 0.1, 0.3, 0.8 ns). Both are measured in the
  tile's own session with those edges set at the ports and no driving cell
  (``flow/handoff/timing_view.tcl``, ``readback.tcl``, ``session.tcl``).
  Clock tree arcs stay scalar from an ideal edge; no path is timed through
  them.
* The read-back compares every point of every table with flat timing of
  the tile (20,764 points of the slow view, against one load point a table
  before) and looks the delay tables up as the timer does. The 0.002 and
  0.010 ns limits stay.

A view with one constraint point edited by 0.010 ns (``bc_in_word[32]``
setup, clock edge 0.08 ns, data edge 0.3 ns) failed the read-back on that
point alone::

    FAIL setup bc_in_word[32] rise clock rise at clock edge 0.08 and data edge 0.3: view -0.25208 ns, flat -0.26208 ns, difference 0.01000 ns over 0.002 ns
    readback vtx_tile_all_slow: FAIL, largest difference 0.0100 ns

The tile's view session now takes about 8 minutes a corner at two threads
(r10: 3 minutes for all three corners).

Trial on r10's layout
---------------------

New views from r10's routed tile (the same view.sh, read back: largest
difference 0.0009 ns at the slow corner), and the flat timing check's
sessions on r10's top with them (tag n1). Every edge agrees within
0.0213 ns, where r10's views missed by up to 0.0802 ns::

    mode  check      edge                          slack   launch  clk-out     wire   constr  capture      V-F   margin
    func  setup slow west end into tile 0     V   0.7556   3.3821   3.2045   0.0000   0.0411   0.9372  +0.0213  +0.0187
    func  setup slow into tile 1              V   2.7324   1.0359   3.9576   0.0001  -0.2747   1.0052  -0.0155  +0.0245
    func  setup slow into tile 2              V   2.6974   1.1110   3.9577   0.0000  -0.2758   1.0443  -0.0168  +0.0232
    func  setup slow into tile 3              V   2.5739   1.1543   3.9587   0.0001  -0.2749   0.9662  -0.0143  +0.0257
    func  setup slow tile 3 into the east end V   0.3386   4.4390   3.2107   0.3569   0.3366   2.2357  -0.0164  +0.0236
    func  hold fast  west end into tile 0     V   0.2065   0.0194   1.0764   0.0000   0.4054   0.4338  -0.0088  +0.0312
    func  hold fast  into tile 1              V   0.1963   0.3925   0.8111   0.0005   0.4890   0.4688  +0.0016  +0.0384
    func  hold fast  into tile 2              V   0.2060   0.4241   0.8111   0.0005   0.4896   0.4902  +0.0015  +0.0385
    func  hold fast  into tile 3              V   0.2712   0.4435   0.8116   0.0005   0.4891   0.4453  +0.0016  +0.0384
    func  hold fast  tile 3 into the east end V   0.1603   0.4029   0.7837   0.0030  -0.0999   1.0791  +0.0070  +0.0330

Agreement at every tile edge
----------------------------

The flat timing check of r11 (``make signoff``) passed at every edge. Views
less flat, in ns, against the 0.04 ns of the specification (Tile timing
views), r10's views on r10's block and r11's on r11's:

==========================  ===========  =========  =========  =========  =========
Edge                        Check        func r10   func r11   shift r10  shift r11
==========================  ===========  =========  =========  =========  =========
west end into tile 0        setup, slow  +0.0492    +0.0176    +0.0492    +0.0176
into tile 1                 setup, slow  -0.0778    -0.0155    +0.0243    -0.0002
into tile 2                 setup, slow  -0.0802    -0.0168    +0.0231    -0.0003
into tile 3                 setup, slow  -0.0756    -0.0143    +0.0256    +0.0004
tile 3 into the east end    setup, slow  +0.0228    -0.0163    +0.0228    -0.0163
west end into tile 0        hold, fast   -0.0216    -0.0088    -0.0216    -0.0088
into tile 1                 hold, fast   -0.0022    +0.0016    -0.0022    +0.0016
into tile 2                 hold, fast   -0.0018    +0.0015    -0.0018    +0.0015
into tile 3                 hold, fast   -0.0026    +0.0017    -0.0026    +0.0016
tile 3 into the east end    hold, fast   +0.0000    +0.0071    +0.0000    +0.0071
==========================  ===========  =========  =========  =========  =========

The largest difference is now 0.0176 ns, on the west end's scan path into
tile 0, where the views' constraint is still 0.04 ns below the flat one and
the flat capture clock 0.02 ns later: the tile's clock net to its second
clock branch is long, and the view lumps it at the pin. The broadcast
inputs read 0.014 to 0.017 ns harsh, of which the clock-to-output gives
0.037 ns harsh (the output's wire inside the tile, lumped at the pin) and
the constraint 0.010 ns kind. The edge table of r11 is
``build/closure/edges/r11.txt`` of the run.

Hold at the block
-----------------

In r10 the block's worst hold was +0.014 ns in the shift mode at the fast
corner, from the port ``scan_in[1]`` into ``u_intake/word_payload[28]``,
the first stage of chain 1, through the input buffer alone::

    0.9715 ^ u_intake/g_queue[1].stored[8]$_DFF_PN0_/CLK   (the port budget's reference register)
    0.9915 v scan_in[1] (in)
    1.0494 v u_intake/word_payload[28]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    1.0789 ^ u_intake/word_payload[28]$_DFF_PN0_/CLK
    -0.0934 library hold time, 0.0500 clock uncertainty
    0.0140 slack (MET)

The flow times both modes in one session with the functional SDC, which
gives ``scan_in`` a minimum input delay of 0.1 ns, where the shift mode's
is 0.0 ns. The flow's hold repair (margin 0.08 ns) therefore stopped 0.1 ns
short on the first stage of each chain. The top's flow SDC now takes the
shift mode's 0.0 ns (``flow/top/flow.sdc``). The functional mode's worst
in r10, +0.052 ns, was the result store's SRAM address (``port_address[6]``
into bank 1's ``A_ADDR[6]``, a hold time of 0.313 ns at the SRAM).

In r11 the worst hold is +0.0608 ns in both modes at the fast corner, that
same SRAM address path, and no scan input is among the five worst hold
paths of the shift mode (the fifth is +0.0799 ns). The global route stage
inserted 239 hold buffers (r10: 237). The block has one placed cell more
than in r10 (17,971), 10.9 um2 more cell area, and its power at 150 MHz is
136.412 mW against 136.418 mW (125.080 against 125.086 mW at 137.5 MHz);
the top's layout also differs through the new views, so the two changes
cannot be told apart in these figures.

Figures
-------

The tile is r10's, so its figures are r10's. Block figures against r10:

=====================================  ==============  ==============  ================
Figure                                 137.5 MHz       150 MHz         r10, 137.5 / 150
=====================================  ==============  ==============  ================
tile setup / hold, ns                  +0.791 / 0.063  +0.187 / 0.063  same
block setup, slow, ns                  +0.762          +0.222          +0.680 / +0.111
block setup, typical, ns               +1.821          +1.519          +1.766 / +1.464
block setup, fast, ns                  +2.433          +2.131          +2.394 / +2.092
block hold, shift / func, fast, ns     +0.061 / 0.061  +0.061 / 0.061  +0.014 / 0.052
tile power, mW (goal)                  23.33 (24.2)    25.44 (26.4)    same
block power, mW (goal)                 125.08 (126.5)  136.41 (138.0)  125.09 / 136.42
IR drop, tile / block                  0.26% / 0.28%   0.29% / 0.31%   same
block clock latency, ns                2.419           same            2.421
block clock slew, ps                   62.0            same            62.1
flat skew, slow / fast, ns (0.7)       0.531 / 0.191   same            0.625 / 0.227
flat insertion, ns (4.6)               2.680           same            2.783
cells, all levels                      87,637          same            87,637
block placed cells                     17,971          same            17,970
block cell area, um2                   317,694         same            317,683
=====================================  ==============  ==============  ================

Setup at the block rose by 0.11 ns at 150 MHz. Its worst path in r10, the
result packer's ``fill[2]`` into the result store's ``port_data[33]``
(+0.111 ns), is now above +0.2217 ns, and the worst is the intake's
``word_payload[32]`` into the write queue's ``g_queue[0].stored[33]``.
The top's layout differs from r10's from placement on, because its flow
reads the new views and the new minimum delay at ``scan_in``; which of the
two moved the result path was not traced. The flat
skew fell to 0.531 ns, latest tile 2's lock-up latch at 2.680 ns and
earliest result bank 0's SRAM at 2.149 ns. Chains of 2,497, 2,499, 2,499
and 2,499 flip-flops shift 128 to 130 bits right.

Path classes
------------

``flow/closure/path_classes.tcl`` read trial pbD's worst tile path 0.14 ns
below sign-off. On r10's tile (the same layout) the cause was found: the
tree builder escapes the slashes in the names of the gated clocks' buffers
and nets (``clkbuf_0_u_scale\/stage_clk\[1\]``), sign-off extracts a copy
with plain names, and the script read the SPEF against the flow's names,
so 960 nets of the gated trees timed without their wires. The capture clock
of the worst path, below the clock gate of ``u_geometry``, arrived
0.131 ns early::

    sign-off:  5  73.9269  0.0756  0.1331  8.1110 ^ clkbuf_4_3__f_u_geometry/stage_clk[0]/X
    script:    5  13.9651  0.0326  0.0953  7.9858 ^ clkbuf_4_3__f_u_geometry/stage_clk[0]/X

A second, smaller error: the SPEF was read after the SDC only, so the port
budgets counted from a reference register picked without wires (314 port
paths off by up to 0.032 ns). The script now renames as sign-off does,
reads the SPEF before and after the SDC, and stops on any partly annotated
net (seen to fail on the flow's own SPEF, on a missing SPEF and with the
rename taken out). On r10 it gives sign-off's worst slack at both levels,
tile +0.187082 and top +0.110936 ns, and every setup endpoint within
0.5 ps of sign-off's (5,778 on the tile, 8,697 on the top), func mode, slow
corner, 6.666 ns. Shift mode, 137.5 MHz and hold were not compared.

Power
-----

``make power-report`` adds up at both grades (tile 23.328 and 25.441 mW,
block 125.080 and 136.412 mW, each within 0.0001 mW). At 150 MHz the block
is the top's own cells 21.341 mW (r10: 21.347), the SRAMs 13.307 mW and
4 x 25.441 mW of tiles, against the goals of 26.4 mW a tile and 138.0 mW
(24.2 and 126.5 mW at 137.5 MHz). Idling after reset at 6.666 ns the block
takes 22.626 mW (``checks/idle_power.py``; r10: 22.64).

``make power-workload`` at 6.666 ns, the flat routed block in the top's
whole workload (5,513 cycles, 23 minutes), beside sign-off's figure with
every tile at the tile bench's::

    POWER top cells                 20.863 mW  21.341 mW     -2.2 %
    POWER SRAMs                     13.207 mW  13.307 mW     -0.8 %
    POWER tile g_tile[0].u_tile     24.611 mW  25.441 mW     -3.3 %
    POWER tile g_tile[3].u_tile     22.514 mW  25.441 mW    -11.5 %
    POWER tiles                     94.263 mW 101.764 mW     -7.4 %
    POWER block                    128.329 mW 136.412 mW     -5.9 %

(r10: 128.341 mW.) Neither figure has a target.

Release runs, antenna and hand-off
----------------------------------

The four release runs (``signoff run signoff/NAME.toml --release --out
build/signoff/NAME.release``) passed: SIGNOFF PASS vtx_tile (28),
vtx_tile_150 (28), vtx_top (30) and vtx_top_150 (30).

Strict antenna deck on the block's GDS (``make check-antenna-strict``, 17
minutes)::

    NOTE 28 markers at 8 gates, 8 of them at ratios up to 220
    PASS 0 gates over a cumulative ratio of 220
    antenna_strict: PASS

Release 1.4 had 4 gates at ratios up to 220 and none over.

``make -j4 handoff HANDOFF_THREADS=2`` (50 minutes) ran on the same build
from commit ``0bb2910``: the release commit's hand-off read its views back
one after another, which with tables at every edge took over an hour, so
the run of it was stopped after its first two views and started again with
the read-backs side by side. It gave HANDOFF READBACK PASS, every view
within 0.0049 ns (``vtx_top_func_slow``, a clock-to-output point of
``dec_data[9]`` at 1.44 pF), the tile's views at 20,764 points each and the
block's at 8,152, and wrote the functional constraints at both periods.

Not checked
-----------

* The west end's edge into tile 0 and the broadcast edges keep errors of
  0.014 to 0.018 ns that the view cannot remove: the tile's wire to a
  broadcast output and its clock net are lumped at the pins. They were not
  taken further.
* The views' tables were checked at their own points. Between points the
  top interpolates; the flat timing check is the only check of that, at
  each edge's worst path.
* Which of the two top changes, the new views or the shift mode's minimum
  delay at ``scan_in``, moved the block's setup and hold was not traced.
* The path class script was compared with sign-off in the functional mode
  at the slow corner at 6.666 ns only.
* Metal density is not checked, as before.
* The tile's view sessions now take about 8 minutes a corner, and CI about
  14.5 minutes at four threads (``6cec267``), against about 8 before.

The tile of r11 is r10's (same checksums), so its layout picture is
``runs/tile_routed_r10.png``, and the picture of r11's tile is the same file
byte for byte. The block by unit is ``runs/top_units_r11.png``.
