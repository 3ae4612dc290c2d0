Runs r07 and m01 to m04: a clean base, and the match count ECO
==============================================================

Release 1.2 adds ``match_count`` to the decision word as an all-layer ECO on
release 1.1's routed top (specification, Release 1.2 ECO). Before the ECO was
judged we made the first fully clean run of release 1.1's flow, and then
tried the ECO stage four times on release 1.1's databases. The fourth (m04)
signs off.

Clean base (run r07)
--------------------

Release 1.1's run r06 had reused a tile build. Run r07 was ``make signoff
THREADS=8 TOP_THREADS=8`` in a clean clone of ``ad08dfe``, whose flow is
release 1.1's (only documents changed after ``0ee4e8c``). It reproduced r06
exactly: the routed tile (5_2_route.odb, checksum ``9abbf8e8``), the top's
global placement (``35302901``) and detailed route (``8e2aaa65``) and the ECO
round's filled database (``3564e87b``) carry r06's checksums, and the
sign-offs gave the same figures, so r06's tile reuse changed nothing.

==========================  ====================  ====================
Figure                      r06                   r07
==========================  ====================  ====================
tile setup / hold           +0.049 / +0.077 ns    +0.049 / +0.077 ns
top setup / hold            +0.067 / +0.057 ns    +0.067 / +0.057 ns
top power, workload         140.5 mW              140.52 mW
verdicts                    PASS, PASS            PASS, PASS
==========================  ====================  ====================

The ECO trials below ran in a copy of run r06's build, which is therefore
the same start as a clean run's. Trials m01 and m02 ran the ECO stage with 4
threads, m03 and m04 with 8, as ``make signoff`` does.

Trial m01
---------

The first stage copied the 1,964 cone gates with their synthesized sizes and
placed them with the legalizer alone, from start positions at the mean of
their connections. At placement the comparators missed setup by 6 ns on 40
to 90 fF nets, because the legalizer pushed cells up to 200 um from where
their neighbours were. The global placer, with every existing cell locked
and blockages over the core outside the east end, then placed the cone
compactly, and repair at placement (existing cells and nets held with
dont_touch) met setup with the estimate (+0.17 ns). The stage took 28
minutes from the database of release 1.1 to GDS.

Sign-off failed on setup and on one load:

::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_combiner/eco_match_80/X 311.6 fF (at most 300)
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -1.2069 ns (at least 0), u_combiner/vertex_tolerance[6]$_DFF_PN0_/Q
            to u_combiner/check_match[1]$_DFF_PN0_/D; 11 of 5944 endpoints miss, by 3.712 ns in all

Everything else passed: equivalence with the patched synthesis, the RTL
check, frozen (2,108 cells added, 2 removed, none resized or moved, 2,838
nets rerouted), routing, antenna, DRC and LVS. The scan shift check passed
through chains of 2,479, 2,480, 2,483 and 2,483 flip-flops.

The worst path shows two causes. The cone's input buffers had been placed
with the cone, so the tolerance register's output net grew to 131 fF with a
0.83 ns edge, and the existing comparator paths into ``check_vertex`` fell
from +0.215 to -0.372 ns. And the cone's long nets in the rows above and
below the SRAMs (a 0.99 ns ``o21ai_1`` on 72 fF, a ``nand4_1`` on 58 fF) were
sized for the placement estimate only.

Trials m02 and m03
------------------

Both keep the input and output buffers beside their drivers and pins during
global placement and repair the new cells a second time after global
routing, with its parasitics. m02 also confined the cone to the rows between
the SRAMs: the router's first pass left 13,183 violations (4,986 in m01), so
it was stopped. m03 left the rows above and below the SRAMs open. Its load
problems were gone, but setup still failed:

::

    fail setup/func/slow_1p08V_125C: -0.57613 ns (at least 0), u_result_store/read_data[65]$_DFF_PN0_/Q
    to u_combiner/check_match[1]$_DFF_PN0_/D; 6 of 5944 endpoints miss, by 0.7657 ns in all

and three of the misses were existing paths into ``check_vertex``, down from
+0.215 to -0.034 ns. Every net of such a path had 5 to 10% more capacitance
in sign-off's extraction than in release 1.1 (``net2031`` 91.2 to 95.6 fF,
``_3431_`` 81.9 to 86.3 fF), also nets that the ECO had not touched: the
second set of comparators and its 2,200 new nets coupled onto the east
end's wires. No repair of the new cells can win that back, and the existing
cells are held.

Trial m04
---------

The cone is now cut wherever the database already has a net of the same
values (specification, Release 1.2 ECO). Both netlists are simulated over
2,048 vectors from the same register contents, with the result words and
the tolerance drawn near a match. 1,615 of the cone's nets were found, so
10 gates are copied, with 7 input buffers (one an inverter, where the cone
needs ``check_decide`` inverted), 2 output buffers and the 5 flip-flops: 24
cells. The stage took 6 minutes, from release 1.1's database to GDS.

::

    cone: 1964 gates in the whole cone, 1615 of its nets found in the database, 10 gates to copy
    match: 24 cells added
    u_combiner/check_match[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.23    7.56    1.67 (MET)

Sign-off of m04 (``signoff run signoff/vtx_top_match.toml -D variant=match4
-D synth_variant=match4``) passes 31 checks, DRC and LVS among them, and
fails only ``record``, which needs the row that only a ``--record`` run
writes. The project's own checks pass on it
(``make own-checks CHECK_TOP_VARIANT=match4 CHECK_TOP_SIGNOFF=vtx_top_match4``).

==========================  ====================  ====================
Figure                      release 1.1 (r06)     release 1.2 (m04)
==========================  ====================  ====================
setup, slow corner          +0.067 ns             +0.067 ns
hold, fast corner           +0.057 ns             +0.057 ns
worst ``check_vertex``      +0.215 ns             +0.202 ns
setup
cells added / removed       -                     24 / 2
cells resized / moved       -                     0 / 0
nets rerouted               -                     62
top power, workload         140.5 mW              140.56 mW
top static IR drop          0.28%                 0.28%
flat skew, slow / fast      0.411 / 0.165 ns      0.411 / 0.165 ns
tile edges, views vs flat   within 0.025 ns       within 0.025 ns
scan chains                 2,479 to 2,481        2,479 to 2,483
==========================  ====================  ====================

The frozen figures meet their targets (specification, Release 1.2 ECO): 24
cells added (goal 40), 2 removed, none resized or moved, 62 nets rerouted
(goal 300). The worst path through the new logic at the slow corner runs
from ``vertex_tolerance[3]`` through the existing comparators to
``check_match[2]`` with +1.014 ns of setup slack. The tightest hold through
it at the fast corner is +0.216 ns, from ``check_decide`` into
``decision_match_count[1]``, and +0.182 ns on the scan input of
``check_match[2]``.

.. image:: top_east_match_m04.png
   :width: 50%

The east end of release 1.2's top (run m04): the ECO's 24 cells in green,
the combiner's other cells in magenta, the power grid and wires hidden. The
two output buffers stand at the east edge beside the pins of bits 6 and 5.

The flat timing check's printed design-wide slack now counts the port
budgets from the built tree, as sign-off does, and agrees with sign-off:
+0.0668 ns at the slow corner and +0.0566 ns at the fast corner with the
tiles' views (sign-off +0.0668 and +0.0575 ns), where release 1.1's run read
-0.168 and -0.902 ns.

Not run on m04: ``signoff run --release``, ``make handoff`` and the strict
antenna deck. They belong to the release run.
