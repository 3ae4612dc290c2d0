Run c01: parasitic correlation and layer RC for the top
=======================================================

The top flow repairs setup with a margin of 0.4 ns because its global-route
estimate read about 0.4 ns kinder than sign-off in run p11. We compared the
flow's parasitics with sign-off's extraction net by net on the routed top of
run p12e (the ECO database, as sign-off exported it to ``final.odb``, with the
incremental global route of the ECO round still stored as guides) and on the
tile of run t08, and fitted layer RC to the extraction.

Sign-off extracts with OpenRCX and the kit's pattern rules, sets 20 ohm on
every Via1 to Via4 cut (4 ohm TopVia1, 2.2 ohm TopVia2), and writes the slow
corner as the nominal extraction with 1.12 times the capacitance and the same
resistance (fast 0.88). The platform's ``setRC.tcl`` sets 2 ohm per cut.

What was run
------------

Each parasitics source is one OpenROAD session (``flow/rc/compare.tcl``, 3
threads) that reads the slow Liberty views and the database, estimates or
reads the parasitics, reads ``constraints/vtx_top_func.sdc`` with the
variables sign-off sets, propagates the clock and times with on-chip
variation. Sources: the global-route estimate with the platform's values, the
same with ``flow/common/layer_rc.tcl`` sourced after them, the placement
estimate, and sign-off's slow SPEF. The session with the SPEF reproduces
sign-off's setup figures exactly on both designs (top -0.0723 ns, TNS
-0.121 ns; tile +0.2075 ns)::

    RC_DESIGN=vtx_top RC_SOURCE=grt RC_OVERRIDE=flow/common/layer_rc.tcl \
      RC_ODB=build/signoff/vtx_top/layout/final.odb RC_SDC=constraints/vtx_top_func.sdc \
      RC_OUT=OUT/top/grt_fitted openroad -threads 3 -exit flow/rc/compare.tcl
    python3 flow/rc/fit.py --signoff-spef build/signoff/vtx_top/parasitics/slow_1p08V_125C.spef \
      --estimate grt OUT/top/grt.spef --estimate fitted OUT/top/grt_fitted.spef \
      --def build/signoff/vtx_top/layout/final.def --guides OUT/top/grt.guides.tsv \
      --clock-nets OUT/top/grt.clock_nets.txt --liberty <slow views> \
      --platform-rc $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl --out OUT/top/after
    python3 flow/rc/slack.py --signoff OUT/top/signoff.setup.tsv \
      --estimate platform OUT/top/grt.setup.tsv --estimate fitted OUT/top/grt_fitted.setup.tsv

``fit.py`` compares the net capacitance without pins and the Elmore delay
from the driver to the farthest load with the Liberty pin loads added. Nets
are grouped by the layer that carries most of their routed wire in the DEF,
and a net under 20 um of routed wire counts as short. Clock nets are those
the timer finds in the clock network (1,241 on the top, the trunk included).

Findings
--------

Sign-off's resistance is the same on Metal2 to Metal5, 0.43 to 0.47 ohm/um,
where the platform has 2.54, 1.54, 0.63 and 0.68 ohm/um. Its capacitance per
routed micron is 0.156, 0.190, 0.205 and 0.176 fF/um. The guides are 0.99 of
the routed length, so detours do not matter here.

With the platform's values the estimate is low on long Metal4 and Metal5
wires (Metal5 at 0.60 of sign-off's capacitance, where the platform has half
of sign-off's value) and high on short nets by 35%, because every guide
segment runs from gcell centre to gcell centre (7.2 um). On the top the long
wires win and the estimate is kind. On the tile, with 14,239 short nets and
no Metal5, the short nets win and the estimate is pessimistic.

Top, estimate over sign-off's slow SPEF, p10 / median / p90:

==========  ======  =======  ==================  ==================  ==================  ==================
Nets        Count   Wire mm  C, platform         C, fitted           Delay, platform     Delay, fitted
==========  ======  =======  ==================  ==================  ==================  ==================
sig short   7,376   70.4     0.71 / 1.35 / 2.82  0.70 / 1.33 / 2.77  0.33 / 0.65 / 1.49  0.59 / 1.16 / 1.73
sig Metal2  2,627   249.8    0.82 / 1.01 / 1.27  0.82 / 1.00 / 1.26  0.53 / 0.92 / 2.19  0.65 / 1.03 / 1.36
sig Metal3  4,199   384.6    0.74 / 0.91 / 1.19  0.79 / 0.96 / 1.24  0.44 / 0.72 / 1.33  0.68 / 0.96 / 1.27
sig Metal4  2,385   589.0    0.68 / 0.81 / 1.01  0.84 / 0.97 / 1.21  0.40 / 0.64 / 1.08  0.74 / 0.97 / 1.25
sig Metal5  402     116.3    0.46 / 0.60 / 0.85  0.76 / 0.94 / 1.25  0.28 / 0.55 / 0.89  0.67 / 0.88 / 1.22
clk short   361     3.5      0.71 / 1.27 / 2.70  0.70 / 1.25 / 2.68  0.39 / 0.65 / 1.21  0.62 / 1.15 / 1.50
clk Metal2  269     21.9     0.85 / 1.05 / 1.36  0.85 / 1.05 / 1.34  0.65 / 1.05 / 1.99  0.78 / 1.14 / 1.53
clk Metal3  430     59.8     0.78 / 0.91 / 1.14  0.84 / 0.96 / 1.18  0.49 / 0.84 / 1.45  0.80 / 1.07 / 1.42
clk Metal4  173     31.3     0.73 / 0.83 / 1.06  0.86 / 0.98 / 1.20  0.46 / 0.69 / 1.09  0.89 / 1.06 / 1.29
clk Metal5  8       2.0      0.57 / 0.65 / 0.83  0.77 / 0.94 / 1.12  0.52 / 0.66 / 0.76  0.89 / 1.00 / 1.09
==========  ======  =======  ==================  ==================  ==================  ==================

The placement estimate reads 0.82 (signal) and 0.80 (clock) of sign-off's
capacitance at the median on nets over 20 um, with wire delay from 0.29 to
1.60 of sign-off's at the median by layer.

Fitted values
-------------

Capacitance is fitted by least squares over every net on the global-route
length per layer, with the estimate's own wire from pins to gcell centres held
fixed, since no layer value reaches it. Resistance is fitted on nets over
20 um with every cut of the estimate at sign-off's 20 ohm. Clock nets alone
give Metal4 and Metal5 about 15% more capacitance than the signal nets, but
the estimate takes one value per layer, so the values are those of all nets.

======  ===============  ======  ===============  ======
Layer   C (pF/um)        Ratio   R (kohm/um)      Ratio
======  ===============  ======  ===============  ======
Metal2  1.599E-04        0.95    6.76E-04         0.27
Metal3  1.971E-04        1.08    6.58E-04         0.43
Metal4  2.088E-04        1.25    4.89E-04         0.77
Metal5  1.797E-04        2.10    4.42E-04         0.65
======  ===============  ======  ===============  ======

The spread of the fit on nets over 20 um (model over sign-off, p10 / median /
p90) is 0.82 / 0.98 / 1.25 for capacitance and 0.74 / 1.01 / 1.14 for
resistance. The placement values (``set_wire_rc``) match the sum of sign-off's
capacitance and resistance: signal 2.062E-04 pF/um and 1.889E-03 kohm/um,
clock 1.819E-04 pF/um and 2.533E-03 kohm/um. The fast corner takes 0.7857
of the slow capacitance, as sign-off's corners do.

Setup slack
-----------

The 200 worst setup endpoints by sign-off's SPEF (slack -0.072 to +0.441 ns)
were timed again with each estimate. Difference is estimate minus sign-off:

==================  ========  ======  ======  ======  ======  ======  =====
Top, parasitics     WNS (ns)  Min     p10     Median  p90     Max     Std
==================  ========  ======  ======  ======  ======  ======  =====
Sign-off SPEF       -0.072
Global, platform    +0.141    +0.001  +0.103  +0.222  +0.296  +0.335  0.074
Global, fitted      -0.183    -0.206  -0.120  -0.028  +0.041  +0.147  0.061
Placement           +0.204    +0.276  +0.482  +0.558  +0.623  +0.743  0.057
==================  ========  ======  ======  ======  ======  ======  =====

On the slowest path of ``u_scheduler/cursor_address[6]`` the fitted estimate
adds 0.13 ns over 33 stages of data path, about 4 ps a stage from the short
nets, and 0.23 ns and 0.21 ns to the launch and capture clocks, which cancel.

The tile (sign-off +0.2075 ns; 200 worst from +0.208 to +2.233 ns):

==================  ========  ======  ======  ======  ======  ======  =====
Tile, parasitics    WNS (ns)  Min     p10     Median  p90     Max     Std
==================  ========  ======  ======  ======  ======  ======  =====
Global, platform    -0.019    -0.660  -0.505  -0.227  +0.011  +0.123  0.191
Global, fitted      -0.257    -0.782  -0.626  -0.407  -0.194  -0.017  0.164
Placement           +0.559    -0.076  +0.051  +0.242  +0.463  +0.664  0.157
==================  ========  ======  ======  ======  ======  ======  =====

Proposal
--------

* Source ``flow/common/layer_rc.tcl`` after the platform's ``setRC.tcl`` in
  every stage of the top flow that estimates parasitics (placement repair,
  clock tree, post-tree repair, global route and the ECO round). The tile
  flow keeps the platform's values.
* Lower the top's ``SETUP_SLACK_MARGIN`` from 0.4 to 0.15 ns. With the
  fitted values the estimate is kinder than sign-off on 10% of the worst
  endpoints, by at most 0.147 ns, and harsher at the median by 0.028 ns.

What was not checked
--------------------

* No flow run has used the new values, so their effect on repair, the clock
  tree and route is not known. The fit comes from one routed top, and the
  check on slack uses the same top, so it is not independent.
* The placement values were not timed. The clock tree's balance against
  sign-off's insertion was not compared.
* Hold at the fast corner and the fast values were not compared.
* The short-net excess (gcell quantization) cannot be removed with layer
  values. It is the main part of what remains on the top and all of the
  tile's disagreement.
* The top's clock nets would want about 15% more capacitance on Metal4 and
  Metal5 than the signal nets, which one value per layer cannot give.
