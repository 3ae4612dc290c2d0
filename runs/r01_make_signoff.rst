Run r01: make signoff from a clean checkout
===========================================

``make signoff THREADS=8 TOP_THREADS=8 SIGNOFF_ARGS=--record`` was run once in
a fresh clone of commit ``cb20225``, with an empty ``build/``. It rebuilt the
tile from synthesis to GDS, its three timing views, and the top from
synthesis to GDS, then ran both sign-offs with ``--record`` and the own
checks. It took 1 h 50 min (17:17 to 19:07 on the machine's clock). The
sign-off figures of both levels in ``runs/signoff.csv`` come from this run.

The top came out the same as run p10, which was built from the same flow in a
variant folder with 6 threads: the same router marker counts after every
iteration and the same setup slack to the picosecond.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
tile sign-off                          SIGNOFF PASS vtx_tile: 26 passed
top sign-off                           SIGNOFF FAIL vtx_top: 25 passed; failed:
                                       equiv, rtl, slack, electrical
own checks                             fail: check-scan, check-layout,
                                       check-flat-timing, check-flat-clock
=====================================  ===========================================

Report lines::

    SIGNOFF PASS vtx_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    fail setup/func/slow_1p08V_125C: -1.2742 ns (at least 0), u_record_fifo/issue_pointer[0]$_DFFE_PN0P_/Q
         to u_combiner/current_words[0]$_DFFE_PN0P_/D; 201 of 5865 endpoints miss, by 48.54 ns in all
    SIGNOFF FAIL vtx_top (not signed off): 25 passed; failed: equiv, rtl, slack, electrical
    OWN CHECKS FAIL: check-scan check-layout check-flat-timing check-flat-clock
    SIGNOFF TARGET FAIL: vtx_top own-checks

The top's misses are those of run p10, and ``signoff/pending`` now lists
every one of them, so a run on the later commits reads them as open. At
``cb20225`` the pending rows did not exist yet, and the SRAM read-data entry
of ``[[timing.macro_pin]]`` did not match the netlist's names, so the
electrical check failed on more items than it does now.

Two of the own checks failed on faults of their own, both mended after this
commit and rerun on the identical layout of p10:

* check-scan lost bits on chains 1 to 3 in zero-delay simulation (mended in
  ``4938292``); on p10 all four chains shift every bit.
* check-flat-timing read -0.295 ns of hold into tile 0 with parasitics
  missing from most nets (mended in ``8ff6637``); on p10 every boundary
  passes, the worst hold +0.139 ns and the worst setup +0.021 ns.

check-layout (end utilization 48.5% and 59.0% against 40% and 50%) and
check-flat-clock (skew 0.997 ns at the slow corner) fail on the design and
are listed in ``signoff/pending``. The DC current density passes on both
levels, worst 0.387 of the limit on the top (a Metal1 rail) and 0.332 on the
tile. The pictures are those of t08 and p10.
