Run p10: top with the tree and long-wire fixes, whole sign-off
==============================================================

Run p10 repeated the top from its placement (p07) with the two flow fixes
that run p09 called for: the split leaf buffers of the tree stand at the
middle of their flops, and nets over 400 um are buffered after the tree
(``repair_design -max_wire_length 400``, 414 buffers on 367 nets). It was
built as flow variant ``p10`` with 6 threads, routed with no marker after
the antenna round (``9403 1849 1693 106 75 16 6 6 0``, then ``431 25 12 0``),
and judged with ``signoff run signoff/vtx_top.toml -D variant=p10``.

=========================================  ==================  ==================
Figure (sign-off unless noted)             p09                 p10
=========================================  ==================  ==================
setup WNS / endpoints, func, slow          -0.898 ns / 108     -1.274 ns / 201
hold WNS, worst mode and corner            -0.037 ns           -0.007 ns
clock slew at the typical corner           274 ps (fail)       45 ps
port registers from the mean, slow         -                   0.47 ns (limit 0.5)
capacitance over the SDC's 0.3 pF          7 drivers           4 drivers
static IR drop VDD / VSS (limit 1.5%)      -                   0.38% / 0.55%
power, workload run                        -                   140.5 mW
DRC, LVS, routing, antenna                 pass                pass
flat skew, slow / fast (own check)         0.886 / 0.250 ns    0.997 / 0.267 ns
largest insertion (own check)              3.835 ns            3.991 ns
flat timing across the tile boundaries     -0.067 ns setup     all pass
scan shift, four chains                    pass                pass
=========================================  ==================  ==================

Report lines::

    PASS  drc          3 of 3 items passed, 1242 s
    FAIL  slack        32 of 36 items passed
        fail setup/func/slow_1p08V_125C: -1.2742 ns (at least 0), u_record_fifo/issue_pointer[0]$_DFFE_PN0P_/Q
             to u_combiner/current_words[0]$_DFFE_PN0P_/D; 201 of 5865 endpoints miss
    PASS  clocks       10 of 10 items passed
    SIGNOFF FAIL vtx_top (not signed off): 26 passed; failed: slack, electrical, record; open: equiv, rtl

The worst path is the record FIFO's read multiplexer, known since placement.
Its select fans out through a chain of ``sg13g2_buf_1`` fanout buffers, each
about 0.55 ns with 65 to 80 fF, and the flow's repair left it at -0.205 ns
after global route. After routing and the antenna diodes it reads 1.27 ns
short at sign-off. The scripted ECO round on the routed database stops before
it changes anything: with an incremental global route the resizer fails with
RSZ-0074 on nets whose stored guides miss the antenna diodes, and without one
OpenROAD crashes in its global router callback at the first resized cell. The
miss, the four hold endpoints, one SRAM input over its slew limit and four
clock drivers over the SDC's capacitance limit are listed in
``signoff/pending``; the record check had no row for the top until the
recorded run.

With the misses in ``signoff/pending`` and the figures of run r01 in
``runs/signoff.csv``, a second whole run on this layout (commit ``ec3d3e6``)
reads::

    SIGNOFF OPEN vtx_top (not signed off): 27 passed; open: equiv, rtl, slack, electrical

The flat skew grew, at the slow corner only: the top's flops arrive from
2.994 ns, the tiles' from 3.531 ns, so the tree balanced to the views with
placement parasitics puts the tiles late by about 0.5 ns once extracted.

A stricter copy of the kit's antenna deck (a diode counts only where the
gate's own metal joins it) was run on the top's GDS with KLayout. It reports
288 markers of Ant.b, cumulative metal area over gate area, at 64 places in
the tiles' pin band, with ratios from 201 to 659 against 200. The nets cross
the tiles' edges, where the tile's abstract gives the top's antenna repair no
gate area. The sign-off antenna check passes.

The pictures are ``top_placement_p10.png`` and ``top_routed_p10.png``.
Not run: Metal density.
