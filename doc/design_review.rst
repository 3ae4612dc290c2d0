Wallaby-VTX design review
=========================

The plan was reviewed before any design work, and again after the
specification was written, by working concrete cases through it: ordinary
operation, limits, errors and mode changes, and the budgets of area, timing,
clock and power. Each finding below was shown by a failing case. The table
keeps the case, its severity, the fix and the test or run that covers it.
Findings R29 to R41 come from a review of the release 1.2 ECO plan, made
before the ECO was written by a reader who had no part in it, and findings
R42 to R47 from a review of the release 1.3 power plan by another such
reader, before any change of the flow or the RTL was made. Findings R48 to
R56 come from a review of the 150 MHz closure plan by a reader with no part
in it, made before any RTL change.
Runs named like ``bench:pairs`` are runs of the top-level testbench, and the
assertions named sit in the RTL and fire in every run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Four 16-cluster events back to back at line rate with records
       alternating banks: the scheduler reads event 1 from a bank while event
       3 is written there, and most reads lose to writes.
     - serious
     - The intake and the scheduler each own one bank and swap at a record
       boundary once the scheduler's bank is read out. Only then may the
       scheduler read published records from the intake's bank, in write-free
       cycles, repeating a refused read.
     - ``bench:bursts`` (line-rate bursts of 16- and 2-cluster events, then a
       stream of one event every 48 cycles, drained) and the store's
       assertion that no read is lost.
   * - R2
     - A time-tolerance change right after a 16-cluster event reaches a tile
       while that event's last pairs are still in its pipeline, so some are
       judged with the new value.
     - moderate
     - The tile compares the time difference in the stage that reads the
       cluster file and carries a one-bit flag to the result.
     - ``bench:tolerance`` (narrowing and widening right after a 16-cluster
       event, pairs at both edges, every result compared).
   * - R3
     - At 5 or 6 tiles the east end needs 30 port cycles per 16-cluster event
       while the scheduler issues one every 26 to 29 cycles, so the record
       FIFO and the result store overflow.
     - serious
     - Record spacing of max(3, 2 ceil(P/8)) cycles in the scheduler. The
       specification derives the FIFO depth at 6 tiles and L = 24 with two
       spare entries and shows that the result store cannot wrap.
     - ``bench:fifo`` (back-to-back 16-cluster events, 0- and 1-cluster
       bursts behind one), the FIFO's overflow assertion and the result
       store's wrap assertion.
   * - R4
     - A configuration word that arrives while the store is full finds no
       slot and is dropped, so later events are judged with old values.
     - moderate
     - The intake keeps the register and its record waits. Every header is
       discarded while a record waits, so no event passes the change.
     - ``bench:full`` (flag ignored, store filled, configuration words sent,
       lost events counted exactly).
   * - R5
     - Two upright SRAMs side by side with both pin edges facing east leave
       the inner macro's pins facing the outer macro's blank edge, with no
       room for the registers next to the pins.
     - serious
     - Each pair faces its pin edges toward each other across a logic
       channel that holds the end logic. Buses cross the macros on Metal5.
     - CI floorplan check on macro orientation and pin sides, global route
       overflow of the top, SRAM read slack at placement.
   * - R6
     - Upright SRAMs have east-west Metal4 supply bars, parallel to Metal5, so
       Metal5 stripes make no vias and the SRAM supplies stay open.
     - serious
     - Vertical TopMetal1 stripes over the macros with Metal4 to TopMetal1 via
       stacks. Metal5 over the macros is kept for signals.
     - check_power_grid on every supply net in the top flow, then the
       sign-off macros, grid and drop checks.
   * - R7
     - 16,000 cells with scan flops fill 73% of the first tile core instead
       of 58%.
     - serious
     - The tile core is sized from the measured synthesized area with scan
       flops at 58%.
     - Trial synthesis area and the CI utilization check on the placed tile.
   * - R8
     - The first outline left too little height for the ring and too little
       room at the ends for the top's logic, scan and hold buffers.
     - serious
     - The outline is derived from the measured tile and top areas with the
       ring, the north corridor and an end-region utilization of about 50%.
     - Global placement of the top at the fixed outline, utilization per
       region, global route overflow.
   * - R9
     - The west end's last scan flop and tile 0's first flop sit on different
       clock branches, and shift-mode hold misses by about 0.6 ns.
     - minor
     - The west end segment ends in a lock-up latch, like every tile chain.
     - Shift-mode hold at both corners and the scan shift simulation, with the
       first full layout pass.
   * - R10
     - The throughput estimate at 6 tiles was one cycle short (26, not 25).
     - minor
     - The method is stated once in the specification, with the table.
     - ``bench:workload`` measures the interval at the chosen tile count.
   * - R11
     - A finder that obeys ``cl_almost_full`` inside an event, with the
       intake's bank at the threshold, stops before the record boundary that
       a swap needs, and both sides wait for ever although the scheduler's
       bank is empty.
     - serious
     - A read-out scheduler bank counts as 15 free slots for the flag, so the
       finder resumes and completes the event.
     - ``bench:pause`` (pauses at every word position of an event while the
       flag rises) and the watchdog.
   * - R12
     - Port delays with no stated clock reference. Read from the clk_core
       pin, 4.6 ns of insertion leaves the output registers launching after
       their data is due; read from the block's latency, the neighbors must
       be balanced to a tree that nobody states.
     - moderate
     - Budgets count from the mean clock arrival at the port registers, as the
       sign-off limits do, and the interface document tells chip integration
       to clock the finder and the decision unit with the block's insertion
       delay from its timing views.
     - Port timing at every corner once the clock tree is built, with the
       first full layout pass.
   * - R13
     - A configuration record of the whole register set takes three store
       writes for one input word, so a configuration word before every event
       builds a backlog that the single-port bank never drains.
     - serious
     - A configuration record is one descriptor word with one register, and
       the intake writes through a four-entry queue. A header needs no write,
       so the queue never holds more than two entries.
     - ``bench:random`` and ``bench:fifo`` with configuration words right
       before events at line rate.
   * - R14
     - Two saturated distances (0xFFFE) in a four-cluster pairing differ by
       0 and match at any tolerance.
     - moderate
     - A result of 0xFFFE or 0xFFFF never matches and never lies in the
       window, in the combiner and in the model.
     - ``bench:pairs`` (0xFFFE and 0xFFFF in each slot of a pairing and for
       the two-cluster window).
   * - R15
     - The east end's scan segment started at the reset synchronizer's
       first stage in the corridor, 1,475 um from tile 3's scan pins, on the
       design's earliest clock: the half-cycle path from tile 3's lock-up
       latch missed setup by 0.072 ns (run p12e).
     - moderate
     - The synchronizer and the retiming registers are out of the chains,
       since test_mode bypasses them. Each end is cut into bands by height,
       and each band starts beside its tile pins.
     - Sign-off slack of the top and the scan shift check (runs e14 and
       r02).
   * - R16
     - The top's tree was balanced with placement parasitics, the corridor
       registers sat on an end's tree, and the flat skew at the slow corner
       was 0.823 ns against 0.7 ns (run p12e).
     - moderate
     - The corridor registers have a tap of their own, the flow's RC is
       fitted to sign-off's extraction, and the ECO round lifts every top
       leaf more than 0.35 ns below the latest register with sign-off's
       parasitics.
     - check-flat-clock at both corners (runs e14 and r02).
   * - R17
     - The flow's parasitics read about 0.2 to 0.4 ns kinder than sign-off's
       on the top, and a 0.4 ns repair margin hid it.
     - moderate
     - Layer and wire RC fitted to sign-off's extraction, with the margin
       cut to what the remaining spread needs (0.15 ns).
     - Run c01 (before and after table), runs p14 and r02.
   * - R18
     - Both SDCs held the SRAM read data to 0.3 pF, so loads of up to
       89.6 fF on A_DOUT passed sign-off (run p12e).
     - moderate
     - The SDCs hold the SRAM masters to 64 fF and sign-off applies the
       views' limit. The ECO round buffers every A_DOUT net within 10% of it.
     - Sign-off electrical check (runs e14 and r02).
   * - R19
     - The tile's abstract carries no gate area, so the nets across the tile
       edges reached cumulative antenna ratios of 201 to 659 under a
       stricter reading of the kit's deck (run p10).
     - moderate
     - A diode beside each tile input in the tile, and beside each top gate
       that a tile drives, before global routing.
     - The strict deck on the final GDS (run r02).
   * - R20
     - The west lock-up latches were added by the flow, so equivalence saw
       tile 0's scan inputs driven by scan_in in one netlist and by a latch
       in the other.
     - minor
     - The latches are instances of ``vtx_scan_lockup`` in the top's RTL,
       gated with scan_en.
     - Sign-off equiv and rtl (runs e14 and r02) and ``bench:reset``, which
       shifts every chain.
   * - R21
     - The end regions were sized at a utilization that the routed ends
       exceed (46.9% and 56.8% against 40% and 50%), and the specification
       did not say which figure the sizing meant.
     - minor
     - The sizing speaks of the starting utilization after global placement,
       targets 35% and 44% in the frozen outline, and the routed figure is
       recorded.
     - check-layout (runs p12 and r02).
   * - R22
     - The signed-off top was built as flow variants by hand, and the ECO
       round ran on a chosen variant outside ``make signoff``.
     - moderate
     - The ECO round is a stage of ``make signoff`` (variant eco), and
       sign-off reads that variant by default.
     - Run r02 from a clean checkout.
   * - R23
     - At a release only the design bench counts for mutants, and the top
       bench caught 25 of 30 tile mutants (bar 85%).
     - minor
     - The tile's own bench is its design bench, with a workload run for
       power.
     - The tile's mutant check, 28 of 30.
   * - R24
     - The top's flow and sign-off read tile views written by
       ``write_timing_model`` as it stands: their clock-to-output tables were
       up to 0.32 ns short, and their setup and hold constraints carried no
       derate but the SDC driver's delay. Against flat timing, the top's
       reading of the tile edges was up to 0.185 ns kind (run r03).
     - serious
     - One writer (``flow/handoff/view.sh``) makes the views that the top
       reads and the hand-off gives, from sign-off's extraction, one corner
       a session, constraints with the tile's derates and without the
       driver's delay, and reads each back before the top uses it. The LEF
       carries the pins' antenna areas.
     - ``make tile-abstract`` read-back and the flat timing check's edge
       agreement (run r06).
   * - R25
     - The tiles' registers clocked 0.25 to 0.32 ns after the top's own on
       average at the slow corner (flat, run r03). The placement estimate
       that balanced the tree reads the top's register tree slower than
       sign-off's extraction, and the tiles' corridor branches about as
       extracted.
     - moderate
     - The ECO round puts the buffer or delay cell at each trunk head that
       brings the top's registers closest to the tiles' mean arrival from
       the views, at both corners, with sign-off's parasitics.
     - Flat clock check, mean arrivals and skew (run r06).
   * - R26
     - The strict antenna deck read a ratio of 601 at the hold delay cell on
       ``bc_in_word[37]`` in tiles 1 to 3: the cell was put between the pin
       and the logic after the pin's diode, which the legalizer had moved 69
       um away (run r03).
     - moderate
     - Each diode stands beside a gate of the input net, and the net is held
       from later repair, so hold cells go behind the input buffer.
     - ``make check-antenna-strict`` on the top's GDS (run r06).
   * - R27
     - The west lock-up latches drove tile 0's scan inputs with 0.53 ns
       edges, where the tile's view assumes a buffer's edge, and the top's
       sign-off read those paths 0.14 ns kinder than flat timing.
     - minor
     - A buffer behind each latch, kept from later repair.
     - The flat timing check's edge agreement (run r06).
   * - R28
     - The ECO round's database carried a copied SDC, because write_sdc had
       once failed there.
     - minor
     - The round writes the timer's constraints and requires them to match
       the copy, and checks that every supply pin is on a net.
     - The ECO round of run r06.
   * - R29
     - Release 1.2's sign-off configuration had no frozen table and no
       targets, so an ECO that moved or resized existing cells could still
       pass.
     - serious
     - The configuration keeps ports, pins, pin order, outline, placement
       and the clock tree from release 1.1's final database, with goals on
       cells added, removed, resized and moved and on nets rerouted.
     - The frozen check of release 1.2's sign-off.
   * - R30
     - The goal of 400 rerouted nets counted only existing nets, while
       every net of the roughly 2,100 new cells is rerouted too. The cell
       goal left out the input buffers.
     - serious
     - Goals derived from the patch in release 1.2's specification
       (Release 1.2 ECO), new nets included.
     - The frozen figures of release 1.2's sign-off.
   * - R31
     - The patched synthesis and the ECO share the flow variant, so an ECO
       stage that cleared its folder would take release 1.1's netlist as
       the equivalence reference.
     - serious
     - The ECO stage removes only its own stage files, and the reference is
       the patched synthesis in the same variant.
     - The equivalence check of release 1.2's sign-off.
   * - R32
     - Reset and scan enable taken from the nearest combiner register would
       put a ninth load on nets at the Liberty fanout limit of 8, and three
       read data bits that the cone needs already drive eight loads.
     - serious
     - Each new register takes the nearest reset and scan enable nets with
       room. The three full read data nets feed the cone through an
       inverter that they already drive, and a second inverter.
     - The fanout check of release 1.2's sign-off at every corner.
   * - R33
     - The count added logic behind the pairing comparators, on the path
       from the result store's read register to the check registers, which
       had 0.21 ns of setup slack in release 1.1 (run r06), and the copied
       cone loaded the same drivers.
     - serious
     - The three match bits are registered and counted after the check
       registers. The cone is taken from the database wherever a net of the
       same values exists, so the comparators are not copied (copied, they
       slowed the existing paths to -0.03 ns by coupling and missed by up to
       1.2 ns themselves, runs m01 and m03). Every input of the copied gates
       is buffered beside its driver, and only the new cells are sized and
       buffered, with the existing ones held.
     - Setup and hold of release 1.2's sign-off at every corner.
   * - R34
     - A new register stitched ahead of a register on another clock branch
       would see the skew between branches on its shift path.
     - moderate
     - Each new register enters its chain ahead of a register on its own
       leaf. The chain table in the integration notes gives the new lengths.
     - The scan shift check and shift-mode hold of release 1.2's sign-off.
   * - R35
     - The own checks and the hand-off still read release 1.1's database,
       netlist and RTL.
     - moderate
     - Both take the routed top's variant and sign-off as settings, with
       release 1.2 as the default.
     - The own checks on release 1.2's top (the scan check prints the new
       chain lengths).
   * - R36
     - The bench compares whole decision words with cases whose bits 6:5
       are zero, and it already has the twelve runs that sign-off allows.
     - moderate
     - The patched model writes release 1.2's cases under names of their
       own, and the new cases ride in existing runs.
     - Release 1.2's bench, coverage and mutants.
   * - R37
     - A filler pattern among the frozen exceptions matches no change,
       since the check does not compare physical cells, and fails.
     - moderate
     - The exceptions name only the two tie cells and the new registers.
     - The frozen check of release 1.2's sign-off.
   * - R38
     - The new registers would drive dec_data bits 6 and 5 directly, while
       every other bit leaves through a buffer beside its pin.
     - minor
     - Each of the two bits gets a buffer beside its pin, with the scan
       path taken from the register's side.
     - Slew, load and output hold of release 1.2's sign-off, and the
       hand-off read-back.
   * - R39
     - The integration notes and the hand-off views give release 1.1's
       chain lengths and treat bits 6:5 as constants.
     - minor
     - Views, pin tables and notes are made from release 1.2's top.
     - ``make handoff`` and its read-back.
   * - R40
     - The field's text left open how a truncated four-cluster event, one
       announced above 16, and a tolerance write between events count.
     - minor
     - The count follows the accepted count and the registers in force for
       the event, and is at least 1 exactly when ``pairing_pass`` is set.
     - Release 1.2's cases for those events.
   * - R41
     - The top's flow configuration was edited to read the patched RTL,
       which release 1.1's build must not depend on.
     - minor
     - The edit was taken back. The ECO's synthesis gets its sources on the
       make command line.
     - Release 1.1's top rebuilt by ``make signoff`` alongside release 1.2.
   * - R42
     - The shared decoder for the cluster file's read indices synthesized to
       780 to 1,650 um2 more cell area. The tile's outline is sized from that
       area at 58% with 111 um2 of room, so the die would grow to 461.28 x
       1,009.26 um, over the tile's die-area goal, and the tile row would no
       longer fit the top's outline.
     - serious
     - The decoder is not made. The specification (Power) gives the figures.
     - The tile's die stays 458.40 x 1,009.26 um, and its die-area goal
       passes in the release run.
   * - R43
     - A buffer list given to the tree builder as ``CTS_BUF_LIST`` is
       dropped without a message, because ``CTS_ARGS`` replaces every other
       flag, and the tree is built of sg13g2_buf_16 as before.
     - moderate
     - The list and the root buffer stand in ``CTS_ARGS`` at both levels,
       and the flow stops after the tree when one of the builder's buffers
       is not among them (``flow/common/clock_buffers.tcl``).
     - The check fails on release 1.2's tree and on ``CTS_ARGS`` without a
       list, and passes in runs w01 and w04.
   * - R44
     - The planned list builds a tree of sg13g2_buf_8, not of sg13g2_buf_4
       leaves, and the switching of the clock pins and wires does not fall
       with the buffers' size, so the tree saves about 40% of its power and
       not two thirds.
     - moderate
     - The saving is restated from the measured tile. A tree of buf_4 was
       built as well and not taken (R45).
     - Tile power 23.25 mW with the buf_8 tree (run w01) and 22.54 mW with
       buf_4 (run w02), against 24.2 mW.
   * - R45
     - The clock edge that binds is sign-off's limit of 150 ps at the clock
       pins at the typical corner, not the cells' 2.5 ns. A tree of buf_2
       reads 239 ps before routing and trees of buf_4 about 130 ps.
     - moderate
     - The tree of buf_8 is kept, and the buf_4 tree is rejected for its
       edges, its skew and its setup slack.
     - Sign-off's clock slew at the tile, 86.5 ps with buf_8 (run w01) and
       119 ps with buf_4 (run w02), and at the top.
   * - R46
     - The block's goal derivation counts the top's trunk buffers and tile
       branch heads, whose cells the flow sets (sg13g2_buf_16 and buf_8),
       as part of the saving, and its sum then leaves no margin.
     - minor
     - The derivation counts the tiles' measured saving and leaves those
       cells out of the top's.
     - The block's sign-off power against 126.5 mW.
   * - R47
     - With slower tree edges the tile's port registers move further from
       the mean register arrival than the port budgets allow for.
     - minor
     - The tile's port budgets are judged by its sign-off, and every tile
       edge by the flat timing check.
     - The tile's sign-off timing with its port budgets (run w01) and the
       flat timing check in the release run.
   * - R48
     - At 6.666 ns the block's tile-edge paths have no step in the closure
       plan. All 16 failing endpoints start at tile 3's
       ``rs_out_valid[3]``, whose clock-to-output of 2.78 ns holds the
       tile's insertion, and pass 19 cells of the packer's write decision,
       the result store's arbitration and the combiner (-0.269 ns).
     - serious
     - The packer registers the last tile's result lanes. The tile, its 20
       cycles and its crossings stay; the block's latency grows by one
       cycle (75 in the specification's table, limit 96) and the record
       FIFO's longest wait to 74 cycles, still 14 of 16 entries.
     - The bench (``bench_decision_latency_cycles`` 73 from 72), the
       tile-edge class at 6.666 ns in the release run and the flat timing
       check at tile 3's east edge.
   * - R49
     - The SRAM read class reads the SRAM 0.25 ns late, but 0.245 ns of that
       is the 5% derate on two clock paths of 2.4 ns. Without derates the
       SRAM of cluster bank 0 is clocked 0.008 ns after its capture register.
       Removing its two delay cells (0.468 ns) would take the flat skew,
       which counts SRAM clock pins, to 0.778 ns.
     - serious
     - The balancing brings each SRAM to 0.25 ns ahead of the latest group
       rather than to it, which takes out one delay cell of the two and
       keeps the SRAM between 0.234 and 0.390 ns ahead at the slow corner.
     - The flat clock check at both corners, the SRAM read class, hold at
       the capture registers and the SRAMs' input checks at both corners in
       the release run.
   * - R50
     - Sign-off runs the bench at the design's first clock period, 7.27 ns,
       and the power check wants the workload within 1% of the mode's
       period, so the 150 MHz configurations would give no power figure.
     - serious
     - The power workload is set in each grade's configuration, at 150 MHz
       with ``+period_ns=6.666``, which the benches read ahead of the one
       that sign-off adds.
     - ``signoff run signoff/vtx_tile_150.toml --only power`` on release
       1.3's tile: 25.359 mW, 1.0907 times its 23.25 mW.
   * - R51
     - ``make signoff`` ran the 137.5 MHz configurations only, and nothing
       wrote the 150 MHz tile run that the 150 MHz top reads.
     - serious
     - The target signs off all four configurations, each grade's tile ahead
       of its top.
     - The release run's four verdicts.
   * - R52
     - With port registers within 0.167 ns of the mean, the tile's output
       budget sums to 0.690 of 0.7 ns at the slow corner, and the SDC still
       cited 0.15 ns.
     - moderate
     - The budgets are derived again in the specification (Port budgets)
       from the measured spread at both corners, with the spread that they
       cover (0.176 ns slow, 0.147 ns fast). Each release's record gives its
       tile's spread.
     - The release run's tile port register spread at both corners, and
       the flat timing check at every tile edge.
   * - R53
     - The plan's R2, a register of the decoded word kind, removes no cell,
       because the first gate after ``word_kind`` already forms the whole
       configuration decode with the valid bit and the address.
     - moderate
     - The input register holds the three decodes in full (header, cluster,
       configuration word to an existing register) in place of the valid
       bit and the kind, so the flip-flop count and the chains stay.
     - The bench, equivalence, mutants and coverage of the release run, and
       the intake classes at 6.666 ns.
   * - R54
     - The two grades' power goals are one energy per cycle (176.0 pJ per
       tile, 920.0 pJ per block), so one layout passes both or neither, and
       the block binds first.
     - moderate
     - The closure plan states the energy that the repair may add, 3.1 mW
       at 137.5 MHz for the four tiles and the top's cells together.
     - Sign-off power of all four configurations in the release run.
   * - R55
     - The constraints and configurations cited a specification section on
       speed grades that did not exist, and the hand-off wrote port
       constraints at 6.666 ns only.
     - minor
     - The specification has its Speed grades section, and ``make handoff``
       writes the functional constraints at both periods.
     - The release run's hand-off.
   * - R56
     - The closure plan said no class misses on the synthesized netlists,
       but the top's tile edges show -1.588 ns (the tile's ``scan_out``
       with the view's insertion against ideal clocks) and the SRAM read is
       bounded by the macro's 5.26 to 5.42 ns clock-to-output.
     - minor
     - The plan's measurement section says why those two classes read as
       they do.
     - The plan as written.

Status
------

* R1 to R4, R10, R11, R13 and R14: every named bench run passes, and the
  assertions named have not fired.
* R5, R6 and R8: the top was placed on its floorplan with the macro
  orientation and pin sides of R5 and the grid of R6, and check_power_grid
  passes. The top routes to GDS with no router marker, and its DRC, LVS and
  routing checks pass (runs p09 to r03).
* R7: the tile was sized from its synthesis at 58% of its core (run r03).
* R9: every tile chain and the west end segment end in a lock-up latch. The
  scan shift passes through every chain, and shift-mode hold is part of the
  top's sign-off slack check at every corner (run r03).
* R12: the budgets are stated, and the routed top's port registers lie
  within 0.128 ns of the mean arrival at the slow corner (limit 0.5 ns, run
  r06). The flat skew across the top and the tiles is 0.411 ns at the slow
  corner and 0.165 ns at the fast one (limit 0.7 ns, run r06).
* R15: sign-off setup +0.084 ns after the ECO round, and no scan path from a
  tile reaches the corridor (run r03).
* R16: flat skew 0.823 ns before (run p12e), 0.689 ns with a clock floor of
  0.45 ns (run e14) and 0.614 ns with 0.35 ns (run r03), at the slow corner.
  The tiles' mean arrivals spread over 0.137 ns at the slow corner in run
  p12e and 0.079 ns in run r03.
* R17: run c01 holds the comparison. Setup at global route read 0.000 ns in
  the flow and +0.084 ns at sign-off after the round (run r03).
* R18: the largest A_DOUT load is 58.6 fF at the slow corner (run r03).
* R19: the strict deck flags 16 gate shapes, down from 64 places (run
  p10). Six stay over a ratio of 220, at the hold delay cell on
  ``bc_in_word[37]`` of tiles 1 to 3, whose diode was legalized 69 um from
  the pin (run r03). R26 removed them: none is over 220 in run r06.
* R20: equiv and rtl pass (runs e14 and r03), and the top's mutants are 30
  of 30 with the scan shift in ``bench:reset``.
* R21: 34.8% and 43.6% at the start, 45.8% and 56.3% routed (run r03).
* R22: run r03 is one ``make signoff`` from a clean checkout.
* R23: the tile's mutants are 28 of 30 with its own bench as design bench;
  the two survivors reach no output, and their reasons are in the README.
* R24: the tile's three views read back within 0.0043 ns before the top
  used them, and the top's reading of every tile edge agrees with flat
  timing within 0.025 ns (limit 0.04 ns), against up to 0.185 ns with
  release 1.0's views (runs r03 and r06).
* R25: the tiles' mean register arrival lies 0.05 to 0.13 ns after the
  top's flip-flops at the slow corner and 0.03 to 0.06 ns at the fast one,
  from 0.25 to 0.32 and 0.10 to 0.13 ns; flat skew 0.411 / 0.165 ns, from
  0.614 / 0.248 ns (runs r03 and r06).
* R26: no gate shape over a ratio of 220 (10 flagged up to 220), from six
  at 601 (runs r03 and r06). In run r09 six gates are at 238 again, because
  the diode of ``bc_in_word[28]`` was legalized 49 um from its gate. In
  run r10, with the diodes placed after detailed placement and held within
  10 um of their gates, none is over 220 (4 flagged up to 220).
* R27: the west edge of tile 0 agrees within 0.009 ns for setup; it read
  0.138 ns kind without the buffers and 0.087 ns with two of four (runs
  r03, r04 and r06).
* R28: the ECO round's written constraints match its SDC, and every supply
  pin is connected (run r06).
* R29, R30 and R37: the frozen check passes with its two exceptions, and
  the figures meet their goals: 24 cells added, 2 removed, none resized or
  moved, 62 nets rerouted (runs m04 and r08).
* R31: equivalence with the patched synthesis passes (runs m04 and r08).
* R32: the fanout and capacitance checks pass at every corner (runs m04 and r08).
* R33: setup +0.067 ns (the same path as in release 1.1), the new
  registers +1.014 ns, the existing comparator paths +0.202 ns, from
  +0.215 ns (runs m04 and r08). With the whole cone copied they read -1.207 ns
  (run m01) and -0.576 ns (run m03).
* R34: the scan shift check passes through chains of 2,479, 2,480, 2,483
  and 2,483 flip-flops, and shift-mode hold is +0.057 ns (runs m04 and r08).
* R35: the own checks pass on release 1.2's top (runs m04 and r08).
* R36 and R40: release 1.2's bench, coverage (100% of lines and branches)
  and mutants (30 of 30, 20 of 20) pass, with the new cases in
  ``match_pairs``.
* R38: output hold and slew of bits 6 and 5 pass, and their arcs in the
  block's views read back (runs m04 and r08).
* R39: the integration notes, views and pin tables are release 1.2's, and
  every view reads back within 0.0055 ns (run r08).
* R41: release 1.1's top is rebuilt unchanged beside release 1.2's (runs
  r07 and r08 reproduce run r06).
* R42: the tile's die is 458.40 x 1,009.26 um and its die-area goal passes
  (run r09). The decoder's synthesis gave 459.84 x 1,009.26 um.
* R43: the clock buffer check failed on release 1.2's tree and on
  ``CTS_ARGS`` without a list, and passed at both levels in run r09 (565
  tree buffers in the tile, 738 in the top).
* R44: the tile is at 23.25 mW with the buf_8 tree (runs w01 and r09) and
  was at 22.54 mW with buf_4 (run w02); the goal is 24.2 mW.
* R45: sign-off's clock slew is 86.5 ps at the tile and 56.8 ps at the top
  (limit 150 ps, run r09), against 119 ps for the buf_4 tree (run w02).
* R46: the block is at 123.37 mW against its goal of 126.5 mW (run r09).
* R47: the tile's port registers lie within 0.167 ns of the mean, and
  every tile edge has at least 0.21 ns of slack flat (run r09).
* R48: the bench's latency reads 73 cycles, and sign-off at 6.666 ns passes
  with no failing tile-edge path into the east end (run r10).
* R49: the flat clock check reads 0.625 ns of skew at the slow corner (limit
  0.7 ns), the earliest pin the SRAM of result bank 0, and sign-off passes
  setup and hold at both grades with the SRAMs 0.25 ns ahead (run r10).
* R50: sign-off's power at 150 MHz runs the workload at 6.666 ns: tile
  25.44 mW, block 136.42 mW (run r10).
* R51: ``make signoff`` printed SIGNOFF PASS for all four configurations
  (run r10).
* R52: the tile's port registers clock within 0.118 ns of the mean at the
  slow corner and 0.054 ns at the fast one (run r10), inside the 0.176 and
  0.147 ns that the budgets cover. The flat timing check fails on the
  views' accuracy at tile 0's scan input and the broadcast inputs of tiles 1
  to 3 (0.049 to 0.080 ns against 0.04 ns, run r10), listed in the README.
* R53: the intake's flip-flop count is unchanged, equivalence, mutants (30
  of 30, 20 of 20) and coverage pass (run r10).
* R54: both grades' power figures on the one layout are in the ratio of
  the periods, and both goals are met (run r10).
* R55: the specification has its Speed grades section, and ``make handoff``
  writes ``LEVEL_func137_CORNER.sdc`` beside the 150 MHz constraints (run
  r10).
* R56: the closure plan explains the two classes.
