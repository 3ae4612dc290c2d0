Run r12: release 1.4.1 built again for its run record
=====================================================

``make signoff THREADS=4 TOP_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of the release commit ``c7c5443``, with no build reused, from 13:31 to
14:42 (1 h 11 min on this machine; r11 took 1 h 58 min on another one). The
thread counts are those of r10 and r11. After it, ``make record-from
CLONE=<the clone>`` (commit ``b1b0c04``) copied the clone's
``runs/signoff.csv`` into the checkout and compared it with the run's four
reports; that file is the one committed with this record. Nothing else was
run on this build but ``make top-unit-picture``.

Why the run was made
--------------------

Release 1.4.1's run r11 wrote its figures with ``--record`` into
``runs/signoff.csv`` of its clean clone. That file never came back into the
checkout, and r11's build and clone were no longer at hand, so the committed
file still held release 1.4's (run r10) block figures: hold +0.014 ns where
r11 gave +0.061 ns, setup +0.680 / +0.111 ns where r11 gave +0.762 /
+0.222 ns at 137.5 / 150 MHz, power 125.086 / 136.418 mW where r11 gave
125.080 / 136.412 mW. The tile's rows were right, since r11's tile is
r10's. The signoff target's guard only looked for a row that began with
each configuration's name, and sign-off's own record check allows 2% of the
period on a slack, so neither caught it. The guard is now
``flow/check_record.py`` (``make check-record``): every recorded figure of
each configuration's ``report.json`` must equal its row, and no row may be
missing or foreign.

Verdicts
--------

::

    SIGNOFF PASS vtx_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vtx_tile_150: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vtx_top_150: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS vtx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    OWN CHECKS PASS
    SIGNOFF TARGET PASS

Each record check is not applicable because the run wrote its figures
(``N/A record 16 figures were written to runs/signoff.csv, not compared``
for each top, 12 for each tile). The release commit's guard (the grep) ran
in this run; the new one ran after it, from ``make record-from``::

    record vtx_tile: 12 figures of .../build/signoff/vtx_tile/report.json, 12 rows
    record vtx_top: 16 figures of .../build/signoff/vtx_top/report.json, 16 rows
    record vtx_tile_150: 12 figures of .../build/signoff/vtx_tile_150/report.json, 12 rows
    record vtx_top_150: 16 figures of .../build/signoff/vtx_top_150/report.json, 16 rows
    RECORD PASS

The same script on the file committed before, against these reports,
failed on ten stale rows (five of each top; excerpt)::

    FAIL vtx_top: hold_slack_ns is 0.014019 in runs/signoff.csv, and 0.060762 in .../vtx_top/report.json
    FAIL vtx_top: setup_slack_ns is 0.679776 in runs/signoff.csv, and 0.762165 in .../vtx_top/report.json
    FAIL vtx_top_150: setup_slack_ns is 0.110936 in runs/signoff.csv, and 0.22173 in .../vtx_top_150/report.json
    FAIL vtx_top_150: power_mw is 136.418 in runs/signoff.csv, and 136.412 in .../vtx_top_150/report.json
    RECORD FAIL

Against r11
-----------

Every figure that r11's record and the README give is the same in r12:
block setup +0.762165 / +0.22173 ns, hold +0.060762 ns, power 125.080 /
136.412 mW, tile setup +0.791081 / +0.187082 ns, hold +0.06254 ns, power
23.3277 / 25.4411 mW, 17,971 placed cells at the top and 21,683 in the
tile, cell area 317,694 um2 at the top, the bench's 35, 73 and 4 cycles,
flat skew 0.531 / 0.191 ns and insertion 2.680 ns, every tile edge within
0.0176 ns of flat timing (west end into tile 0, shift mode), 156 of 156
input diodes within 6.24 um, 510 of 510 inter-tile pin pairs on one track,
scan shift through all four chains. The tile's rows of ``runs/signoff.csv``
are those of r10 and r11 to the last digit. The top's picture by unit
(``make top-unit-picture``) is byte for byte ``runs/top_units_r11.png``,
so no new picture is committed; the tile's is ``runs/tile_routed_r10.png``.
r11's checksums were not written down, so the layouts were not compared
byte for byte. r12's, for a later run (first 16 hex digits of SHA-256)::

    bdd0a96c19caed57  tile base 3_5_place_dp.odb
    bca97c72da266712  tile base 5_2_route.odb
    14ca77a4a80e3648  tile base 6_final.odb
    3e52c93f0356957d  tile base 6_final.gds
    da6ea8f0d4e8b6c9  top base 5_2_route.odb
    14091251d738f6da  top eco 6_final.odb
    5bcf28790bd249ea  top eco 6_final.gds

Not run
-------

On r12's build we did not run ``signoff run --release``, ``make handoff``,
``make check-antenna-strict``, ``make power-report`` or ``make
power-workload``. Those figures of release 1.4.1 remain r11's (its record).
