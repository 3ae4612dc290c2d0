Run r08: release 1.2, the match count ECO
=========================================

Run r08 was ``make signoff THREADS=8 TOP_THREADS=8 SIGNOFF_ARGS=--record`` in
a clean clone of commit ``8b3d3e7``, with no build reused. It built the tile,
release 1.1's top with its ECO round, and release 1.2's ECO on that top,
signed off all three and ran the own checks on the ECO'd top. The release
runs, ``make handoff`` and the strict antenna deck ran on the same build.
The trials that led to this ECO are in ``runs/m04_match_eco.rst``.

Verdicts
--------

::

    SIGNOFF PASS vtx_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vtx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS vtx_top_match: 30 passed; not applicable: lock, rebuilt, faults, record
    OWN CHECKS PASS
    SIGNOFF TARGET PASS

The own checks ran on the ECO'd top: four-state reset on the patched RTL and
on the patched synthesized netlist, scan shift through every chain (2,479,
2,480, 2,483 and 2,483 flip-flops), layout, TopMetal2 spacing, flat timing
at every tile edge in both modes, flat clock and current density. The
release runs (``signoff run --release``, each with its own ``--out``) gave
SIGNOFF PASS vtx_tile (28 checks), vtx_top (30) and vtx_top_match (31). The
strict antenna deck on the ECO'd top's GDS passed: 36 markers at 10 gate
shapes, none over a ratio of 220, as in release 1.1. ``make handoff`` gave
HANDOFF READBACK PASS: every view of both levels within 0.0055 ns of flat
timing, with 488 arcs in each view of the block (480 in release 1.1, since
bits 6 and 5 of ``dec_data`` now have clock-to-output arcs).

The run took 2 hours 15 minutes to SIGNOFF TARGET PASS with 8 threads,
beside the release steps.

Base
----

The tile and release 1.1's top came out as in runs r06 and r07: the tile's
routed database (checksum ``9abbf8e8``), the top's detailed route
(``8e2aaa65``) and the ECO round's filled database (``3564e87b``) are the
same, and so are their sign-off figures (tile setup +0.049 ns, hold +0.077
ns; top setup +0.067 ns, hold +0.057 ns). The ECO gave the same cells and
figures as trial m04; its filled database differs in checksum, since the
patched synthesis ran under another build path.

ECO targets
-----------

The frozen figures against the goals derived in the specification (Release
1.2 ECO), from sign-off's frozen check against release 1.1's final database:

==================  ======  ========
Figure              Goal    r08
==================  ======  ========
cells_added         40      24
cells_removed       2       2
cells_resized       0       0
cells_moved         0       0
nets_rerouted       300     62
==================  ======  ========

The ECO stage took 7 minutes from release 1.1's database to the GDS,
where the top's flow from synthesis and its ECO round took 47 minutes (from the
times of the build's files, with 8 threads).

Before and after
----------------

Sign-off of release 1.1's top and of the ECO'd top, functional mode:

==========================  ====================  ====================
Figure                      release 1.1           release 1.2
==========================  ====================  ====================
setup, slow corner          +0.067 ns             +0.067 ns
setup, fast corner          +2.258 ns             +2.258 ns
hold, slow corner           +0.088 ns             +0.088 ns
hold, fast corner           +0.057 ns             +0.057 ns
static IR drop              0.28%                 0.28%
power, workload             140.52 mW             140.56 mW
standard cells              17,906                17,928
cell area                   326,734 um2           327,209 um2
==========================  ====================  ====================

The worst path through the new logic at the slow corner runs from
``vertex_tolerance[3]`` through the existing pairing comparators to
``check_match[2]`` with +1.014 ns of setup slack. The tightest hold into a
new register at the fast corner is +0.216 ns, from ``check_decide`` into
``decision_match_count[1]``, and +0.182 ns on the scan input of
``check_match[2]`` in the shift mode.

Flat timing at the tile edges
-----------------------------

The top's sign-off reading (tiles by their views) and flat timing agree at
every tile edge within 0.025 ns (limit 0.04 ns), with the same figures as
release 1.1, because the ECO touches no path across a tile edge. Setup at
the slow corner, hold at the fast corner, functional mode:

==============  =====  =========  =========  ==========
Edge            Check  Views      Flat       Difference
==============  =====  =========  =========  ==========
west end, 0     setup  +1.247 ns  +1.238 ns  +0.009 ns
into tile 1     setup  +0.488 ns  +0.471 ns  +0.017 ns
into tile 2     setup  +0.366 ns  +0.350 ns  +0.016 ns
into tile 3     setup  +0.459 ns  +0.441 ns  +0.018 ns
tile 3, east    setup  +0.259 ns  +0.271 ns  -0.012 ns
west end, 0     hold   +0.158 ns  +0.183 ns  -0.025 ns
into tile 1     hold   +0.199 ns  +0.203 ns  -0.004 ns
into tile 2     hold   +0.255 ns  +0.259 ns  -0.003 ns
into tile 3     hold   +0.232 ns  +0.236 ns  -0.004 ns
tile 3, east    hold   +0.337 ns  +0.342 ns  -0.005 ns
==============  =====  =========  =========  ==========

The flat clock check gave a skew of 0.411 ns at the slow corner and 0.165
ns at the fast corner over every register, and 2.673 ns of insertion, as in
release 1.1. The flat timing session's design-wide slack, now counted from
the built tree, reads +0.0668 ns (slow) and +0.0566 ns (fast) with the
tiles' views, against sign-off's +0.0668 and +0.0575 ns.

Picture
-------

.. image:: top_east_match_r08.png
   :width: 50%

The east end of release 1.2's top: the ECO's cells in green, the combiner's
other cells in magenta, the power grid and wires hidden.

Not checked
-----------

* The release steps were started by a script that waited for each step's
  inputs. Its wait for the ECO'd top's extraction also matched the ECO
  round's extraction-only run, so the first ``make handoff`` started before
  the ECO'd top had been extracted and stopped on the missing SPEF. It was
  run again on the same build once the extraction existed, and that run is
  the one reported.
* Metal density is not checked, as in earlier releases.
