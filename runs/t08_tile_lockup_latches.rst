Run t08: tile chains end in lock-up latches
===========================================

The specification ends every tile chain in a lock-up latch, because the next
segment at the top is clocked from another branch. ``scan_chains.tcl`` now
puts an ``sg13g2_dllrq_1`` behind the last flop of each chain after the chain
builder has run, on that flop's clock and reset nets, and moves the scan
output onto the latch. The RTL and synthesis are those of run t07; the tile
was placed again from global placement and taken to GDS with
``make tile-final`` (8 threads), its views written with ``make tile-abstract``
(one session a corner) and judged with
``signoff run signoff/vtx_tile.toml --record``.

The floorplan check now requires one latch at each chain's end. It fails on
the placement of run t07 ("chain 0 ... 0 lock-up latches to a break after 465
flops") and passes here. Chain 0 still ends on the reset retiming register,
which now drives the latch and not the port, and ``crossings`` passes.

=========================================  ==============  ==============
Figure                                     t07             t08
=========================================  ==============  ==============
setup WNS, slow corner (func)              +0.060 ns       +0.208 ns
hold WNS, fast corner                      +0.075 ns       +0.079 ns
scan_out after the latch, setup (func)     -               +1.198 ns
port registers from the mean (limit 0.3)   0.14 ns         0.13 ns
clock slew at the typical corner           71 ps           70 ps
router and DRC markers                     0 / 0           0 / 0
LVS                                        pass            pass
static IR drop, VDD (limit 1.5%)           0.44%           0.44%
power (workload)                           25.8 mW         26.0 mW
utilization                                67.8%           68%
mutants (all / control)                    24 / 30,        25 / 30,
                                           18 / 20         18 / 20
=========================================  ==============  ==============

Report lines::

    PASS  slack        36 of 36 items passed, 57 s
    PASS  lvs          9 of 9 items passed, 289 s
    PASS  drc          3 of 3 items passed, 474 s
    OPEN  mutants      1 of 2 items passed, 211 s
    SIGNOFF OPEN vtx_tile (not signed off): 26 passed; open: mutants

The mutant figure of this run was taken while the arithmetic run's cases
were being extended, so it is not the score of any committed bench. With the
new tests (directed pairs for every product row in the arith run, and a tile
bench that drives the tile through its own ports) the mutant check alone
(``--only mutants``) catches 28 of 30 and 20 of 20, and its pending row is
removed. The two survivors are listed in the README with their reasons.
A second whole run of the tile's sign-off on the same layout, with those
tests in and without ``--record``, passed every check::

    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vtx_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
 The routed
picture is ``tile_routed_t08.png``.

The top's scan shift check passes through every chain with the new tile and
the placed top of run p07: "vtx_tile chain 0: scan_in[0] to scan_out[0]
through 465 flops and 1 lock-up latches", and 129 of 129 bits right on each chain after
2,471 or 2,472 shift cycles.
