stage,WNS,TNS,hold,overflow,DRC count,area
synth LANES=8,0.002,,,,,15402.4
synth LANES=8 modules kept,-0.409,,,,,15448.1
synth LANES=4,0.002,,,,,14933.3
place LANES=8,0.036,0.000,-0.013,0,,16742
place LANES=8 register boxes,0.052,0.000,-0.012,0,,16769
