Runs p12 and p12e: setup margin at repair, then the first ECO round
===================================================================

Run p12
-------

Run p12 repeated run p11 from its placement (flow variant ``p12``, the tree
onwards with 8 threads) with the setup repair margin raised from 0.1 to
0.4 ns, because run p11 had read +0.098 ns at global route and -0.300 ns at
sign-off. The placement itself was repaired with 0.1 ns; a build from
synthesis (``make signoff``) repairs placement with 0.4 ns too and has not been
run. Global route ended at +0.143 ns with three endpoints inside the margin.
Detailed routing ended with no marker after the antenna rounds.

Whole sign-off with ``-D variant=p12 -D synth_variant=p12 --record``, after
the tile's sign-off had been run again on the changed RTL (SIGNOFF PASS
vtx_tile, 28 checks; the tile's layout is that of run t08)::

    OPEN  slack        35 of 36 items passed, 84 s
        fail setup/func/slow_1p08V_125C: -0.34941 ns (at least 0), u_intake/word_address[2]$_DFF_PN0_/Q
             to u_intake/g_queue[3].stored[0]$_DFF_PN0_/D; 16 of 5941 endpoints miss, by 2.089 ns in all
    OPEN  equiv        5 of 6 items passed
    OPEN  rtl          5 of 6 items passed
    PASS  drc, lvs, antenna, routing, electrical, clocks, ir, power, levels
    SIGNOFF OPEN vtx_top (not signed off): 27 passed; open: equiv, rtl, slack

=========================================  ==================  ==================
Figure (sign-off)                          p11                 p12
=========================================  ==================  ==================
setup WNS / endpoints, func, slow          -0.300 ns / 108     -0.349 ns / 16
hold WNS, worst mode and corner            +0.042 ns           +0.015 ns
port registers from the mean, slow         0.138 ns            0.141 ns
clock slew at the typical corner           62 ps               64 ps
cell area                                  328,141 um2         328,029 um2
static IR drop (limit 1.5%)                0.36%               0.36%
power, workload run                        138.6 mW            138.6 mW
=========================================  ==================  ==================

Thirteen of the sixteen endpoints are in the intake and share one net,
``u_intake/_1250_``: an ``sg13g2_nand3b_1`` (the function's only drive)
drives 145 fF over 785 um of Metal4 and Metal5 between two cells 355 um apart
in the west end's channel, with a 1.97 ns edge and 1.67 ns of delay. The
picture ``top_routed_west_p12.png`` shows that channel between the two
cluster SRAMs.

Run p12e: ECO round on p12
--------------------------

``make top-eco TOP_ECO_SOURCE=p12 TOP_ECO_SPEF=<p12's sign-off parasitics>``
(``flow/top/eco.tcl``). The round opens an incremental global route before it
changes anything, which is what had been missing: with it, cell swaps and
buffer insertion no longer crash the router's database callback. It reads
sign-off's SPEF of both corners, finds every net whose edge at the slow
corner is over 0.8 ns, gives its driver the next drive strength of the same
function or, where there is none, an ``sg13g2_buf_8`` beside it for the
whole net, legalizes only new and changed cells, removes the wires of the
nets they touch, and routes them again.

On p12 it changed 61 drivers (16 resized, 45 buffered, ``u_intake/_1250_``
among them) and removed the wires of 101 nets; detailed routing ended with no
marker. The first round left two nets at antenna ratios of 201.38 and just
over 200 (sign-off's antenna check failed; its setup read -0.072 ns on four
endpoints). The script now repeats diode repair and detailed routing until
OpenROAD's checker finds none, and the round was run again.

Second round (the committed script), judged with ``-D variant=eco -D
synth_variant=p12 --record``: the same 61 drivers, no router marker, no
antenna violation by OpenROAD's checker after the diode loop::

    PASS  antenna      1 of 1 items passed, 25 s
    OPEN  slack        35 of 36 items passed, 52 s
        fail setup/func/slow_1p08V_125C: -0.072284 ns (at least 0), g_tile[3].u_tile/scan_out[0] to
             u_reset_sync/chain[0]$_DFF_PN0_/SCD; 4 of 5941 endpoints miss, by 0.1214 ns in all
    PASS  lvs          12 of 12 items passed, 408 s
    PASS  drc          3 of 3 items passed, 1103 s
    SIGNOFF OPEN vtx_top (not signed off): 27 passed; open: equiv, rtl, slack

=========================================  ==================  ==================
Figure (sign-off)                          p12                 p12e
=========================================  ==================  ==================
setup WNS / endpoints, func, slow          -0.349 ns / 16      -0.072 ns / 4
hold WNS, worst mode and corner            +0.015 ns           +0.016 ns
cell area                                  328,029 um2         329,170 um2
wire length                                1,559,199 um        1,561,304 um
power, workload run                        138.6 mW            138.7 mW
static IR drop (limit 1.5%)                0.36%               0.36%
=========================================  ==================  ==================

The four misses:

* -0.072 ns: tile 3's scan output, driven by its lock-up latch on the falling
  edge, into ``u_reset_sync/chain[0]`` at its scan data pin, half a cycle
  later. The tile pin carries 116 fF and the receiving register has the
  earliest clock of the design (2.301 ns at the slow corner by the flat
  clock check of run p12). Its edge (0.38 ns) is under the round's 0.8 ns
  threshold and a tile output has no drive to change, so the round left it.
* -0.029, -0.019 and -0.001 ns inside the west and east ends.

The project's own checks on p12: reset simulation, scan shift through the
four chains, TopMetal2 spacing and current density pass; check-layout fails
on the ends' utilization (46.7% and 56.6%), check-flat-clock on the slow
corner's skew (0.823 ns, 0.732 ns without the latches), check-flat-timing on
the same half-cycle scan path (-0.067 ns).

The same checks on p12e give the same results, with the ends at 46.9% and
56.8%.

The picture of the routed top is ``top_routed_p12.png``; the ECO round
changes no picture at this scale.
