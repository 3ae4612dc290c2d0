Wallaby-VTX interface
=====================

The block has one clock, clk_core, and every port except ``rst_n`` is timed to
its rising edge. The input stream enters on the west edge and the decision
words leave on the east edge. The word formats, the arithmetic and the
decision rules are given in the specification, sections Input stream,
Configuration registers, Pair arithmetic and Decision word.

Top ports
---------

=================  ===  =====  =====  ===========================================
Port               Dir  Width  Edge   Function
=================  ===  =====  =====  ===========================================
clk_core           in   1      north  clock, 137.5 MHz in func, 25 MHz in shift
rst_n              in   1      north  reset, asserted low asynchronously,
                                      released through the synchronizer
cl_valid           in   1      west   input word valid, no backpressure
cl_data            in   64     west   input word (header, cluster, config)
cl_almost_full     out  1      west   registered, high in reset and when at most
                                      8 record slots are free
dec_valid          out  1      east   registered, high for one cycle per
                                      decision word
dec_data           out  64     east   registered decision word, zero while
                                      dec_valid is low
scan_en            in   1      north  scan enable, 0 in func, static
test_mode          in   1      north  test mode, 0 in func, static
scan_in            in   4      west   scan chain inputs, shift mode only
scan_out           out  4      east   scan chain outputs, shift mode only
=================  ===  =====  =====  ===========================================

Port timing
~~~~~~~~~~~

Port budgets count from the mean arrival of clk_core at the block's port
registers, not from the clk_core pin. The cluster finder and the trigger
decision unit must therefore be clocked with the block's insertion delay
(at most 4.6 ns at the slow corner), which chip integration balances from the
latency that the block's timing views give at each corner.

=================  ======  ==================  ==================  ==============
Port               Mode    Input delay (ns)    Output delay (ns)   Drive or load
=================  ======  ==================  ==================  ==============
cl_valid, cl_data  func    0.1 min, 2.9 max                        sg13g2_buf_2
cl_almost_full     func                        0.0 min, 2.9 max    10 fF
dec_valid,         func                        0.0 min, 3.3 max    25 fF
dec_data
scan_in            shift   0.0 min, 10.0 max                       sg13g2_buf_2
scan_out           shift                       0.0 min, 10.0 max   20 fF
=================  ======  ==================  ==================  ==============

Cluster finder handshake
~~~~~~~~~~~~~~~~~~~~~~~~

A word is taken at every rising edge at which ``cl_valid`` is high. The finder
must present no word more than four cycles after it samples
``cl_almost_full`` high, and may stop at any word, also inside an event. It
resumes when it samples the flag low. Words sent in spite of the flag are
still taken, and a header that finds no free record slot is discarded with its
event, which the next decision word counts in its ``lost`` field.

Decision output
~~~~~~~~~~~~~~~

``dec_valid`` is high for exactly one cycle for each recorded event, in stream
order. Consecutive cycles may each carry a decision word. The trigger decision
unit takes the word at every rising edge at which ``dec_valid`` is high and
cannot hold the block back. From release 1.2 on, bits 6:5 of the word carry
``match_count``, the number of matching pairings of a four-cluster event
(specification, Decision word). They read zero in releases 1.0 and 1.1.

Configuration registers
-----------------------

The registers are written through configuration words in the input stream
(kind 2'b11, address in bits 50:48, value in bits 17:0). They cannot be read
back. Each takes effect in stream order, as the specification states.

=======  ======================  =====  ===========  ===========================
Address  Register                Width  Reset value  Effect
=======  ======================  =====  ===========  ===========================
0        z_min                   16     9000         lower edge of the fiducial
                                                     window, cm
1        z_max                   16     18000        upper edge of the window, cm
2        vertex_tolerance        16     300          largest difference of two
                                                     matching vertices, cm
3        time_tolerance          8      6            largest time difference of a
                                                     photon pair, time bins
4        cluster_threshold       14     250          smallest accepted cluster
                                                     energy, 4 MeV
5        event_threshold         18     5000         smallest event energy sum
                                                     that passes, 4 MeV
6, 7     reserved                                    word discarded
=======  ======================  =====  ===========  ===========================

Shared resources
----------------

Where two requests can meet on one address or resource, the outcome is fixed
as below. Nothing else in the block is shared.

=========================  ==================================  ================================
Resource                   Requests that can meet              Outcome
=========================  ==================================  ================================
cluster bank               intake write and scheduler read,    The write is done. The read is
                           only when the scheduler reads the   refused and repeated in the next
                           intake's bank during a slow event   cycle, and the broadcast holds
                                                               for that cycle. No read is lost.
cluster bank ownership     bank swap and a header arriving     The swap happens at a record
                           with the intake's bank full         boundary first, and the header
                                                               takes slot 0 of the emptied
                                                               bank. Without a swap the header
                                                               is discarded and counted as lost.
record slot                configuration word and header,      The configuration record waits
                           both finding the store full         in the intake, and every header
                                                               is discarded until it is written,
                                                               so no event passes the change.
result store port          packer write and combiner read      The write is done and the read is
                                                               repeated. Reads only address
                                                               words that are already written.
configuration registers    configuration record and events     The record follows the earlier
                           in flight                           events through the row and the
                                                               record FIFO, so those events keep
                                                               the old values and later events
                                                               get the new ones.
tile cluster file          loads of the next event and pairs   A load reaches a tile at least one
                           of the current event                cycle after the last pair has read
                                                               the file, so no pair sees a
                                                               cluster of another event.
reset                      rst_n and any traffic               Every event in flight is
                                                               discarded, the registers return to
                                                               their reset values and words sent
                                                               during reset are not taken.
=========================  ==================================  ================================

Reset behaviour
---------------

``rst_n`` must be held low for at least three rising edges of clk_core. The
block leaves reset at the third rising edge at which ``rst_n`` is high.

============================  ================================================
During reset                  After reset
============================  ================================================
``cl_almost_full`` high       falls in the first cycle after reset, and a word
                              sampled at the end of that cycle is taken
``dec_valid`` low,            the first decision word belongs to the first
``dec_data`` zero             event recorded after reset
configuration registers at    reset values until the first configuration word
their reset values
============================  ================================================

Tile ports
----------

The tile is hardened once and placed ``NUM_TILES`` times in one row. Its
west-edge inputs and east-edge outputs carry the same buses, one register stage
apart, and every east-edge pin lies on the Metal3 track of its west-edge
partner, so neighboring tiles join with straight wires across the channel. W
stands for ``NUM_TILES``, and lane m of a bus is bits m*width to
m*width+width-1.

=====================  ===  ======  ======  ========================================
Port                   Dir  Width   Edge    Function
=====================  ===  ======  ======  ========================================
clk_core               in   1       north   clock
rst_n                  in   1       north   synchronized reset from the top, retimed
                                            once in the tile
scan_en, test_mode     in   1, 1    north   scan enable and test mode
scan_in, scan_out      in,  4, 4    west,   scan chains
                       out          east
bc_in_valid            in   1       west    broadcast word valid
bc_in_kind             in   1       west    0 descriptor, 1 cluster
bc_in_index            in   4       west    cluster index
bc_in_word             in   48      west    store word
bc_out_*               out  as in   east    the broadcast bus, one cycle later
pr_in_valid            in   W       west    pair valid, per lane
pr_in_last             in   W       west    last issue cycle of the event, lane 0
pr_in_i, pr_in_j       in   4W, 4W  west    cluster indices of the pair, i < j
pr_out_*               out  as in   east    lanes 1 to W-1 moved down by one, top
                                            lane zero
rs_in_valid            in   W       west    result valid, per lane
rs_in_last             in   W       west    last result of the event, lane 0
rs_in_vertex           in   16W     west    result word
rs_out_*               out  as in   east    lanes 1 to W-1 moved down by one, this
                                            tile's result in the top lane
=====================  ===  ======  ======  ========================================

Every tile input goes into a register with no logic in front of it, and every
tile output comes from a register, so a path between tiles runs from one port
register to the next across the channel.

While the tile's ``rst_n`` is low, every bus output (``bc_out_*``, ``pr_out_*``
and ``rs_out_*``) is zero, from the moment ``rst_n`` falls, because the reset
clears the port registers asynchronously. The tile leaves reset at the second
rising edge at which ``rst_n`` is high, since it retimes the release once. The
cluster file and ``time_tolerance`` load only in cycles with ``bc_in_valid``
high. In other cycles the broadcast lines are still passed on east, but they
load nothing.
