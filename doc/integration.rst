Wallaby-VTX integration notes
=============================

Wallaby-VTX is one hard block of the calorimeter trigger ASIC. It takes the
cluster stream from the cluster finder on its west edge and sends one
decision word per event to the trigger decision unit on its east edge. The
block (``vtx_top``) is 3,123.36 x 1,088.64 um and holds two SRAM banks at
each end and four hardened tiles (``vtx_tile``, 458.40 x 1,009.26 um) in a
row between them. It runs on one clock, clk_core, at 150 MHz or at 137.5 MHz
(the two speed grades of one layout), and on one supply pair, VDD and VSS. The ports and their protocols are given in the
interface document, and the formats in the specification.

These notes are for the engineer who places the block in the chip. The
figures name the run that made them. The databases are those of run r11,
the ``make signoff`` run of release 1.4.1, in which the tile and the block
are signed off at both speed grades and every project check passes. Section Open items lists the known
weaknesses.

Release 1.4 rebuilds both levels for 6.666 ns, and the same layout is signed
off at 6.666 ns (150 MHz) and at 7.27 ns (137.5 MHz). The outline, the pins,
the port budgets in ns and the function are those of release 1.3, except
that the block's latency from the last cluster word to the decision word is
one cycle longer (73 cycles in the testbench, limit 96). Every layout
database, view and netlist is new, so the chip must take all of release
1.4's. A chip at 137.5 MHz takes the same views and the 137.5 MHz
constraints (below). Release 1.3 remains the 137.5 MHz release of its own
layout.

Release 1.4.1 is release 1.4's block built again: the RTL, outline, pins,
port budgets and tile layout are the same, and the block's layout, its
timing views and the tile's timing views are new. The tile views' tables
are now indexed by the edges at the tile's clock and data pins (Timing
views, below). A chip that took release 1.4 takes all of release 1.4.1's
views and databases.

Pins
----

Every signal pin lies on the die edge. The functional and scan ports of the
block are on Metal5 at a pitch of 4.2 um (ten Metal5 tracks), with the input
stream and ``cl_almost_full`` on the west edge and the decision word on the
east edge. Both groups are centred on the tiles' pin band, so the cluster
finder and the decision unit see straight horizontal wires. ``clk_core`` is
at the centre of the north edge on Metal4, with ``rst_n``, ``scan_en`` and
``test_mode`` beside it.

The tables below are written from the routed databases by
``flow/handoff/pin_table.py`` (``make handoff-pins``). A
bus that runs at an even pitch is one row, listed in the order of the
positions, from north to south on the west and east edges.

.. include:: integration_pins.rst

The tile's table is needed only to rebuild the block. Every east pin of a
tile lies on the Metal3 track of its west partner, so neighbouring tiles
join with straight wires across the 19.68 um channel.

Clock
-----

clk_core enters at one pin and drives the whole block, tiles included,
through the block's own tree. The port budgets of the block count from the
mean clock arrival at its registers, not from the clk_core pin, so the
cluster finder and the trigger decision unit must be clocked late by the
block's insertion delay at each corner. The table gives that delay as
sign-off measures it, the mean latency from the clk_core pin to the block's
own registers (tiles and SRAMs left out), in the functional mode.

=============  ==============  ==============  ==============
Level          Slow            Typical         Fast
=============  ==============  ==============  ==============
``vtx_top``    2.419 ns        1.519 ns        1.022 ns
``vtx_tile``   1.541 ns        0.961 ns        0.637 ns
=============  ==============  ==============  ==============

Both rows are from the sign-off of run r11 and hold at both speed grades.
The tile is that of release 1.4 (run r10), and the block's row is within
0.002 ns of release 1.4's. The ECO round delays
the block's own tree to the tiles' mean register arrival.

* The block's port registers clock within 0.062 ns of that mean at every
  corner, and the tile's within 0.118 ns (sign-off, run r11), inside what
  the port budgets allow.
* Across every register of the block and the tiles, flat, the skew is
  0.531 ns at the slow corner and 0.191 ns at the fast corner (limit
  0.7 ns), and the latest register clocks 2.680 ns after the pin at the slow
  corner (run r11, the project's flat clock check). The SRAMs are clocked
  0.25 ns ahead of the registers around them, and the earliest clock pin is
  that of result bank 0.
* The Liberty views carry the tree inside their setup, hold and
  clock-to-output arcs, which count from the clk_core pin. The chip's tree
  must reach the block's clk_core pin earlier than the registers of the
  cluster finder and the decision unit by the insertion delay above.
* The clock tree arcs of the block's views (``min_clock_tree_path`` and
  ``max_clock_tree_path``) give the earliest and latest latency to the
  block's own registers, for a tree builder that balances a macro by them.
  The tiles' registers are not among them, and their latest clock pin,
  tile 2's lock-up latch, is 2.680 ns after the pin (above).
* In the shift mode the clock runs at 40 ns (25 MHz).

Port timing
-----------

The port budgets are those of the interface document (Port timing). The SDC
views restate them counted from the clock edge at the clk_core pin at each
corner, by adding the clock arrival at the register from which the budgets
count. For example, at the slow corner a ``cl_data`` bit of the functional
mode may arrive up to 5.440 ns after the clock edge at clk_core at either grade
(run r11), since the budgets do not scale with the period.

Reset
-----

``rst_n`` is asserted low asynchronously and released through a two-stage
synchronizer in the block. It is not timed to clk_core (the functional SDC
bounds its paths with one period and has no hold check on them).

* ``rst_n`` must be held low for at least three rising edges of clk_core.
* The block leaves reset at the third rising edge at which ``rst_n`` is
  high, with every part of it at the same edge.
* During reset ``cl_almost_full`` is high, ``dec_valid`` is low and
  ``dec_data`` is zero, and words from the cluster finder are not taken.
* ``cl_almost_full`` falls in the first cycle after reset. The first
  decision word belongs to the first event recorded after reset.
* With ``test_mode`` high the synchronizer is bypassed and ``rst_n`` drives
  the resets directly.

Scan
----

The block has four scan chains, from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge. Chain k runs through the west end, chain
k of tiles 0 to 3 in order and the east end. The west segment and every
tile chain end in a lock-up latch (``sg13g2_dllrq_1``), because the next
segment is clocked from another branch of the tree. The west latches take
their data through an AND gate with ``scan_en``, so tile 0's scan inputs are
low in the functional mode. The block's reset synchronizer and its two
retiming registers are not on any chain, because ``test_mode`` bypasses
them.

=====================  ==========================================
Segment of one chain   Length (chains 0 to 3)
=====================  ==========================================
west end               254, 255, 255, 255 flip-flops, then a
                       lock-up latch
each tile              465 flip-flops, then a lock-up latch
east end               383, 384, 384, 384 flip-flops
whole chain            2,497, 2,499, 2,499, 2,499 flip-flops and
                       5 lock-up latches
=====================  ==========================================

The flow stitches the east end's flip-flops, the result packer's input
registers of release 1.4 among them, into four bands. The project's scan
shift check shifted 128 to 130 bits through each chain of release 1.4.1's
block, all of them right after the chain's length in shift cycles (run
r11).

* Shift with ``scan_en`` high, ``test_mode`` high and ``rst_n`` high, at
  clk_core of at most 25 MHz (the shift mode of the SDC).
* In the functional mode ``scan_en`` and ``test_mode`` must be low. Both are
  static and are not timed in the SDC views.
* The SRAMs are tested through the functional path only. Their BIST ports
  are tied inactive.

Power
-----

The block's grid is a TopMetal1 and TopMetal2 ring inside the die edge
(16.1 um of the 17.76 um side margin), TopMetal2 straps 4.0 um wide at a
60.48 um pitch, and TopMetal1 straps 2.2 um wide at a 75.6 um pitch. The
TopMetal2 straps are the supply pins ``VDD`` and ``VSS`` of the block's LEF,
and the chip's grid must land on them.

The static IR-drop limit of the chip, 3% of the supply on each rail, is
shared between the chip and the block, since the drops add. The block takes
1.5%, which its sign-off checks, and leaves 1.5% to the chip's grid up to
the TopMetal2 straps.

=====================================  ======================  ==========
Figure                                 Value                   Run
=====================================  ======================  ==========
static IR drop of the block, 150 MHz   0.31%                   r11
static IR drop of a tile, 150 MHz      0.29%                   r11
power of the block, workload, 150 MHz  136.4 mW                r11
power of the block, 137.5 MHz          125.1 mW                r11
current of the block at 1.20 V         113.7 mA at 150 MHz     r11
power of one tile, 150 / 137.5 MHz     25.44 / 23.33 mW        r11
power of the block idling, 150 MHz     22.6 mW                 r11
=====================================  ======================  ==========

The power is sign-off's figure at the typical corner (1.20 V, 25 C) on the
testbench's workload run, with each tile counted at its own run's power.
The current is that power divided by the supply. Release 1.3's block took
123.4 mW at 137.5 MHz (run r09). The idle figure is the block with the clock running and
no input words after reset, from a simulation of the routed block
(``make power-report``); the clock network takes most of it.

Keep-outs and routing layers
----------------------------

* The block's LEF obstructs every layer from Metal1 to TopMetal2 over the
  whole die, so no routing layer is left to the chip over the block. Chip
  signals must reach the pins from outside the die edge.
* The block needs no halo of its own. Its SRAM halos (40 um) and the
  channels between the tiles lie inside the die.
* TopMetal2 lines of the chip that are wider than 5 um must keep 5 um from
  the block's TopMetal2 ring and straps where they run side by side for more
  than 50 um (rule TM2.bR). Every TopMetal2 line of the block is at most
  5 um wide.
* The LEF gives the antenna gate area of every input pin and the diffusion
  area of every output pin, and of inputs with a diode, from the routed
  database. It gives no metal area for the block's own wires at the pins.
  The inputs that no logic reads (the format bits of ``cl_data`` listed in
  the specification, Input stream) have no gate area.

Views
-----

``make handoff`` builds every view of both levels from the routed databases
and sign-off's extraction, into ``build/handoff/``, and then reads each
timing view back. ``make handoff-vtx_top`` and ``make handoff-vtx_tile``
build one level.

=================================  ==============================================
File in ``build/handoff/LEVEL``    Contents
=================================  ==============================================
``LEVEL.gds``                      the layout. The block's holds the tiles and
                                   the SRAMs. The flow's GDS of the block
                                   already contains the routed tile, which
                                   ``flow/handoff/gds.py`` checks layer by layer
                                   before it copies the file.
``LEVEL.lef``                      the abstract: pins with layers and places,
                                   the supply pins, obstructions by layer and
                                   the pins' antenna areas
``LEVEL_MODE_CORNER.lib``          the timing view of one mode (func, shift) at
                                   one corner (slow, typical, fast)
``vtx_tile_all_CORNER.lib``        the tile's view of both modes at one corner,
                                   as the block's flow and sign-off read it
``LEVEL.v``, ``LEVEL.pg.v``        the gate-level netlist, without and with
                                   supply pins, fill cells left out
``LEVEL_EXTRACTION.spef``          sign-off's extraction at each corner
                                   (``slow_1p08V_125C``, ``typ_1p20V_25C``,
                                   ``fast_1p32V_m40C``), on the netlist's names
``LEVEL_MODE_CORNER.sdc``          the mode's constraints at the block's ports,
                                   with the budgets counted from the clk_core
                                   pin, the functional mode at 150 MHz
``LEVEL_func137_CORNER.sdc``       the functional constraints at 137.5 MHz, the
                                   same but for the period and the reset's
                                   bound of one period
=================================  ==============================================

The block's netlist instantiates ``vtx_tile`` and the two SRAMs, so a flat
analysis of the block needs the tile's views and the kit's SRAM views.

Timing views
~~~~~~~~~~~~

Every view comes from one writer, ``flow/handoff/view.sh``. It writes the
view with ``write_timing_model`` in an OpenROAD session of its own, on the
routed database with sign-off's SPEF of that corner and the mode's SDC, with
clock uncertainty and every port's driving cell taken out, since the chip
applies its own. A session holds one corner, because a view written with
several corners loaded takes the slow corner's clock-to-output. The same
script then reads the view back (below), and a view that fails is removed.

The tile's views that the block's flow and sign-off read are made by this
writer too (``make tile-abstract``), before the block is built. They hold
the paths of both modes in one view a corner, because the block's sign-off
times its shift mode with the same views, and are handed off as
``vtx_tile_all_CORNER.lib``. The tile's LEF that the block reads carries
the pins' antenna areas, as the handed-off one does.

The two modes give separate views of the block and of the tile. No arc of a
view depends on the period, so the views serve both speed grades. The modes
differ in the arcs that case analysis removes (``rst_n`` has no arc
in the shift mode) and in the arcs of ``scan_en`` and ``test_mode``, which
have none in either mode.

Four parts of each view are set by ``flow/handoff/output_tables.py`` after
``write_timing_model``, from measurements on the level itself.

* Clock-to-output tables. ``write_timing_model`` subtracts the driver's
  delay into the block's own output net from every table entry, so a chip
  that looks the table up with its own net's capacitance would get a delay
  short by the block's wire, up to 0.23 ns on the tile's east outputs at the
  slow corner. The tables hold the delay and slew measured at each of their
  load points and at three edge rates of the clock pin (0.02, 0.08 and
  0.2 ns) instead, without derates, since the chip derates them. The timer
  looks a table up at the net's load plus the output pin's own capacitance,
  which is the level's wire to the pin and is already in every measured
  delay, so each load index is the load of the measurement plus that
  capacitance. Looked up at the plain load, as in releases 1.0 to 1.4, the
  broadcast output on the worst path into each tile read 0.16 ns later than
  flat timing at the block (run r10).
* Setup and hold constraints. The chip applies no derate to a constraint,
  so each is the margin measured with the level's own 5% derates on its
  internal data and clock paths. Each is a table of the edge rates at the
  clock pin (0.02, 0.08, 0.2 ns) and at the data pin (0.02, 0.1, 0.3,
  0.8 ns), measured with those edges set at the ports and no driving cell.
  Written underated, as in release 1.0, the tile's constraints made the
  block's sign-off read the tile edges up to 0.19 ns kinder than flat
  timing, and measured as scalars with the edge of the SDC's
  ``sg13g2_buf_2`` (releases 1.1 to 1.4), up to 0.07 ns kinder on a
  broadcast input, whose edge at the block is 0.26 ns.
* Clock tree arcs. On the block, whose tiles and SRAMs are macros,
  ``write_timing_model`` gave a latest latency below the earliest (1.34 and
  2.12 ns at the slow corner). Both arcs are set to the range of clock
  arrival at the level's own registers, without derates.
* Asynchronous inputs. In the functional mode the block's ``rst_n`` is
  bounded by ``set_max_delay`` alone, and ``write_timing_model`` makes a
  setup arc of that bound. The arc is taken out, so the chip does not time
  ``rst_n`` to clk_core. The bound itself is checked by the block's
  sign-off.

An edge outside a table's index is read by extending its end segments. At
the block of run r10 the data edges at the tile pins reach 0.79 ns at the
slow corner and the clock edges 0.08 ns.

Read-back
~~~~~~~~~

``flow/handoff/readback.py`` reads each view back against flat timing of
its own routed database at its corner, with the same SPEF and the mode's
SDC, at every point of every table. Every input is timed from the clock
edge at the clk_core pin with the SDC's derates, at each pair of clock and
data edges, so that the setup and hold margin of each input edge can be
compared with the view's constraint. Every output is timed to the port
without derates, at each clock edge and each load of its table, so that its
earliest and latest arrival can be compared with the view's delay table,
looked up as the timer looks it up (load plus the pin's capacitance). The
clock tree arcs are compared with the earliest and latest clock arrival at
the level's own registers.

A view fails when a point differs by more than 0.002 ns (setup, hold, clock
tree) or 0.010 ns (clock-to-output),
when the view and the flat design disagree on which arcs exist, or when a
line of the view cannot be read, a session does not finish or its operating
point is not that of the corner's cells. The specification (Tile timing
views) gives the reasons for both limits. An input that the SDC bounds by
``set_max_delay`` alone must have no arc. Every set part of a view is
measured by the same timer that reads it back, so the read-back guards
against a wrong view, corner, load or mode rather than against the timer.
The comparison with the chip's own reading is the project's flat timing
check (``make check-flat-timing``), which times the block twice at every
tile edge, once flat and once with the tiles' views, and requires the two
worst slacks to agree within 0.04 ns.

Every view passes (``make handoff`` on the databases of run r11, summary in
``build/handoff/readback.txt``). The setup, hold and clock tree points agree
to 0.00001 ns. The largest difference of each view is that of a
clock-to-output point, where the session reads the level's SPEF again at
each load.

==========  =============  ==========================================
Level       Corner         Largest difference, func, shift and all
==========  =============  ==========================================
vtx_tile    slow           0.0009 ns
vtx_tile    typical        0.0002 ns
vtx_tile    fast           0.0001 ns
vtx_top     slow           0.0049 ns
vtx_top     typical        0.0001 ns
vtx_top     fast           0.0001 ns
==========  =============  ==========================================

A view of the tile is compared at 20,764 points and a view of the block at
8,152.

A tile view holds 1,254 arcs in the functional mode and in the view of both
modes, and 1,252 in the shift mode, and a view of the block 488 in either
mode (480 in release 1.1, whose bits 6 and 5 of ``dec_data`` were constant),
as in release 1.2.

The check was seen to fail on views made wrong on purpose, on the databases
of runs t08 and p12e, and, with the tables by edge rate, on r10's tile,
where a view with one constraint point moved by 0.010 ns failed on that
point alone. A tile view with
one setup arc raised by 0.020 ns failed on that arc alone, the tile's slow
view renamed as the fast one failed on its operating point and on 1,254
arcs, and a view cut off after 600 lines failed as unreadable. The view as
``write_timing_model`` writes it, before ``output_tables.py``, failed on
530 clock-to-output arcs of the tile, by up to 0.23 ns.

Open items
----------

Both levels are signed off at both speed grades (SIGNOFF PASS for
``vtx_tile``, ``vtx_tile_150``, ``vtx_top`` and ``vtx_top_150``, with every
project check passing, run r11, release 1.4.1). These weaknesses are known:

* The tile views lump two of the tile's wires at its pins: a broadcast
  output's wire inside the tile and the tile's clock net. At the block the
  tile edges read up to 0.0176 ns off flat timing (the west end's scan path
  into tile 0), within the 0.04 ns that the specification allows (run r11).
* The clock tree arcs are scalars from an ideal edge at the clock pin. An
  edge outside a table's index is read by extending its end segments.
* The functional constraints have no setup check from one tile's scan_out
  to the next tile's scan_in, a half-period path from a lock-up latch that
  only shifting uses. The shift constraints time it.
* The block's hold slack is +0.061 ns in both modes at the fast corner, on
  the result store's SRAM address (run r11).
* The tiles' mean register arrival lies from 0.094 ns before to 0.033 ns
  after the block's own flip-flops at the slow corner (run r11), within the
  skew limit.
* The block's power counts each tile at the tile's own workload run, which
  issues more pairs and passes fewer results than the block's workload
  gives each tile. In the block's workload the block takes 128.3 mW at
  150 MHz (``make power-workload``, run r11).
* The LEF gives no metal area for the block's own wires at its pins.
* Metal density has not been checked, because the block's GDS carries no
  metal fill. The chip's fill covers it.
