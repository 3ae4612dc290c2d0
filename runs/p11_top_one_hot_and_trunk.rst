Run p11: top with one-hot FIFO pointers and a clock trunk, whole sign-off
==========================================================================

Run p11 rebuilt the top from synthesis on the RTL of commit ``044f7eb``
(one-hot read pointers in the record FIFO and the intake write queue, the
change that run p10's slack report called for). It was built as flow
variant ``p11``: synthesis to placement with 6 threads, the tree onwards with
8, and judged with ``signoff run signoff/vtx_top.toml -D variant=p11``. The
tile is the one of run t08.

Three attempts at the tree stage were stopped before the one that was
routed; each taught something that the flow now says:

1. The tree balanced with clock wires estimated as Metal4 (run p10's routed
   database had read within 15 ps of sign-off that way) was judged at global
   route with 2,147 hold misses up to 0.92 ns. The split of heavy tree nets
   had put new drivers up to 1,000 um from the port on root-level nets.
   Stopped in the hold repair at global route.
2. With the platform's clock estimate again and the long-wire repair moved
   ahead of the balancing, the balancing target on this placement was
   5.665 ns (limit 4.6 ns for insertion): the tree builder had put buffers
   over the tiles, the legalizer moved them up to 976 um, and the latest clock
   gate hung behind three nets of about 1,000 um. Run p10's own script gave
   the same target on this placement. Stopped in the tree stage.
3. Routed: a trunk of ``sg13g2_buf_16`` repeaters every 300 um from the port
   along the corridor above the tiles and down to the middle of each end's
   clock pins, every register and clock gate of an end on its tap, and the
   tree builder given only the two taps and the 50 clock gates
   (``flow/top/cts_macros.tcl``). Target 2.937 ns, placed skew 0.305 ns slow
   and 0.278 ns fast; 75 hold endpoints at global route (the tree stage had
   estimated the same clock as global routing did).

Setup repair kept a margin of 0.1 ns and slew repair 10%. Global route
reached +0.098 ns of setup; the flow's final report with its own extraction
read -0.05 ns. Detailed routing ended with no marker after two antenna rounds.

=========================================  ==================  ==================
Figure (sign-off unless noted)             p10                 p11
=========================================  ==================  ==================
setup WNS / endpoints, func, slow          -1.274 ns / 201     -0.300 ns / 108
hold WNS, worst mode and corner            -0.007 ns           +0.042 ns
port registers from the mean, slow         0.47 ns (limit 0.5) 0.138 ns
mean clock arrival, slow                   -                   2.571 ns
clock slew at the typical corner           45 ps               62 ps
capacitance over the SDC's 0.3 pF          4 drivers           none
SRAM input slew over its limit             1 pin               none
cell area                                  345,790 um2         328,141 um2
wire length                                1,658,100 um        1,562,771 um
static IR drop VDD / VSS (limit 1.5%)      0.38% / 0.55%       0.32% / 0.36%
power, workload run                        140.5 mW            138.6 mW
DRC, LVS, routing, antenna                 pass                pass
=========================================  ==================  ==================

Report lines::

    FAIL  slack        35 of 39 items passed, 81 s
        fail setup/func/slow_1p08V_125C: -0.29953 ns (at least 0), g_tile[3].u_tile/rs_out_valid[1] to
             u_record_fifo/issue_lap$_DFFE_PN0P_/D; 108 of 5941 endpoints miss, by 9.929 ns in all
    PASS  clocks       10 of 10 items passed, 128 s
    PASS  drc          3 of 3 items passed, 1357 s
    SIGNOFF FAIL vtx_top (not signed off): 25 passed; failed: equiv, slack, electrical, levels, record;
        open: rtl; not applicable: frozen, rebuilt, faults

What the failures are:

* slack: 108 endpoints. 83 are inside the intake (``word_payload`` into the
  write queue's entries, -0.25 ns at worst), 20 start at tile 3's result
  outputs (``rs_out_valid[1]``, 105 fF of load, through the packer and the
  result store into the combiner and the record FIFO's pointers, -0.30 ns).
  The record FIFO's read path of run p10 no longer appears. The pending rows
  for hold, slew and capacitance now fail only because nothing fails under
  them, and are removed.
* equiv: the configuration named the synthesised netlist of the variant
  ``base``, which was built from the RTL before the change. The key now
  takes the variable ``synth_variant``. Run again with ``-D variant=p11 -D
  synth_variant=p11 --only equiv``: OPEN, all 66 outputs and 2,450 registers
  equal, only the four tile 0 scan inputs under their 'tool:' row.
* levels: the tile's sign-off report predates the RTL change (the tile reads
  the same source tree). The tile's layout did not change; its sign-off was
  run again.
* record: the figures differ from those recorded by run r01.

The pictures are ``top_placement_p11.png`` and ``top_routed_p11.png``.
