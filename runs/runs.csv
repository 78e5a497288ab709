stage,WNS,TNS,hold,overflow,DRC count,area
synth LANES=8,0.002,,,,,15402.4
synth LANES=8 modules kept,-0.409,,,,,15448.1
synth LANES=4,0.002,,,,,14933.3
place LANES=8,0.036,0.000,-0.013,0,,16742
place LANES=8 register boxes,0.052,0.000,-0.012,0,,16769
groute LANES=8 scan pins on one spot,,,,,,
route LANES=8 stacked memories,,,,0,3,
place LANES=8 memories apart,0.054,0.000,-0.011,0,,16768
cts LANES=8 trunk,0.003,0.000,0.014,,,17229
groute LANES=8 both modes,0.009,0.000,0.015,0,,17364
route LANES=8,0.015,0.000,0.013,0,0,17364
signoff LANES=8,-0.349,-12.020,0.012,0,0,17364
signoff timing LANES=8 resets held in shift,0.041,0.000,0.012,0,0,17364
signoff whole LANES=8,0.041,0.000,0.012,0,0,17364
route chains along the tree 3 ps margin,0.021,0.000,0.007,0,0,17060
route hold ends above the margin left alone,0.027,0.000,0.004,0,0,17038
route spare cells,0.026,0.000,0.003,0,0,17130
route 4.4 ps hold margin,0.027,0.000,0.004,0,0,17076
eco trial without global-route hold repair,0.028,0.000,-0.003,0,0,17076
eco 1.1 on the spare cells (sign-off),0.059,0.000,0.004,0,0,17076
release 1.1 (e70a02a), fresh clone,0.059,0.000,0.004,0,0,17076
grade 833 ps trial groute,-0.039,-21.084,0.005,0,,
grade 833 ps groute scan_en bound,0.011,0.000,0.005,0,,
grade 833 ps route,0.015,0.000,0.004,0,0,
grade 833 ps signoff slack first route,0.021,0.000,-0.002,0,0,
grade 833 ps signoff slack hold at FF alone,0.024,0.000,0.004,0,0,
grade 833 ps route scan pins fixed,0.023,0.000,0.005,0,0,
release 2.0 (23ccbaf) fresh clone,0.024,0.000,0.004,0,0,
2.1 833 ps signoff slack run 7 (memory taps on the trunk),0.021,0.000,0.001,0,0,
2.1 833 ps route run 13 (memory branch; leaf reach 30 um),0.0185,0.000,0.0053,0,0,17230.3
3.0 synth flat,-0.017,,,,,15100.8
3.0 synth modules kept,-0.375,,,,,15104.7
3.0 trial place on the 2.2 netlist in a 215.46 x 143.64 um core,,,,,,
3.0 place,0.0081,0.000,-0.0117,,,
3.0 cts (target 261.3 ps),0.0073,0.000,0.0046,,,
3.0 route (flow figures),0.0137,0.000,0.0049,0,0,16638.0
3.0 signoff first run (hold margin 4.4 ps),0.0180,0.000,-0.0002,0,0,
3.0 signoff after the hold stages at 6.0 ps,0.0180,0.000,0.0040,0,0,
3.0 signoff slack after sign-off parasitics in the post-route stages (hold margin 2.5 ps),0.0185,0.000,0.0051,,,
3.0 closure route (flow figures; interlock removed, gates parked, target 263.0 ps),0.0121,0.000,0.0023,0,0,
3.0 closure signoff --record (run so_c1),0.0230,0.000,0.0039,0,0,
3.0 status crossing route (flow figures; margin 2.5 ps; hold-margin check failed at 8.31 ps on the router's extraction),0.0215,0.000,-0.0027,0,0,
3.0 status crossing signoff --record (run so_c2; hold stages' margin 4.5 ps),0.0267,0.000,0.0041,0,0,
