Run p09: first routed top, GDS and sign-off
===========================================

Run p09 took the placement of p07 through the tree without non-default
rules, global and detailed routing, fill and GDS (flow variant ``ndr``,
6 threads), with the tile of run t08. The detailed route converged where p08
had not::

    violations after each iteration: 8134 1547 1173 56 3 1 1 0,
    then 351 16 1 1 0 after the antenna repair

The GDS merge first stopped on "LEF Cell 'vtx_tile' has no matching GDS/OAS
cell"; the top now streams in the tile's ``6_final.gds``. The whole sign-off
was then run on it with ``signoff run signoff/vtx_top.toml -D variant=ndr``.

=========================  ==========================================================
Check                      p09
=========================  ==========================================================
lvs, routing, antenna      pass (LVS with the tile and the SRAMs as black boxes)
grid, ir, power            pass
macros, placement, gatesim pass
structure                  fail: 7 constant decision bits and 13 unread input bits
                           not listed
crossings                  fail: the reset synchronizer had no entry
equiv, rtl                 fail: tile 0's scan inputs come from the west lock-up
                           latches, which the RTL lacks
slack                      setup -0.898 ns at slow (108 endpoints), hold -0.037 ns
                           (3 endpoints) at every corner
clocks                     fail: 274 ps clock edge at 3 cluster store flops
=========================  ==========================================================

The first three are listings: the format leaves those bits unused, the
synchronizer is the specified one, and tile 0's scan inputs were added to
the inserted ports. The timing misses had two causes in the flow:

* ``store_read_address[3]`` ran 690 um from an ``o21ai_1`` of the scheduler
  in the north of the west end to the SRAM address flops in its south, with a
  3 ns edge and 2.3 ns of delay at sign-off. Global-route repair had not seen
  it. Nets over 400 um are now buffered after the tree.
* The balancing gave the flops of mixed tree nets a leaf buffer at the net's
  driver. One such driver stood on the corridor over tile 1, so a buffer
  there clocked three cluster store flops about 1,400 um away. The leaf
  buffer now stands at the middle of its flops.

The project's own checks on this layout found three faults of their own:

* The scan shift lost bits on chains 1 to 3, because the kit's models switch
  Q in zero time and a flop behind more tree buffers took its neighbour's
  next bit. The check now gives register outputs 50 ps; all four chains then
  shift 128 or 129 bits right.
* The flat timing check named both corners in one session, and read_spef
  -corner left 83,000 drivers without parasitics. Its -0.252 ns of hold into
  tile 0 came from clock paths 0.48 ns short. With one corner a session every
  hold boundary passes (+0.189 ns worst), and tile 3 into the east end misses
  setup by 0.067 ns at the slow corner.
* The flat clock check gave a skew of 0.886 ns at the slow corner (earliest
  ``u_cluster_store/port_enable[0]`` at 2.949 ns, latest a tile latch at
  3.835 ns) and 0.250 ns at the fast corner, insertion 3.835 ns.

The DC current density check passed on both levels (top worst 0.315 of the
limit, a Metal1 rail next to the corridor). The end regions grew past the
utilization at which they were sized (west 47.2% against 40%, east 57.0%
against 50%), and check-layout fails on that.
