Wallaby-VTX specification
=========================

Wallaby-VTX reconstructs the decay vertex of neutral pions that decay into two
photons. It takes calorimeter clusters from the cluster finder on its west edge,
forms every photon pair of an event, computes the distance of each pair's vertex
from the calorimeter in centimeters, and sends one 64-bit decision word per event
out of its east edge. The block is built in IHP SG13G2 with one clock, clk_core,
as a row of identical hardened tiles under one top. It comes in two speed
grades, 137.5 MHz (7.27 ns) and 150 MHz (6.666 ns), from one layout.

Every bit below is matched by the reference model in ``model/``, and the
testbench compares the block against it.

Data flow
---------

Events move west to east through five stages.

1. The intake registers the input stream, decodes headers, clusters and
   configuration words, drops clusters below the cluster energy threshold and
   writes each event as a record into the cluster store.
2. The cluster store holds two 256x48 single-port SRAMs. The intake owns one
   bank and the scheduler the other.
3. The scheduler reads records in order, sends their words east on the
   broadcast bus, one word per cycle, and issues the event's pairs on the pair
   bus, one pair per tile per cycle.
4. The tile row holds ``NUM_TILES`` tiles. Each tile keeps the event's clusters
   in flip-flops, takes one pair per cycle and returns one 16-bit vertex
   result per cycle. The broadcast, pair and result buses cross every tile
   through exactly one register stage.
5. At the east end the result packer writes the results, eight to an address,
   into two 256x64 SRAMs used side by side as one 128-bit word. The combiner
   reads them back in event order, runs the event checks and drives the
   decision word.

Descriptors and configuration records ride the broadcast bus through the
tiles and wait in the record FIFO at the east end until every earlier event has
been combined, so configuration changes take effect in stream order without a
second path across the die.

Input stream
------------

The cluster finder drives ``cl_valid`` and ``cl_data[63:0]``. A word is taken
at every rising edge of clk_core at which ``cl_valid`` is high, with no
backpressure. Bits 63:62 give the kind of word.

======  ==========  ========================================================
Kind    Name        Payload
======  ==========  ========================================================
2'b01   header      [20:16] announced cluster count (0 to 31), [15:0] event
                    number
2'b10   cluster     [45:32] energy, [31:20] x, [19:8] y, [7:0] time
2'b11   config      [50:48] register address, [17:0] value
2'b00   reserved    none; the word is discarded without effect
======  ==========  ========================================================

Bits not listed are ignored. A cluster's energy is unsigned in units of 4 MeV,
x and y are two's complement in mm, and time is unsigned in units of the
finder's time bin, wrapping at 256. The 46 bits [45:0] form the cluster field,
which keeps this layout in the store, on the broadcast bus and in the tile's
cluster file.

An event is a header followed by its announced number of cluster words.
Configuration words and headers may follow each other in any order, with or
without idle cycles.

Configuration registers
-----------------------

A configuration word writes the register at its address with the low bits of
its value. Addresses 6 and 7 are reserved, and a word to them is discarded
without effect, like a word of the reserved kind, so it does not close an open
event. The reset values below hold until the first write.

=======  ======================  =====  ========  ===========  ===============
Address  Register                Width  Unit      Reset value  Consumer
=======  ======================  =====  ========  ===========  ===============
0        z_min                   16     cm        9000         combiner
1        z_max                   16     cm        18000        combiner
2        vertex_tolerance        16     cm        300          combiner
3        time_tolerance          8      time bin  6            every tile
4        cluster_threshold       14     4 MeV     250          intake
5        event_threshold         18     4 MeV     5000         combiner
=======  ======================  =====  ========  ===========  ===============

Each register takes effect in stream order. Every cluster word after a
configuration word is judged with the new cluster threshold, and every event
whose header follows the configuration word is judged with the new values of
the other registers. Events before it keep the old values, even if they are
still in the tile row.

Event assembly
--------------

The intake keeps one event open at a time and applies these rules in stream
order.

* A header opens an event with its event number and announced count. An
  announced count of zero closes the event at once.
* A cluster word of an open event counts toward the announced count. It is
  accepted if its energy is at least ``cluster_threshold`` and fewer than 16
  clusters have been accepted, otherwise it is discarded. Accepted clusters
  take the indices 0, 1, 2 and so on in arrival order. The event closes when
  the announced number of cluster words has arrived.
* The event energy sum is the sum of the accepted clusters' energies (18 bits,
  which cannot overflow).

Errors are handled as follows. Each flag travels in the event's decision word.

=============================  ===============================================
Case                           Handling
=============================  ===============================================
Announced count above 16       The event takes all announced words, accepts at
                               most 16 clusters and sets ``overflow``.
Header or configuration word   The open event closes with the clusters accepted
to address 0 to 5 before the   so far and sets ``truncated``. The new word is
announced clusters             then handled normally.
Cluster word with no open      The word is discarded. ``orphan`` is set in the
event                          next event that is recorded.
Header with no free record     The header and its cluster words are discarded,
slot                           and the event counts as lost. A discarded event
                               ends as a recorded one does, at its announced
                               count or at a header or configuration word to
                               address 0 to 5. Cluster words after it are
                               orphans.
Configuration word with no     The register takes the new value at once, and
free record slot               its configuration record waits in the intake.
                               While any configuration record waits, every
                               header counts as having no free slot.
=============================  ===============================================

``lost`` counts the events discarded since the previous recorded event,
saturating at 31, and travels in the next recorded event's decision word. The
waiting configuration records are written, lowest address first, as slots free
up. No recorded event can then pass a configuration change, so stream order
holds. A register that is written several times while its record waits is
recorded once, with its last value.

Cluster store
-------------

Store words are 48 bits. A record holds one descriptor word followed by its
cluster words, with bits 47:46 of a cluster word zero and bits 45:0 the
cluster field.

==================  =========================================================
Descriptor          Layout
==================  =========================================================
event               [47] 0, [46:31] event number, [30:26] accepted cluster
                    count, [25:8] energy sum, [7] truncated, [6] overflow,
                    [5] orphan, [4:0] lost
configuration       [47] 1, [46:21] zero, [20:18] address, [17:0] value
==================  =========================================================

Each bank holds 15 record slots of 17 words. Slot s occupies addresses 17s to
17s+16, and word w of a record lies at address 17s+w. A configuration record
takes a whole slot and uses only its descriptor word. Address 255 is unused.

Bank ownership and swap
~~~~~~~~~~~~~~~~~~~~~~~

The intake writes records into its own bank from slot 0 upward, and the
scheduler reads records from the other bank in slot order. A record is
published, and may be read, only when all its words have been written. The
descriptor of an event record is its last word to be written.

The banks swap at an intake record boundary (no event open) once the scheduler
has read every record of its own bank and the intake's bank holds at least one
record. The intake then continues in slot 0 of the emptied bank. In normal
operation a bank is therefore never read and written in the same cycle.

One exception keeps the scheduler busy during a slow event, whose cluster words
arrive with idle cycles between them. When the scheduler has read out its own
bank while the intake has an event open, it may read published records from
the intake's bank in cycles in which the intake does not write. The write wins
a collision, and the refused read is repeated in the next cycle, which holds
the broadcast for one cycle. A refused read is never lost, and an assertion in
the store checks this. Because the intake writes at most one word per input
word, a record of n clusters costs the scheduler at most n + 1 refused reads.

Write queue
~~~~~~~~~~~

The intake's decoder writes through a queue of four entries, each with its
bank and address. An accepted cluster or a configuration record pushes one
entry, and the closing of an event pushes its descriptor, so the last cluster
of an event can push two entries in one cycle. The queue writes one entry per
cycle. A header pushes nothing, so over any stretch of input the pushes exceed
the input words by at most one and the queue never holds more than two
entries. A configuration word before every event therefore costs no input
cycle and no entry is ever lost.

Almost-full flag
~~~~~~~~~~~~~~~~

The free slot count is the number of unused slots in the intake's bank, plus 15
once the scheduler has read out its own bank, since the next record boundary
swaps that bank to the intake. Counting the emptied bank as free keeps a finder
that has paused in the middle of an event from waiting for ever. Only a record
boundary can swap the banks, and that boundary needs the rest of the paused
event.

``cl_almost_full`` is a registered output. It is high while the block is in
reset and whenever the free slot count is at most 8. The cluster finder must
send no word more than four cycles after it samples ``cl_almost_full`` high,
and it may stop at any word of an event. From the header that takes a slot to
the flag's output register the count is seen after three edges. Three words in
that window and four words of reaction take at most seven slots, because each
word takes at most one slot, so a threshold of 8 leaves one spare slot and no
event is lost while the finder keeps to its reaction time.

Scheduler
---------

The scheduler reads published records in order, first from its own bank and
then from the intake's bank under the exception above, through a read-ahead
queue of four words. The SRAM read data is registered next to the macro pins
with no logic in front of the register, because the macro's clock-to-output
time at the slow corner takes most of the period.

Broadcast
~~~~~~~~~

``bc_valid`` marks a word. ``bc_kind`` is 0 for a descriptor and 1 for a
cluster word, whose cluster index is ``bc_index``. ``bc_word[47:0]`` is the
store word. An event record is sent as its descriptor, then clusters 0 to n-1;
a configuration record is its descriptor alone.

Pair issue
~~~~~~~~~~

Pairs (i, j) with i < j are issued in colexicographic order: (0,1), (0,2),
(1,2), (0,3) and so on. The result slot of pair (i, j) is j(j-1)/2 + i, so the
four-cluster pairings {(0,1),(2,3)}, {(0,2),(1,3)} and {(1,2),(0,3)} are the
slot pairs {0,5}, {1,4} and {2,3}.

* Each issue cycle carries up to ``NUM_TILES`` pairs of one event, in lanes 0
  upward with no gap, and lane m goes to tile m.
* A pair (i, j) is issued at least one cycle after cluster j was broadcast.
* The last issue cycle of an event sets ``last`` on lane 0. An event with fewer
  than two accepted clusters sends one null issue, lane 0 with ``valid`` low
  and ``last`` high, at least one cycle after its last broadcast word.
* The next record's descriptor is sent no earlier than the cycle after the last
  issue cycle of the previous event.

Record spacing
~~~~~~~~~~~~~~

The result store is single-ported and every result is written and read once,
so an event of P pairs costs 2 ceil(P/8) port cycles at the east end. The
scheduler therefore starts a record (sends its descriptor) no sooner than
max(3, 2 ceil(P/8)) cycles after the previous record's descriptor, where P is
that previous record's pair count (0 for a configuration record). The east end
can then never fall behind on average, whatever the tile count.

Tile
----

Lanes
~~~~~

Each tile registers the broadcast bus, the ``NUM_TILES`` pair lanes and the
``NUM_TILES`` result lanes once, and drives them out on its east edge. Tile k
takes pair lane 0 and sends lane m+1 on as lane m, with the top lane invalid.
It puts its own result into the top result lane and moves result lane m+1 to
lane m. A pair issued in cycle c reaches tile k at cycle c+k+1, and its result
leaves the row at cycle c + NUM_TILES + L for every k, where L =
``TILE_LATENCY`` = 20 is the number of cycles from a pair's arrival in the
tile's pair register to its result in the tile's result register. Results of
one issue cycle therefore leave the row together, in the lanes of their pairs.
A result lane carries ``valid`` and ``last`` of its pair.

Cluster file
~~~~~~~~~~~~

A cluster word on the broadcast bus writes entry ``bc_index`` of the tile's
16-entry cluster file in the cycle after it reaches the tile. A configuration
descriptor for address 3 loads the tile's ``time_tolerance`` in the same way.
The pair's two clusters are read, and the time difference compared, in the
cycle after the pair reaches the tile. Because a pair leaves the scheduler at
least one cycle after its clusters, and the next event's loads and any
configuration record follow its last pair by at least one cycle, every pair is
judged with its own event's clusters and time tolerance.

Pair arithmetic
~~~~~~~~~~~~~~~

For a pair of clusters (e1, x1, y1, t1) and (e2, x2, y2, t2):

* dx = x1 - x2 and dy = y1 - y2, 13-bit signed.
* d2 = dx^2 + dy^2, 26 bits unsigned.
* E = e1 e2, 28 bits unsigned.
* P = d2 E, 54 bits unsigned.
* s is the smallest integer from 0 to 11 for which P >> 2s < 2^32, and
  M = P >> 2s, 32 bits.
* r = floor(sqrt(M)), 16 bits.
* With the scale constant K = 49719, which is round(2^24 * 4 / (10 * 134.9768))
  and 16 bits wide, the product Q = r K is 32 bits and the distance is
  Z = (Q + 2^(23-s)) >> (24-s), rounded to nearest with ties upward.
* The result is Z if Z is at most 0xFFFD, and 0xFFFE (saturated) otherwise.

This follows from m^2 = E1 E2 theta^2 for small angles with theta = d/Z, so
Z = d sqrt(E1 E2) / m. With energies in units of 4 MeV and d in mm,
Z in cm is sqrt(P) * 4 / (10 m), with m = 134.9768 MeV.

The time difference is taken around the 8-bit wrap: with u = (t1 - t2) mod 256,
dt = min(u, 256 - u), from 0 to 128. A pair with dt above ``time_tolerance``
has no vertex, and its result is 0xFFFF whatever its distance.

Result words
~~~~~~~~~~~~

===============  =============================================================
Result           Meaning
===============  =============================================================
0 to 0xFFFD      vertex distance in cm
0xFFFE           distance above 0xFFFD cm (saturated)
0xFFFF           no vertex, the pair is out of time tolerance
===============  =============================================================

A saturated or missing result never lies within the fiducial window and never
matches in the four-cluster check.

East end
--------

Result packer
~~~~~~~~~~~~~

The packer registers the last tile's result lanes, collects the valid lanes of
each cycle in slot order and writes eight results to an address, slot k of an address in bits 16k+15:16k of
the 128-bit word (slots 0 to 3 in result bank 0, 4 to 7 in bank 1). Each event
starts at a new address, and a last partial word is written with a bit mask
that leaves the unused slots alone. An event of P pairs takes ceil(P/8)
addresses, from 0 for events with fewer than two clusters to 15 for 16
clusters. The address wraps from 255 to 0.

Record FIFO and combiner
~~~~~~~~~~~~~~~~~~~~~~~~

Every descriptor that leaves the tile row enters the record FIFO. The combiner
takes them in order. A configuration record updates the combiner's copy of its
register. An event record waits until the packer has written that event's
results, then the combiner reads its ceil(P/8) addresses, in cycles in which
the packer does not write, and computes the decision.

With the results v0, v1 and so on of the event's slots, a result v lies in the
window when v < 0xFFFE and z_min <= v <= z_max, and two results va and vb
match when both are below 0xFFFE and \|va - vb\| <= vertex_tolerance.

* ``in_window_count`` is the number of the event's results that lie in the
  window (0 to 120).
* For a two-cluster event, ``window_pass`` tells whether v0 lies in the window,
  and ``vertex`` is v0. ``pairing_pass`` is 0 and ``pairing`` is 3.
* For a four-cluster event, the pairings 0, 1 and 2 are the slot pairs {0,5},
  {1,4} and {2,3}. ``pairing`` is the first pairing whose results match, and
  ``pairing_pass`` is set. ``vertex`` is floor((va + vb) / 2) of that pairing.
  With no match, ``pairing`` is 3 and ``vertex`` is 0xFFFF. ``window_pass`` is
  0.
* The cluster count is the accepted count in every check. For any other
  count, ``window_pass`` and ``pairing_pass`` are 0,
  ``pairing`` is 3 and ``vertex`` is 0xFFFF.
* ``match_count`` is the number of the pairings 0, 1 and 2 whose results
  match, 0 to 3, for a four-cluster event, and 0 for every other count. Like
  ``pairing``, it follows the accepted count and the registers in force for
  the event, and it is at least 1 exactly when ``pairing_pass`` is set.
* ``energy_pass`` tells whether the event energy sum is at least
  ``event_threshold``.

Decision word
~~~~~~~~~~~~~

``dec_valid`` is high for one cycle per recorded event, in stream order, with
the decision word on ``dec_data``. ``dec_data`` is zero in every cycle in which
``dec_valid`` is low.

=========  ===================  ==============================================
Bits       Field                Content
=========  ===================  ==============================================
63:48      event                event number from the header
47:43      count                accepted clusters, 0 to 16
42:36      in_window_count      results in the window, 0 to 120
35:20      vertex               as above
19         window_pass          two-cluster window check
18         pairing_pass         four-cluster pairing check
17:16      pairing              matching pairing, 3 for none
15         energy_pass          event energy check
14         truncated            event cut short by a header or configuration
13         overflow             announced count above 16
12         orphan               cluster words with no open event were dropped
11:7       lost                 events discarded since the previous recorded
                                event, saturating at 31
6:5        match_count          matching pairings of a four-cluster event
4:0        zero
=========  ===================  ==============================================

``match_count`` first appears in release 1.2. In releases 1.0 and 1.1 bits
6:5 read zero, as bits 4:0 still do. The trigger decision unit uses the field
to reject four-cluster events whose pairing is ambiguous. The combiner holds
the three match signals beside the pairing in the check stage and counts them
after the check registers, because the path into the check registers is among
the top's slowest and the check to decision path has time to spare.

Reset
-----

``rst_n`` is asserted low asynchronously and clears every register of the block
at once. Its release passes through the two-stage synchronizer in the top and
then one more register in each tile and in each end region, so every part
leaves reset at the same clock edge, the third rising edge at which ``rst_n``
is high. In ``test_mode`` the synchronizer and retiming registers are bypassed
and ``rst_n`` drives the resets directly.

* The minimum reset length is three rising edges of clk_core with ``rst_n``
  low, which covers the synchronizer and the retiming stage.
* A reset discards every event in flight, in the store, the tile row, the
  record FIFO and the east end, and returns every configuration register to its
  reset value. The SRAM contents are not cleared, but no record written before
  the reset is read after it.
* While the block is in reset, ``cl_almost_full`` is high, ``dec_valid`` is low
  and ``dec_data`` is zero. A word sampled at an edge at which
  ``cl_almost_full`` is high because of reset is discarded.
* ``cl_almost_full`` falls in the first cycle after reset, and a word sampled
  at the end of that cycle is accepted. The first decision word after a reset
  belongs to the first event recorded after it.

Throughput and latency
----------------------

Cluster j is broadcast in cycle j+1 after its descriptor in cycle 0, and a pair
with cluster j can be issued from cycle j+2. With greedy colexicographic issue
of ``NUM_TILES`` pairs a cycle, the last pair of a 16-cluster event leaves in
cycle 34, 28 or 25 at 4, 5 or 6 tiles. The next descriptor follows one cycle
later, and the record spacing of 2 ceil(120/8) = 30 cycles binds at 5 and 6
tiles.

=============================================  ====  ====  ====
16-cluster event                               4     5     6
=============================================  ====  ====  ====
last issue cycle after the descriptor          34    28    25
cycles per event, with record spacing          35    30    30
requirement                                    48    48    48
=============================================  ====  ====  ====

The table and the backlog of events with fewer than two clusters, at one
event every 4 cycles (one cycle above the record spacing), count records that
the scheduler reads from its own bank. Each read that a write refuses while
the scheduler reads the intake's bank (Bank ownership and swap) adds one
cycle. The testbench checks the backlog's median interval in its fifo run.

The input needs 17 cycles per 16-cluster event, so a sustained stream at line
rate fills the store and the finder is held back by ``cl_almost_full``. The
workload run of the testbench measures the mean interval between decision words
in that state.

The latency of a 16-cluster event into an idle block is counted from the edge
that samples the last cluster word to the edge that samples ``dec_valid``.

==============================================================  ======  =====
Step                                                            Cycles  Total
==============================================================  ======  =====
input register, decode, descriptor through the write queue      4       4
scheduler read of the descriptor (address, SRAM, register)      3       7
descriptor, loads and pair issue to the last pair (4 tiles)     34      41
tile row and tile pipeline, NUM_TILES + L                       24      65
input register, packing and the last SRAM write                 3       68
combiner read of the last address                               2       70
checks and output register                                      3       73
==============================================================  ======  =====

The requirement is 96 cycles. The testbench measures the figure.

Record FIFO depth
~~~~~~~~~~~~~~~~~

The record FIFO holds the descriptors that have left the tile row but whose
events are not yet decided. An entry is freed when its decision word is
registered. The longest wait is that of a 16-cluster event at 6 tiles and the
largest tile pipeline, L = 24. Its descriptor reaches the east end 25 cycles
of issue, NUM_TILES + L = 30 cycles in the row and up to 19 cycles of packing,
read-back and checks ahead of its decision, because at 6 tiles the packer's
writes take most port cycles. It arrives at cycle NUM_TILES = 6 after its
issue and is decided at cycle 25 + 30 + 19 = 74. The record spacing issues the
next record 30 cycles after it, and records of one-cluster events follow every
3 cycles, so they arrive at cycles 36, 39 and so on. Up to cycle 74 that is
1 + floor((74 - 36) / 3) = 13 records behind the 16-cluster event, 14 entries
in all. Two spare entries give a depth of 16. A unit simulation at 6 tiles and
L = 24 reached 12 entries. An assertion in the FIFO checks that it
never overflows. The testbench drives one-cluster bursts behind a 16-cluster
event.

The result store cannot wrap onto unread results. Between the packer's write
address and the combiner's read address lie only the events in the record
FIFO with results. With 16-cluster events 30 cycles apart, at most three of
them fall within the 74-cycle wait, 45 of the 256 addresses, and an assertion
in the result store checks that no unread address is written.

Speed grades
------------

One layout serves both grades. It is built for 6.666 ns and signed off at
6.666 ns and at 7.27 ns, so a chip at either frequency uses the same tile
views, LEF and GDS.

=========  ========  =================  =================  ==================
Grade      Period    Sign-off           Power goal, tile   Power goal, block
=========  ========  =================  =================  ==================
137.5 MHz  7.27 ns   vtx_tile, vtx_top  24.2 mW            126.5 mW
150 MHz    6.666 ns  vtx_tile_150,      26.4 mW            138.0 mW
                     vtx_top_150
=========  ========  =================  =================  ==================

The grades differ in the functional mode's period alone. Function, cycle
counts, the shift mode at 25 MHz, the clock uncertainty (0.22 ns for setup,
0.05 ns for hold), the derates and the port budgets in ns are the same, since
the neighbors' delays do not scale with our clock. Each level has one
functional SDC, which takes the period from ``CLK_CORE_PERIOD_NS`` (7.27 or
6.666, in ``constraints/speed_grade.sdc``). The sign-off configuration of each
grade sets it for its functional mode, and the Makefile sets 6.666 ns for the
flow, the timing views and the project's checks. The throughput and latency
figures above are in cycles, so at 150 MHz the 96-cycle latency is 640 ns.

Size and tile count
-------------------

The tile count was chosen from the first synthesis of each level in the flow
(Yosys through OpenROAD-flow-scripts, hierarchical, at the slow corner),
counting cells without the buffers that ABC inserts. The requirements plan
about 78,000 cells in all.

=================================  =========  ============  ==================
Level                              Cells      ABC buffers   Cells without them
=================================  =========  ============  ==================
vtx_tile (4 lanes)                 19,414     801           18,613
vtx_top, own logic (tiles and      15,245     1,060         14,177
SRAMs excluded)
=================================  =========  ============  ==================

Four tiles give 14,177 + 4 x 18,613 = 88,629 cells and five give 107,242, so
``NUM_TILES`` stays at 4, the count nearest 78,000. The tile is about 16%
larger than the requirements' estimate of 16,000 cells, mostly in the cluster
file's two 16:1 read ports (4,722 cells). The record of this choice is the
first entry of the run table.

Floorplan
---------

Tile
~~~~

The tile core is sized from the measured area at 58% utilization by the
floorplan generator, on every synthesis. The current RTL synthesizes to
248,610 um2 with plain flip-flops. Without the ABC buffers and with the 1,860
flip-flops as scan flip-flops (sg13g2_sdfrbpq_1) the cell area is 260,642 um2,
so the core needs 449,383 um2.

* The core is 448.80 x 1,001.70 um (265 rows), 58% full, inside a die of
  458.40 x 1,009.26 um. The height fits under the top's north corridor and
  ring.
* The die width is 955 Metal3 pitches of 0.48 um. With a channel of 19.68 um
  the tile pitch is 478.08 um, which keeps every tile on the Metal2 and Metal4
  track grid, so every east-edge pin meets its partner on the same track.
  The first layout of the tile, before the read stage was rebalanced, was
  455.52 um wide at a pitch of 475.20 um, and the top's runs p04 and p05 use
  that size.
* The bus pins lie in one band across the middle of the die, on every second
  Metal3 track (0.84 um), with each east pin at the y of its west partner. From
  the top: the broadcast bus, the pair lanes, the result lanes and the scan
  chains, 170 pins a side over 142 um.
* clk_core, rst_n, scan_en and test_mode enter on the north edge on Metal4,
  with clk_core at the center.
* The lane registers place within 30 um of the band without a region, and the
  first global route left Metal3 at 44% with no overflow, so the band has no
  keep-out.
* The grid has Metal1 follow-pin rails, Metal4 stripes every 28.8 um that
  carry the via stacks, and Metal5 straps over the rails, which are the tile's
  supply pins. The Metal4 stripes were added to the plan's rails and straps,
  because a grid of via stacks alone left each rail and its strap apart from
  the others.

Top
~~~

The outline follows from the measured areas, with the tile row in the middle
and an end region on each side.

* Height: the tile's 1,009.26 um plus a north corridor of about 40 um for the
  clock trunk and the reset and test controls gives a core of 278 rows
  (1,050.84 um). The TopMetal ring takes 16.1 um of the 17.76 um side margin
  and 18.90 um top and bottom margin, so the die is 1,088.64 um tall.
* Tile row: four tiles at the tile pitch with three channels of 19.68 um,
  1,892.64 um with the current tile (1,881.12 um in runs p04 and p05). The channels hold no rows, and Metal4 and Metal5 are
  blocked there.
* Ends: two upright SRAMs each, one R90 and one R270, with their pin edges
  facing across the end's logic channel, 40 um halos on every side and a
  20 um gap to the die edge. That is 377.56 um of fixed width per end. The
  end logic, with scan flip-flops and 1.2 times its area for tree and repair
  buffers, sets the channel: 297.6 um in the east at 50% and 139.7 um in the
  west at 40% (run p04). The west is sized lower because its first global
  route at 50% overflowed. The wider current tile takes 11.52 um from the
  two channels together.
* The end sizing speaks of the starting utilization, as for the tile: the
  end logic with scan flip-flops after global placement, before the tree and
  any repair. In the outline frozen at the RTL freeze the channels cannot
  grow, and the logic has grown since run p04, so the targets are now taken
  from the measured start, 35% in the west and 44% in the east within one
  point (34.8% and 43.6% in run p12). The tree, its delay cells and the
  long-wire and hold buffers then multiply the cell area by 1.34 and 1.30,
  not the 1.2 allowed, for 46.7% and 56.6% routed, and both ends route with
  no DRC marker (run p12). The routed figures are recorded with each run.
* Die: 3,123.36 x 1,088.64 um, core from (17.76, 18.90) to
  (3,105.60, 1,069.74), a ratio of 2.87, derived by ``make top-outline`` from
  the tile of 458.40 um (run p07). It is narrower than the plan's 3.2 because
  the tile is 458 um wide, not 575 um. Runs p04 to p06 used 3,109.44 um.
* The west and east units are fenced into their own ends, since global
  placement otherwise pulls part of the cluster store east.
* cl_valid, cl_data, cl_almost_full and scan_in enter on the west edge and
  dec_valid, dec_data and scan_out leave on the east edge, on Metal5 at a
  4.2 um pitch and centered on the tiles' pin band. clk_core is at the center
  of the north edge with rst_n, scan_en and test_mode beside it on Metal4.

The top's grid is a TopMetal1 and TopMetal2 ring, TopMetal2 straps (4.0 um,
60.48 um pitch) that are the block's supply pins, and TopMetal1 straps
(2.2 um, 75.6 um pitch). Over the tiles the TopMetal1 straps every 37.8 um
join the tile's Metal5 straps. Over the SRAMs, TopMetal1 stripes every 20 um
join the macros' Metal4 supply bars (VDD!, VDDARRAY! and VSS!) through
single-cut stacks, each stripe landing on one bar, and Metal5 stays free for
the signals that cross the macros. The end regions have Metal1 rails, Metal5
straps over them and Metal4 stripes every 57.6 um for the stacks. No
TopMetal2 line is wider than 5 um, so the wide-line spacing rule of 5 um does
not apply.

Port budgets
~~~~~~~~~~~~

Every tile input comes from a port register of the neighbor tile (or of the
west end) across the channel, and every output goes to one. The budgets are
one set, counted from the mean clock arrival, and are the same at both speed
grades, since none of their terms scales with the period. They were first
derived for port registers within 0.15 ns of the mean. In release 1.3 the
tile's port registers clock within 0.167 ns of the mean at the slow corner
and 0.075 ns at the fast corner (run r09, the earliest being
``u_lanes/rs_out_valid[3]``), so the sums below take the measured spread.

=========  ==========================================  ==========================
Ports      Slow corner, maximum                        Fast corner, minimum
=========  ==========================================  ==========================
inputs     0.167 spread + 0.28 clock-to-output +       0.12 + 0.05 - 0.075 =
           0.13 buffer + 0.01 channel, with 5%         0.095, set to 0 ns
           derate, 0.62, set to 0.7 ns
outputs    0.167 + 0.01 + 0.12 buffer + 0.36 setup,    0.05 + 0.10 hold - 0.075
           derated 0.69, set to 0.7 ns                 = 0.075, set to 0 ns
rst_n      3.0 ns for the route from the top's         0 ns
           synchronizer along the corridor
=========  ==========================================  ==========================

The budgets cover a spread of up to 0.176 ns at the slow corner and up to
0.147 ns at the fast corner, where the outputs bind at both corners.
Each release's run record gives the spread of its tile.

Tile timing views
~~~~~~~~~~~~~~~~~

The top's flow and sign-off time each tile by its Liberty view at the corner,
one view a corner that holds the paths of both modes. The same views are
handed off. Each is written from the routed tile with sign-off's extraction,
in a session with that corner's libraries only. Its clock-to-output tables
and clock tree arcs are measured at the tile without derates, because the top
derates them as it reads them. Its setup and hold constraints are measured
with the tile's own 5% derates, because the top applies no derate to a
constraint.

At the top neither the clock nor the data reach a tile with the edge that the
tile's own SDC gives (an ideal clock, an sg13g2_buf_2 at each input). Run r10
measured 0.08 ns at the tiles' clock pins and up to 0.79 ns at the first gate
behind a tile input at the slow corner. So the view's tables are indexed by
the edges that the top applies:

==================  ==========================================  ==========================
Arc                 Indexes                                     Points
==================  ==========================================  ==========================
Clock-to-output     clock pin edge, load                        0.02, 0.08, 0.2 ns by the
                                                                seven loads of the view
Setup and hold      clock pin edge, data pin edge               0.02, 0.08, 0.2 ns by
                                                                0.02, 0.1, 0.3, 0.8 ns
Clock tree          none, from an ideal edge                    one value
==================  ==========================================  ==========================

The timer looks a delay table up at the load on the net plus the output
pin's own capacitance, which is the tile's wire to the pin. That wire is
already in each measured delay, so every load index of an output is the load
at which it was measured plus the pin's capacitance. Before the top reads a
view, the tile is timed flat at that corner with the same extraction and SDC
at every point of every table, and the view is rejected when a point differs
from flat timing by more than:

* 0.002 ns for a setup, hold or clock tree arc, which leaves room for the
  rounding of values written to 10 fs.
* 0.010 ns for a clock-to-output arc, for the same rounding and the
  repeated extraction of the tile at each load.

The top's worst slack through each tile edge (the west end into tile 0, each
tile into the next, the last tile into the east end), with the tiles by their
views, must agree with the flat design's within 0.04 ns at the slow corner
(setup) and the fast corner (hold), in both modes. The difference is made of
the interpolation between table points and of the wires that the view lumps
at its pins: a tile output's load and the tile's clock net, which the top
spreads along its wire.

Clocking and test
-----------------

========  ====================  ==============================================
Mode      clk_core              Held by case analysis
========  ====================  ==============================================
func      7.27 ns (137.5 MHz)   scan_en = 0, test_mode = 0
shift     40 ns (25 MHz)        scan_en = 1, test_mode = 1, rst_n = 1
========  ====================  ==============================================

Clock gates are sg13g2_slgcp_1 behind ``vtx_clock_gate``, with the test enable
on ``scan_en``: one for each cluster file entry, for each valid-gated pipeline
stage group and for each configuration register group. Every gate is held
open while its region's reset is asserted. The registers behind it then see
clock edges during reset, so their reset takes effect in simulation from any
start state, and not only on a falling edge of the reset net. Full scan uses four
chains. Chain k runs from ``scan_in[k]`` on the west edge through the west end,
chain k of every tile in order and the east end to ``scan_out[k]`` on the east
edge. The west end segment and each tile chain end in a lock-up latch
(sg13g2_dllrq_1), because each next segment is clocked from another branch of
the tree. The RTL declares the scan ports. In the top, the four west lock-up
latches are instances of ``vtx_scan_lockup`` in front of tile 0, each taking
its data through an AND gate with ``scan_en``, so tile 0's scan inputs are
driven by the same cells in the RTL, the synthesized netlist and the layout,
and are low in functional mode. The tile's RTL passes ``scan_in`` straight to
``scan_out``. The flow stitches the chains: each end region is cut into four
bands of equal flip-flop count by height, each band is ordered in columns
from the tile row outwards starting at the height of its tile pins, and the
west segment ends on the lock-up gate. The two-stage reset synchronizer and
the two retiming registers of the ends stay out of the chains, because
``test_mode`` bypasses them and their outputs reach no logic in test.

The clock tree of the whole block, the top and every tile together, must
keep the skew across every register (flip-flops and lock-up latches) within
0.7 ns and the insertion delay from the clk_core pin within 4.6 ns, at every
corner.

The top's tree is built in three parts. The SRAM and tile clock pins are
taken off clk_core before the stock tree is built for the end regions. Each
tile then gets its own branch from the clock port along the north corridor,
and each SRAM a leaf buffer fed from the register tree next to it. Last, every
group (the branch of each clock gate, each ungated leaf, each SRAM and each
tile, the tile counted with the clock-pin-to-register latency of its timing
view) is delayed to the latest group with delay cells, each SRAM to 0.25 ns
ahead of it, because the read takes 5.65 ns at the slow corner while the
SRAMs' inputs have over 4 ns to spare. The west lock-up latches
count with the flip-flops of their leaf. The placement estimate reads the
top's register tree slower than the extraction does, so after routing the
ECO round puts a buffer or delay cell at the head of each of the top's
trunks, which brings the mean arrival of the top's registers to the tiles'
mean register arrival with sign-off's extraction at both corners. The first such tree
gave an estimated skew of 0.31 ns at the slow corner and 0.35 ns at the fast
corner across every register of the top and the tiles, and 3.74 ns of
insertion (run p05, placement parasitics).

The SRAMs' A_DLY pins are tied to 1 and their BIST ports are tied inactive, so
the memories are tested through the functional path only.

Power
-----

Power is sign-off's figure: the routed netlist with its extraction at the
typical corner, switched by the workload run of the bench at the grade's
clock, 137.5 or 150 MHz. The
top counts each tile at the figure of the tile's own workload run, which
carries tile 0's traffic of the top's workload. Release 1.2 (run r08) gave
140.6 mW for the block: 4 x 26.9 mW for the tiles, 12.2 mW for the four
SRAMs and 20.7 mW for the top's own cells. ``make power-report`` breaks
sign-off's figure of each level down by group, unit and clock gate.

=====================================  ========  ========
Group (run r08, mW)                    Tile      Top
=====================================  ========  ========
clock tree buffers and inverters       9.0       8.9
clock gates, delay cells, lock-ups     0.2       0.8
flip-flops, internal                   9.2       6.6
flip-flops, output switching           0.7       0.5
logic gates                            5.5       1.7
data buffers and hold cells            2.3       2.2
SRAMs                                  none      12.2
=====================================  ========  ========

The largest single item at both levels is the clock tree. The tree builder,
given no buffer list, characterized and used sg13g2_buf_16 alone, for the
root, every level and the leaves. A leaf drives at most eight flip-flops
(the Liberty fanout limit). Per output edge a sg13g2_buf_16 takes 0.075 pJ
of internal energy, a sg13g2_buf_8 0.037 pJ and a sg13g2_buf_4 0.018 pJ, and
it loads its parent with 17, 8.6 and 3.7 fF. The flip-flops come next, and
89% of the tile's and 82% of the top's are already behind clock gates. The
tile's pipeline gates are open 91% of the workload's cycles, because a pair
is issued in most cycles, so gating leaves little more to save there.

Release 1.3 builds the tree at both levels from sg13g2_buf_2, sg13g2_buf_4 and
sg13g2_buf_8, with a sg13g2_buf_8 root. The builder then uses sg13g2_buf_8 for
nearly every buffer. On the tile this took the tree's buffers and
inverters from 9.0 to 5.4 mW and the tile from 26.9 to 23.25 mW, with clock edges of 87 ps at the
typical corner against sign-off's limit of 150 ps (run w01). A tree of
sg13g2_buf_4 gave 22.54 mW, but its edges reached 119 ps, its skew inside the
tile 0.49 ns and its setup slack +0.025 ns (run w02), so it was not taken.
At the top the same list took the tree's buffers and inverters from 8.9 to
6.4 mW, and the top's own cells from 20.7 to 18.2 mW (run r09). The trunk
buffers along the corridor and the heads of the tiles' branches keep the
cells that the flow sets. The top's balancing needed 339 delay cells
against 250, because the tile's clock pin to register latency grew from
1.50 to 1.60 ns at the slow corner. After the tree the top's setup repair
strung 30 rebuffer cells in a row between the cluster store and the
scheduler and left that path 0.58 ns short, so such chains are removed after
the tree's repair and the repair runs again. Release 1.3 (run r09) gives the
tile 23.25 mW and the block 123.37 mW, of which the top's cells take 18.2,
the SRAMs 12.2 and the tiles 4 x 23.25 mW.

Goals, with sign-off's figure at the typical corner:

=============  =========  ==================================================
Level          Goal       Derivation
=============  =========  ==================================================
tile           24.2 mW    10% below release 1.2's 26.9 mW. A tree of
                          sg13g2_buf_8 at half the internal energy of the
                          buf_16 tree saves about 3.5 mW of the 8.9 mW, since
                          the switching of the clock pins and wires stays.
block          126.5 mW   10% below release 1.2's 140.6 mW. Four tiles at
                          3.5 mW less save 14 mW. The top's own tree saves
                          about 3 mW more, less its trunk and tile branch
                          buffers, whose cells are set by the flow.
tile, 150 MHz  26.4 mW    The 137.5 MHz goal at the same energy per cycle,
                          24.2 x 150 / 137.5. Leakage, a small share at the
                          typical corner, does not scale, so the goal holds
                          a little room for the cells that the repair at
                          6.666 ns adds.
block,         138.0 mW   126.5 x 150 / 137.5, on the same basis. The
150 MHz                   137.5 MHz goals stay on the same layout.
=============  =========  ==================================================

Release 1.4 (run r10) is built for 6.666 ns and gives the tile 23.33 mW at
137.5 MHz and 25.44 mW at 150 MHz, and the block 125.09 and 136.42 mW. The
tile's larger repair margin, the packer's input registers and the repair at
the shorter period took 1.7 mW from the block's room at 137.5 MHz.

The cluster file's read multiplexers were looked at as well. Synthesis
decodes the four index bits separately for every output bit, so the lowest
index flip-flop drives 736 gate inputs and the highest 92, through buffer
trees of small cells, which are the tile's worst setup path (2.2 ns of
buffers in release 1.2, 3.1 ns in run w01). Decoding each index once into
sixteen entry selects cut each index bit to 6 gate inputs, but added 780 to
1,650 um2 to the synthesized tile. The tile's outline is sized from that
area at 58% and has 111 um2 of room before it grows by a column of sites,
past its die-area goal, so the change was not made.

Skew, insertion delay, the tiles' clock arcs and the port budgets keep their
limits. The smaller tree gives slower edges and more insertion delay, which
the top's balancing takes up with the latency of the tile's timing view.
The tile's port registers now clock within 0.167 ns of the mean (0.133 ns in
release 1.2), against the 0.15 ns that the port budgets assume. The budgets'
sums at the slow corner then read 0.62 ns for the inputs and 0.69 ns for the
outputs, still inside the 0.7 ns set, and the flat timing check finds every
tile edge with at least 0.21 ns of slack (run r09).

