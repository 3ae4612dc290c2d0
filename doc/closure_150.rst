150 MHz closure plan
====================

Release 1.4 adds a 150 MHz speed grade (6.666 ns) to the 137.5 MHz one (7.27 ns).
One layout is built for 6.666 ns and signed off at both periods, so a chip at
either frequency uses the same tile and block. Function, outline, ports and every
other limit stay as they are (specification, Speed grades).

Measurement
-----------

We timed release 1.3's routed databases (run r09) at 6.666 ns with sign-off's
extraction at the slow corner, and the netlists synthesized at 6.666 ns with
ideal clocks and no wires. ``flow/closure/path_classes.tcl`` sorts every setup
endpoint into a class by its start and end points, and gives the worst path of
each class with its logic depth (cells other than buffers and inverters), its
buffers and inverters with their delay, and its clock term (launch less capture
clock arrival, plus the 0.22 ns uncertainty, less reconvergence credit, so that
a positive figure costs setup). Its counts equal
sign-off's at 6.666 ns: the tile misses at 12 endpoints by 0.785 ns in all
(worst -0.310 ns), the block at 161 endpoints by 30.93 ns (worst -0.391 ns). Hold
does not depend on the period, and r09's hold slack stays (tile +0.071, top
+0.065 ns at the fast corner). The record is ``runs/m01_150_measure.rst``.

Tile, routed r09 at 6.666 ns:

=====================  =======  ========  ======  =====  =======  ========  =====
Class                  Failing  TNS (ns)  Worst   Depth  Buffers  Buf (ns)  Clock
=====================  =======  ========  ======  =====  =======  ========  =====
cluster file read      1        -0.310    -0.310  16     11       3.40      0.25
pair geometry          6        -0.170    -0.049  21     4        0.88      0.52
vertex product         5        -0.305    -0.169  19     5        1.78      0.22
square root            0        0         +0.372  16     8        2.47      0.27
normalize, scale       0        0         > +1    
port paths             0        0         +0.908  1      1        0.41      0
=====================  =======  ========  ======  =====  =======  ========  =====

Top, routed r09 at 6.666 ns (tiles by their timing views):

===========================  =======  ========  ======  =====  =======  ========  ======
Class                        Failing  TNS (ns)  Worst   Depth  Buffers  Buf (ns)  Clock
===========================  =======  ========  ======  =====  =======  ========  ======
intake write queue           124      -26.253   -0.391  14     16       3.56      0.34
intake, other                2        -0.063    -0.054  15     11       3.05      0.32
scheduler and cluster store  9        -0.404    -0.165  14     10       2.80      0.24
SRAM read                    4        -0.299    -0.246  0      2        0.55      0.36
tile edges                   16       -3.183    -0.269  19     10       1.73      -1.12
combiner                     6        -0.731    -0.260  21     3        1.52      0.26
result packer and store      0        0         +0.874  4      9        3.33      0.35
broadcast, ports             0        0         > +1
===========================  =======  ========  ======  =====  =======  ========  ======

Synthesized at 6.666 ns, no class of logic misses. The worst slack by class is
between +1.47 ns (scheduler and cluster store) and +4.45 ns in the tile and the
top, with the same depths as above. Two classes read otherwise for reasons of
their own. The top's tile edges show -1.588 ns at tile 3's ``scan_out``,
because the tile's view counts its insertion delay into the clock-to-output
while the clocks are ideal. The SRAM read (+0.723 ns) is bounded by the macro's
clock-to-output of 5.26 to 5.42 ns at the slow corner. The tile's synthesized
netlist is identical to release 1.3's (18,590 cells, 260,642 um2 with scan
flops), because ABC's area script does not follow the period. Logic depth
therefore fits the period, and the misses come from fanout, wire and clock
arrival:

* Tile, cluster file read. The pair index fans out to the read multiplexers of
  both ports (736 gate inputs on the lowest index bit), and 11 buffers take
  3.40 ns of the path.
* Top, intake. Every failing path starts at ``u_intake/word_kind``, whose
  decode selects the entry that each of the four queue registers loads (64 bits
  each), and feeds the scheduler's and the cluster store's allocation. Sixteen
  buffers take 3.56 ns. The west end's logic runs in a channel 1,000 um tall
  between the SRAMs, so the select trees are long as well as wide.
* Top, SRAM read. The read takes 5.65 ns at the slow corner, and the SRAM is
  clocked with its capture registers. The path reads it 0.25 ns late, of which
  0.245 ns is the 5% derate on two clock paths of 2.4 ns. The balancing puts
  two delay cells (0.47 ns) on the SRAM's branch.
* Top, tile edges. Tile 3's result lane passes through the result packer and
  the result store into the combiner's current word, 19 cells after a
  clock-to-output of 2.78 ns that holds the tile's own insertion delay.
* Tile, vertex product and pair geometry, and the top's combiner: long
  arithmetic and compare chains that need sizing, not new registers.

Plan
----

Each change names the row that it answers. RTL register boundaries do not move:
no class misses on the synthesized netlists.

=====  ==============================  ===============================================================
Step   Row                             Change
=====  ==============================  ===============================================================
F1     all                             The flow's SDCs and ABC at 6.666 ns, so every repair works to
                                       the new period (trial v01, no other change).
R1     tile, cluster file read         The flow's repair margin at the tile goes from 0.15 to 0.35 ns,
                                       the gap that sign-off's 1.12 times capacitance opens on this
                                       path. A decoder of each read index (the change that release 1.3
                                       left out for area) was tried and taken back: it pulled the pair
                                       lane registers, which drive the indices, out of their 30 um reach
                                       of the band, and the flow closed the class without it (trial
                                       v01, +0.109 ns at the old margin).
C1     top, SRAM read                  The balancing brings each SRAM to 0.25 ns ahead of the latest
                                       group instead of to it, one delay cell less. That keeps it 0.23
                                       to 0.39 ns ahead of its capture registers, within the flat skew
                                       of 0.7 ns that counts SRAM clock pins. The SRAMs' inputs keep
                                       4.0 ns of setup and gain hold, and the capture registers have
                                       1.8 ns of hold at the fast corner.
R2     top, intake write queue         The input register holds the three word decodes in full
                                       (header, cluster, configuration word to an existing register)
                                       in place of the valid bit and the kind, so the selects start one
                                       nand4 and one fanout buffer later (0.66 ns) and the flip-flop
                                       count stays.
R3     top, tile edges                 The packer registers the last tile's result lanes. The block's
                                       latency grows by one cycle (75 of 96 in the specification's
                                       table) and the record FIFO's longest wait to 74 cycles.
F2     remaining arithmetic paths      The repair margin and the top's ECO round at 6.666 ns.
F3     top, rebuffer chains            The repair after the top's tree strung 23 rebuffer cells on the
                                       cluster store's allocation into the scheduler (-1.06 ns at
                                       global route, trial v01t). The repair after the chains' removal
                                       and the repair at global route no longer buffer.
S1     top, scan between tiles         Each tile's lock-up latch launches its scan_out on the falling
                                       edge into the next tile's scan_in, half a period, -0.105 ns at
                                       6.666 ns (trial v02). The functional SDC has no setup check on
                                       it, since the input reaches only scan data inputs that scan_en
                                       deselects (check-scan-inputs). The shift mode times it.
=====  ==============================  ===============================================================

What does not change: the tile's 20-cycle pair-to-result latency, the one-cycle
crossing of the broadcast, pair and result buses, scan (every flop keeps its
chain), the tile and top outlines, the port budgets in ns, the buffer list of
both clock trees, and release 1.3's uncertainty and derates.

Power has to be watched, since repair at a shorter period adds cells. The two
grades' goals are one energy per cycle, 176.0 pJ for the tile and 920.0 pJ
for the block, so one layout meets both or neither, and the block binds
first. Release 1.3 gives 23.25 and 123.37 mW at 137.5 MHz (25.36 mW for the
tile at 150 MHz, measured), which leaves the four tiles and the top's cells
3.1 mW together at 137.5 MHz for the repair and the new registers.

Release 1.3 stays the 137.5 MHz release. It is rebuilt from its own commit as
the README describes.
