run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,record
t01,vtx_tile,synthesis,,,,,,248403,t01_first_synthesis.rst
t02,vtx_tile,placement,-2.79,-98.2,,,,,t02_tile_first_placement.rst
t03,vtx_tile,placement (scan_en free in the flow SDC),,,,,,,t02_tile_first_placement.rst
t04,vtx_tile,placement,0.03,0.00,0.08,,,274971,t04_tile_placement.rst
t05,vtx_tile,detailed route (stopped),0.03,0.00,0.08,0,90,,t05_tile_route_attempt.rst
p01,vtx_top,global route (west end at 50%),,,,1019,,,p01_top_outline.rst
p02,vtx_top,placement (no fences),-5.6,,,,,,p01_top_outline.rst
p03,vtx_top,global route (single-cut stacks over the SRAMs),,,,about 200,,,p01_top_outline.rst
p04,vtx_top,placement,-0.106,-0.23,-0.45 (ideal clocks; not repaired),232,,2439311,p04_top_placement.rst
p05,vtx_top,global route (detailed route stopped),-0.19,-1.39,-0.09,0,,,p05_top_first_layout.rst
t06,vtx_tile,GDS and full sign-off,-0.061,-0.062,0.050,0,0,,t06_tile_first_layout.rst
t07,vtx_tile,GDS and full sign-off,0.060,0.000,0.075,0,0,304877,t07_tile_signoff.rst
p06,vtx_top,placement (scan ports behind their buffers),-0.02,-0.04,,,,,p06_top_scan_ports.rst
t08,vtx_tile,GDS and full sign-off (lock-up latches),0.208,0.000,0.079,0,0,305472,t08_tile_lockup_latches.rst
p07,vtx_top,placement (new outline),-0.011,-0.05,-0.45 (ideal clocks; not repaired),,,,p08_top_first_detailed_route.rst
p08,vtx_top,detailed route (stopped at 1 marker),-0.33 (flow SDC at global route),,0.059,0,1,,p08_top_first_detailed_route.rst
p09,vtx_top,GDS and full sign-off,-0.898,-13.57,-0.037,0,0,,p09_top_first_signoff.rst
p10,vtx_top,GDS and full sign-off,-1.274,-48.54,-0.007,0,0,345790,p10_top_signoff.rst
r01,both,make signoff from a clean checkout,-1.274,-48.54,-0.007,0,0,345788,r01_make_signoff.rst
p11,vtx_top,GDS and full sign-off (one-hot FIFO pointers; clock trunk),-0.300,-9.93,0.042,0,0,328141,p11_top_one_hot_and_trunk.rst
p12,vtx_top,GDS and full sign-off (setup margin 0.4 ns),-0.349,-2.09,0.015,0,0,328029,p12_top_margin_and_eco.rst
p12e,vtx_top,ECO round on p12 and full sign-off,-0.072,-0.12,0.016,0,0,329170,p12_top_margin_and_eco.rst
c01,vtx_top,parasitic correlation of p12e (no layout),,,,,,,c01_parasitic_correlation.rst
p13,vtx_top,global route (closure changes with the platform RC),,,,,,,p14_top_closure_trial.rst
p14,vtx_top,GDS (fitted RC; margin 0.15 ns; corridor clock tap),-0.065,,0.058,0,0,,p14_top_closure_trial.rst
e14,vtx_top,ECO round on p14 and partial sign-off,-0.017,-0.017,0.064,0,0,,p14_top_closure_trial.rst
d1,vtx_tile,GDS and full sign-off (input diodes),0.297,0,0.079,0,0,,p14_top_closure_trial.rst
r02,both,make signoff from a clean checkout of d5a7625 (top failed only on a stale pending row),0.084,0,0.047,0,0,326418,r03_release.rst
r03,both,make signoff from a clean checkout of 5bfd5f1; release 1.0,0.084,0,0.047,0,0,326418,r03_release.rst
p15,vtx_top,trial in the working build: tile views from the hand-off writer; top flow and ECO round with trunk shift; strict antenna deck,,,,,,,r06_release.rst
r04,both,make signoff from a clean checkout of 8034ae2 (tile failed electrical; flat timing failed at tile 0's west edge),0.088,0,0.040,0,0,326543,r06_release.rst
r06,both,make signoff from a clean checkout of ec43ceb then of 0ee4e8c on its build; release 1.1,0.067,0,0.057,0,0,326734,r06_release.rst
r07,both,make signoff from a clean checkout of ad08dfe (release 1.1's flow); reproduces r06,0.067,0,0.057,0,0,326734,m04_match_eco.rst
m01,vtx_top,release 1.2 ECO trial: whole cone copied (setup -1.207 ns; one load over 300 fF),-1.207,-3.712,0.061,0,0,347750,m04_match_eco.rst
m02,vtx_top,release 1.2 ECO trial: cone held between the SRAMs; stopped in detailed routing (13183 violations),,,,,,,m04_match_eco.rst
m03,vtx_top,release 1.2 ECO trial: input buffers held and repair at global route (setup -0.576 ns),-0.576,-0.766,,0,0,,m04_match_eco.rst
m04,vtx_top,release 1.2 ECO trial: cone cut at nets found in the database; signs off but for the record row,0.067,0,0.057,0,0,327210,m04_match_eco.rst
r08,all,"make signoff from a clean checkout of 8b3d3e7; release 1.2 (tile, release 1.1 top, ECO top)",0.067,0,0.057,0,0,327209,r08_release.rst
w01,vtx_tile,release 1.3 trial: tree of buf_2/4/8 with a buf_8 root on r08's placement; sign-off power 23.253 mW,0.294,0,0.071,0,0,294504,w05_power.rst
w02,vtx_tile,release 1.3 trial: tree of buf_2/4 with a buf_8 root; 22.543 mW but clock slew 119 ps and skew 0.488 ns,0.025,0,0.068,0,0,,w05_power.rst
w03,vtx_top,release 1.3 trial: top tree list with release 1.2's tile views; stopped in detailed routing,,,,,,,w05_power.rst
w04,vtx_top,release 1.3 trial: top tree list with w01's views; rebuffer chain of 30 cells; stopped in detailed routing,,,,,,,w05_power.rst
w05,vtx_top,release 1.3 trial: rebuffer chains removed after the tree; global route 0.00 ns; stopped in the ECO round,,,,,,,w05_power.rst
w06,vtx_tile,release 1.3 trial: RECOVER_POWER 100; stopped at global route with STA-0103,,,,,,,w05_power.rst
r09,all,make signoff from a clean checkout of 0cbc4a5; release 1.3 (tile 23.253 mW; block 123.373 mW),0.213,0,0.059,0,0,311335,r09_release.rst
m01,all,release 1.3 (r09) timed at 6.666 ns with sign-off's extraction; tile -0.310 (12 endpoints); top -0.391 (161 endpoints),-0.391,-30.93,0.059,,,,m01_150_measure.rst
v01,vtx_tile,150 MHz trial: flow at 6.666 ns only; stopped before the top,0.109,0,,,,,v01_150_trials.rst
v01t,vtx_top,150 MHz trial: SRAMs 0.25 ns early with release 1.3's tile views; rebuffer chain of 22 cells; stopped at global route,-1.060,-8.96,0.08,,,,v01_150_trials.rst
v02,all,150 MHz trial: decoded read index and registered word decodes and result lanes; tile -0.305; top one miss between tiles' scan pins,-0.105,-0.105,0.042,,,,v01_150_trials.rst
v03t,vtx_tile,150 MHz trial: repair margin 0.35 ns and input diodes after detailed placement with the decoded index; lane registers out of reach,0.088,0,,,,,v01_150_trials.rst
pbD,vtx_tile,150 MHz trial: as v03t without the decoder; lane registers and diodes pass; 25.441 mW at 150 MHz; wns from the path class script before its fix (sign-off +0.187),0.047,0,,,,,v01_150_trials.rst
r10,all,make signoff from a clean checkout of edd28bb; release 1.4; four sign-offs pass; flat timing own check fails (tile 25.441 / 23.328 mW; block 136.418 / 125.086 mW at 150 / 137.5 MHz),0.111,0,0.014,0,0,317683,r10_release.rst
r11,all,make signoff from a clean checkout of c7c5443; release 1.4.1; tile views by edge rate; four sign-offs and every own check pass; tile edges within 0.0176 ns of flat (tile 25.441 / 23.328 mW; block 136.412 / 125.080 mW at 150 / 137.5 MHz),0.222,0,0.061,0,0,317694,r11_release.rst
r12,all,"make signoff from a clean checkout of c7c5443 with --record; release 1.4.1 built again for runs/signoff.csv; four sign-offs and every own check pass; every figure of r11 repeated (tile 25.441 / 23.328 mW; block 136.412 / 125.080 mW at 150 / 137.5 MHz)",0.222,0,0.061,0,0,317694,r12_record.rst
