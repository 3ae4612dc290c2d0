Runs p13, p14, e14 and d1: the closure changes on trial
=======================================================

These runs tried the changes that followed run p12e before they went into
``make signoff``. Each was built as a flow variant beside the main build,
with the threads pinned (p13 and p14 at 6, their routing and the ECO round
at 8, d1 at 4).

* p13: the top from synthesis with the west lock-up latches in the RTL, the
  chains ordered by band, the synchronizers out of scan and the edge diodes,
  still with the platform's RC and a setup margin of 0.4 ns. Stopped after
  global route.
* p14: p13's global placement, then the fitted layer RC of run c01, a setup
  margin of 0.15 ns and a clock tap of its own for the corridor registers,
  routed to GDS.
* e14: the ECO round on p14 with sign-off's extraction of p14.
* d1: the tile with a diode at each input pin, routed and signed off.

Clock tree
----------

In p13 the tree builder put the root of the west register tree at
(817, 1032) um, in the corridor above tile 0, 957 um from the west tap at
(337, 555) um. The reset synchronizer and the east retiming register sit in
the corridor (x = 1,506 to 2,212 um), and with them among the west sinks the
tree's bounding box reached over tile 0, where no row takes a buffer. Every
group was then balanced to a target of 3.423 ns, against 2.937 ns in p12::

    clock: round 1, target 3.423 ns, 1.765 ns missing at most, 128 delay cells added

In p14 the three corridor registers hang on a tap of their own::

    clock: corridor trunk of 2 buffers to a tap at (1823, 1038) um for 3 clock pins
    clock: round 1, target 2.646 ns, 1.920 ns missing at most, 139 delay cells added
    clock: slow, all 2.389 to 2.679 ns, skew 0.290 ns

Timing
------

==============================================  =========  =========  =========
Sign-off setup, slow corner (ns)                p12e       p14        e14
==============================================  =========  =========  =========
worst setup slack                               -0.072     -0.065     -0.017
endpoints missing                               4          5          1
worst hold slack (fast)                         +0.016     +0.058     +0.064
==============================================  =========  =========  =========

p14's figures are those that the ECO round read with sign-off's SPEF before
its edits. The half-cycle scan path from tile 3 into the corridor is gone:
the east segments now start beside tile 3's scan pins. At global route,
with the fitted RC and the sign-off SDC of the functional mode, p14 read
-0.067 ns on one endpoint (``u_intake/g_queue[2].stored[10]``), close to
what sign-off later read before the round.

The round added no clock delay cell, resized or buffered 60 drivers of
edges over 0.8 ns, buffered 13 SRAM read-data nets and repaired setup to
0.000 ns with a margin of 0.03 ns. After routing the changed nets, sign-off
read -0.017 ns on the same intake endpoint, so the round's margin is now
0.08 ns.

Other checks of e14
-------------------

* equiv and rtl pass (6 of 6 each): tile 0's scan inputs are driven by the
  RTL's lock-up latches in every netlist.
* electrical fails on one item: a tree buffer
  (``clkbuf_3_4_0_clock_trunk_west_7_net_regs``) drove 9 loads after both
  cluster-store SRAMs were hung on leaves below it. The SRAM's leaf buffer
  now takes a parent with room under the limit of 8. No A_DOUT load is over
  64 fF.
* The project's checks on e14 with the tile of run t08: flat skew 0.689 ns
  at the slow corner (0.823 ns on p12e) and 0.281 ns at the fast one (0.285
  ns), insertion 2.743 ns; flat timing passes at every boundary; every chain
  traces from scan_in to scan_out through 2,479 to 2,481 flops and five
  lock-up latches. The skew left 11 ps, so the round's clock floor moved
  from 0.45 to 0.35 ns below the latest register.

Tile d1
-------

173 diodes, one at each signal input. ``signoff run signoff/vtx_tile.toml
-D variant=d1`` passed 28 checks with setup +0.297 ns and hold +0.079 ns.
It failed only record, because the tile's power (26.915 mW against 26.032
recorded) and its bench figures changed with the tile's own design bench.

Not done
--------

DRC, LVS, IR and power were not run on e14. The strict antenna deck ran on
e14's GDS, whose tiles are those of run t08 without the diodes.

The picture is ``top_routed_e14.png``.
