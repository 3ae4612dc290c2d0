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
buffers and inverters with their delay, and its clock skew. Its counts equal
sign-off's at 6.666 ns: the tile misses at 12 endpoints by 0.785 ns in all
(worst -0.310 ns), the block at 161 endpoints by 30.93 ns (worst -0.391 ns). Hold
does not depend on the period, and r09's hold slack stays (tile +0.071, top
+0.065 ns at the fast corner). The record is ``runs/m01_150_measure.rst``.

Tile, routed r09 at 6.666 ns:

=====================  =======  ========  ======  =====  =======  ========  =====
Class                  Failing  TNS (ns)  Worst   Depth  Buffers  Buf (ns)  Skew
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
Class                        Failing  TNS (ns)  Worst   Depth  Buffers  Buf (ns)  Skew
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

Synthesized at 6.666 ns, no class of either level misses. The worst slack by
class is between +1.47 ns (scheduler and cluster store) and +4.45 ns in the tile
and the top, with the same depths as above. The tile's synthesized netlist is
identical to release 1.3's (18,590 cells, 260,642 um2 with scan flops), because
ABC's area script does not follow the period. Logic depth therefore fits the
period everywhere, and the misses come from fanout, wire and clock arrival:

* Tile, cluster file read. The pair index fans out to the read multiplexers of
  both ports (736 gate inputs on the lowest index bit), and 11 buffers take
  3.40 ns of the path.
* Top, intake. Every failing path starts at ``u_intake/word_kind``, whose
  decode selects the entry that each of the four queue registers loads (64 bits
  each), and feeds the scheduler's and the cluster store's allocation. Sixteen
  buffers take 3.56 ns. The west end's logic runs in a channel 1,000 um tall
  between the SRAMs, so the select trees are long as well as wide.
* Top, SRAM read. The SRAM is clocked 0.25 ns after its capture registers,
  because the balancing puts two delay cells (0.49 ns) on its branch, and its
  read takes 5.65 ns at the slow corner.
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
R1     tile, cluster file read         Decode each read index once into sixteen entry selects, with an
                                       AND-OR read (the change that release 1.3 left out for area). The
                                       fixed outline takes the area: the synthesized tile may grow to
                                       262,994 um2 (58.5% of the core) and measures 260,642 um2.
C1     top, SRAM read                  Clock each SRAM earlier than its capture registers by a stated
                                       amount, in the top's clock balancing, with the SRAM's input
                                       checks (address, data and enables, 5 ns of setup margin in r09)
                                       and the capture registers' hold covered by sign-off's fast corner.
R2     top, intake write queue         If the flow leaves it short: register the decoded word kind
                                       beside ``word_kind`` (same input, same cycle), so the queue's
                                       selects start from a flip-flop and not from a decoder.
F2     remaining arithmetic paths      The repair margin and the top's ECO round at 6.666 ns.
=====  ==============================  ===============================================================

What does not change: the tile's 20-cycle pair-to-result latency, the one-cycle
crossing of the broadcast, pair and result buses, scan (every flop keeps its
chain), the tile and top outlines, the port budgets in ns, the buffer list of
both clock trees, and release 1.3's uncertainty and derates.

Power has to be watched, since repair at a shorter period adds cells and every
cell switches 9% more often. Release 1.3 gives 23.25 and 123.37 mW at 137.5 MHz,
which at the same energy per cycle are 25.4 and 134.6 mW at 150 MHz, against the
grade's goals of 26.4 and 138.0 mW.

Release 1.3 stays the 137.5 MHz release. It is rebuilt from its own commit as
the README describes.
