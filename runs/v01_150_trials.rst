Trials v01 to v03: closing at 6.666 ns
======================================

Each trial built from the mainline in a clean clone, in a build folder of its
own, and was judged at global route or with sign-off's extraction at
6.666 ns. Tile trials used the views' extraction (``make tile-abstract``
runs sign-off's parasitics) and ``flow/closure/path_classes.tcl``; top
trials used ``signoff run signoff/vtx_top_150.toml --only timing``.

=====  ======  ==========================================  ==============================================
Trial  Level   Change                                      Result at 6.666 ns, slow corner
=====  ======  ==========================================  ==============================================
v01    tile    flow SDC and ABC at 6.666 ns only (F1),     +0.109 ns, cluster file read; stopped before
               8 threads                                   the top
v01t   top     F1 and the SRAMs 0.25 ns early (C1), with   -1.017 ns at global route, a chain of 22
               release 1.3's tile views, 4 threads         rebuffer cells between the cluster store and
                                                           the scheduler; -1.060 ns with the repair at
                                                           global route not buffering, the chain being
                                                           from the tree's repair
v02    tile    decoded read index (R1), 8 threads          -0.305 ns, cluster file read (repair margin
                                                           0.15 ns), pair lane registers out of reach
v02    top     R2, R3, C1, no buffering after the chains'  -0.102 ns at global route; after the ECO round
               removal and at global route (F3),           one miss at sign-off, -0.105 ns from tile 2's
               8 threads                                   scan_out to tile 3's scan_in; +0.159 ns setup
                                                           and +0.042 ns hold without it (S1)
v03t   tile    R1, repair margin 0.35 ns, input diodes     +0.088 ns; diodes all within 10 um; pair lane
               after detailed placement, 4 threads         registers out of reach
pbA-C  tile    placement only, pin band keep-out at 60%,   all three leave one or two pair lane
               15 um wide, or 15 um with no margin, R1     registers 3 to 14 um beyond 30 um
pbD    tile    as v03t without R1, 4 threads               +0.047 ns, cluster file read (sign-off: +0.187
                                                           ns on the same path); lane registers
                                                           166 of 166, diodes 156 of 156 within 10 um;
                                                           25.441 mW at 150 MHz (sign-off's power)
=====  ======  ==========================================  ==============================================

The tile's worst path is the cluster file read in every trial. The decoder
cut the index fanout, but in v02 the path still had six buffers (2.50 ns) and
a clock term of 0.588 ns, and with a margin of 0.15 ns the flow's global
route estimate closed it at -0.026 ns where sign-off's extraction, with its
1.12 times capacitance, read -0.305 ns. The margin of 0.35 ns closed it with
the decoder (v03t). The decoder also pulled the pair lane registers, which
drive the read indices, up to 14 um beyond the floorplan check's 30 um, with
and without the pin band keep-out (v02, v03t, pbA to pbC), so it was taken
back (pbD).

The chain at the top (v01t)::

    u_cluster_store/_420_/Y (sg13g2_o21ai_1)      0.364   4.978
    u_cluster_store/rebuffer3930/X (sg13g2_buf_1)  0.241   5.219
    ... 21 more rebuffer cells ...
    u_cluster_store/rebuffer3902/X (sg13g2_buf_2)  0.151   8.265
    u_cluster_store/port_address[3]$_DFFE_PN0P_/D          9.528   slack -1.060

Removing the chains inside the global route step and routing their nets
again took that session past 30 GB, and it was stopped. The repair after the
chains' removal and the repair at global route now only size, swap and
clone; in v02 global route read -0.102 ns, the worst path being the scan path
between tiles.

The scan path between tiles (v02, sign-off)::

    clock clk_core (fall edge)                                  3.333
    g_tile[2].u_tile/clk_core (vtx_tile)                        4.512
    g_tile[2].u_tile/scan_out[0] (vtx_tile)             3.118   7.630
    library setup time (g_tile[3].u_tile)                      +0.116
    slack (VIOLATED)                                           -0.105

It is half a period from the lock-up latch, and it reached +0.197 ns at
7.27 ns. Inside the tile ``scan_in`` reaches only scan data inputs whose
enable is ``scan_en`` (``make check-scan-inputs``), so the functional SDC
drops its setup check and the shift mode times it.

The path classes matched sign-off exactly on r09 (run m01), but on pbD's
tile they read the worst path 0.14 ns below sign-off's own timing of it
(+0.047 against +0.187 ns, same database, the SPEF of ``make
tile-abstract``). The cause was not found then, so the trial figures above
are the script's and sign-off's figures stand in the release record. It was
found later on r10's tile, which repeats pbD: the tree builder escapes the
slashes in the names of the gated clocks' buffers and nets, sign-off's
extraction names them plainly, and the script read the SPEF against the
flow's names, so the gated trees timed without their wires and the capture
clock of the worst path arrived 0.131 ns early. The script now renames them
as sign-off does, reads the SPEF before the SDC as well, and stops on any
partly annotated net; on r10 it gives sign-off's worst slack at both levels
(tile +0.187, top +0.111 ns). The tile figures of v03t and pbD above are the
old script's.

The top of v02 coloured by unit is ``runs/top_units_v02.png``. Not judged in
these trials: power, DRC, LVS, the own checks and the views.
