Run r10: release 1.4, one layout at 150 and 137.5 MHz
=====================================================

``make signoff THREADS=4 TOP_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of commit ``edd28bb``, with no build reused, from 00:17 to 02:23 (2 h
6 min). The tile ran at four threads so that it repeats trial pbD exactly
(same ``3_place`` and ``6_final`` checksums). On the same build we then ran
``signoff run --release`` of the four configurations, each with its own
``--out``, ``make handoff``, ``make check-antenna-strict``, ``make
power-report`` and ``make power-workload``.

Verdicts
--------

::

    SIGNOFF PASS vtx_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vtx_tile_150: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vtx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS vtx_top_150: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    OWN CHECKS FAIL: check-flat-timing
    SIGNOFF TARGET FAIL: own-checks

The lock is not applicable in a clone outside the workplace's folder; ``signoff
lock`` passes in the project's own checkout. Every own check but the flat
timing check passed: reset on RTL and netlist, scan shift through all four
chains, the tiles' scan inputs, the top's layout, the tile's input diodes,
TopMetal2, the flat clock and current density.

The flat timing check failed twice over in this run (``checks/flat_timing.py``
at 6.666 ns):

* The functional SDC's new false setup path between tiles' scan pins is
  written with ``-to`` at the tile's ``scan_in`` pin, which in the flat
  design is hierarchical and matched nothing, so the flat session timed the
  scan path into tile 3 at -0.0606 ns and the comparison with the views
  failed by 2.57 ns at tiles 1 to 3. The check now gives the same exception
  through the leaf loads of those inputs (commit after the release); run on
  r10's build it times tiles 1 to 3 at +2.748, +2.714 and +2.588 ns flat.
* With that fixed the check still fails on the views' accuracy. The tile
  views read the west end's scan path into tile 0 0.049 ns kinder than flat
  timing (0.7835 against 0.7343 ns, in both modes), and the broadcast paths
  into tiles 1 to 3 0.076 to 0.080 ns harsher (2.670 against 2.748 ns into
  tile 1), against the 0.04 ns that the specification allows (Tile timing
  views). Release 1.3 agreed within 0.023 ns, where the worst path into
  each tile was the scan path, now left out. Both miss with over 0.7 ns of
  slack. It is listed as open and not fixed.

Figures
-------

=====================================  ==============  ==============  ============
Figure                                 137.5 MHz       150 MHz         Release 1.3
=====================================  ==============  ==============  ============
tile setup / hold, ns                  +0.791 / 0.063  +0.187 / 0.063  +0.294 / 0.071
block setup / hold, ns                 +0.680 / 0.014  +0.111 / 0.014  +0.213 / 0.059
block hold, functional mode, fast      +0.052          +0.052          +0.065
tile power, mW (goal)                  23.33 (24.2)    25.44 (26.4)    23.25
block power, mW (goal)                 125.09 (126.5)  136.42 (138.0)  123.37
tile clock latency / port spread, ns   1.541 / 0.118   same            1.60 / 0.167
block clock slew, ps                   62.1            same            56.8
IR drop, tile / block                  0.26% / 0.28%   0.29% / 0.31%   0.34% / 0.25%
latency, last cluster to decision      73 cycles       73 cycles       72
16-cluster event interval              35 cycles       35 cycles       35
cells, all levels                      87,637          same            87,367
=====================================  ==============  ==============  ============

Hold at the block fell from +0.059 to +0.014 ns (shift mode, fast corner)
and from +0.065 to +0.052 ns in the functional mode. The tile's port
registers now clock within 0.118 ns of the mean, inside the 0.15 ns that
the budgets were first derived for. The top's synthesized cells are 14,234
(the east end's chains hold 69 more flip-flops, the packer's input registers), the tile's 19,369.

Flat clock (own check): skew 0.625 ns at the slow corner and 0.227 ns at
the fast one (limit 0.7 ns), earliest the SRAM of result bank 0, which is
clocked 0.25 ns ahead of its group, and latest tile 2's lock-up latch.
Largest insertion 2.783 ns (limit 4.6 ns). Chains of 2,497, 2,499, 2,499
and 2,499 flip-flops shift 128 to 130 bits right.

Strict antenna deck on the block's GDS (``make check-antenna-strict``, 15
minutes)::

    NOTE 22 markers at 4 gates, 4 of them at ratios up to 220
    PASS 0 gates over a cumulative ratio of 220
    antenna_strict: PASS

Release 1.3 had six gates at 238, the input buffer of ``bc_in_word[28]`` in
tiles 1 to 3. The tile's input diodes now stand within 6.24 um of their
gates (``make check-input-diodes``; 56 were beyond 10 um in release 1.3).

``make power-report`` adds up at both grades (tile 23.328 and 25.441 mW,
block 125.086 and 136.418 mW, each within 0.0001 mW). At 137.5 MHz the
block is the top's own cells 19.574 mW, the SRAMs 12.202 mW and
4 x 23.328 mW of tiles; the top's cells took 18.2 mW in release 1.3. Idling
after reset at 6.666 ns the block takes 22.64 mW (``checks/idle_power.py``).

``make power-workload`` at 6.666 ns, the flat routed block in the top's
whole workload (5,513 cycles, 17 minutes), beside sign-off's figure with
every tile at the tile bench's::

    POWER top cells                 20.872 mW  21.347 mW     -2.2 %
    POWER SRAMs                     13.207 mW  13.307 mW     -0.8 %
    POWER tile g_tile[0].u_tile     24.611 mW  25.441 mW     -3.3 %
    POWER tile g_tile[3].u_tile     22.518 mW  25.441 mW    -11.5 %
    POWER tiles                     94.266 mW 101.764 mW     -7.4 %
    POWER block                    128.341 mW 136.418 mW     -5.9 %

Release 1.3's layout gave 116.17 mW at 7.27 ns against sign-off's 123.37 mW
(``CLK_CORE_PERIOD_NS=7.27``, on run r09's build). Neither figure has a
target.

The four release runs (``signoff run signoff/NAME.toml --release --out
build/signoff/NAME.release``) passed: SIGNOFF PASS vtx_tile (28),
vtx_tile_150 (28), vtx_top (30) and vtx_top_150 (30). ``make handoff``
(38 minutes) gave HANDOFF READBACK PASS, every view within 0.0051 ns, and
wrote the functional constraints at both periods
(``LEVEL_func_CORNER.sdc`` at 150 MHz, ``LEVEL_func137_CORNER.sdc`` at
137.5 MHz).

Pictures: ``runs/tile_routed_r10.png`` and ``runs/top_units_r10.png``.
