run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
2026-12-20-slice-synth,a73391d,slice,synth,4,0,,,,1566.8,10167,synthesis estimate at SS; TRACKER_ENTRIES 64; 3703 registers
2026-12-20-slice-floorplan,a73391d,slice,floorplan,,,,,,1566.8,10167,core 114.534 x 57.240 um at 56.0%; pin channels 7.859 um
2026-12-20-slice-place,a73391d,slice,place,41.5,0,-11.0,0.099,,1963.2,12223,placed at SS with ideal clocks; 62.2% utilization; 0.2% SLVT; equivalent to RTL
2026-12-20-slice-checks,477f690,slice,place,,,,,,,13473,scan 16 chains of 258 and 259 shift exactly; MBIST clean and 9 planted faults each on its macro; 93 outputs known after reset; 0.3% SLVT
2026-12-20-top-synth,35d8bd0,top,synth,16,0,,,,2486.1,13538,synthesis estimate at SS in capture mode; 5531 registers and clock gates; slices as black boxes
2026-12-20-top-floorplan,35d8bd0,top,floorplan,,,,,,2486.1,13538,die 535.464 x 203.580 um; spine 76.140 um; channels 4.050 um; drop muxes in 8 segments a slice
2026-12-20-top-place,35d8bd0,top,place,92.6,0,8.6,0.090,,5350.6,36962,placed at SS func with ideal clocks; 59% utilization; 27.1% SLVT; trial global route -28.4 ps
2026-12-20-tracker-size,694ac03,slice,synth,,,,,,1806.8,11986,TRACKER_ENTRIES set to 96; 144746 placed cells with the top against 194000
