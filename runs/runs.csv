run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
2026-12-20-slice-synth,a73391d,slice,synth,4,0,,,,1566.8,10167,synthesis estimate at SS; TRACKER_ENTRIES 64; 3703 registers
2026-12-20-slice-floorplan,a73391d,slice,floorplan,,,,,,1566.8,10167,core 114.534 x 57.240 um at 56.0%; pin channels 7.859 um
2026-12-20-slice-place,a73391d,slice,place,41.5,0,-11.0,0.099,,1963.2,12223,placed at SS with ideal clocks; 62.2% utilization; 0.2% SLVT; equivalent to RTL
2026-12-20-slice-checks,477f690,slice,place,,,,,,,13473,scan 16 chains of 258 and 259 shift exactly; MBIST clean and 9 planted faults each on its macro; 93 outputs known after reset; 0.3% SLVT
2026-12-20-top-synth,35d8bd0,top,synth,16,0,,,,2486.1,13538,synthesis estimate at SS in capture mode; 5531 registers and clock gates; slices as black boxes
2026-12-20-top-floorplan,35d8bd0,top,floorplan,,,,,,2486.1,13538,die 535.464 x 203.580 um; spine 76.140 um; channels 4.050 um; drop muxes in 8 segments a slice
2026-12-20-top-place,35d8bd0,top,place,92.6,0,8.6,0.090,,5350.6,36962,placed at SS func with ideal clocks; 59% utilization; 27.1% SLVT; trial global route -28.4 ps
2026-12-20-tracker-size,694ac03,slice,synth,,,,,,1806.8,11986,TRACKER_ENTRIES set to 96; 144746 placed cells with the top against 194000
2026-12-20-slice-place-96,45d0652,slice,synth,4,0,,,,1806.8,11986,synthesis estimate at SS; TRACKER_ENTRIES 96; 4143 registers
2026-12-20-slice-place-96,694ac03,slice,place,41.5,0,-10.7,0.098,,,13508,macro backs flush; pin channels 8.593 um; floorplan check failed on data macros 2 and 5
2026-12-20-slice-place-96,45d0652,slice,floorplan,,,,,,1806.8,11986,core 118.206 x 58.860 um at 56.2%; macro backs 1.08 um apart; pin channels 7.945 um
2026-12-20-slice-place-96,45d0652,slice,place,41.6,0,-10.9,0.099,,2202.1,13473,placed at SS with ideal clocks; 62.1% utilization; 0.3% SLVT; floorplan check passes
2026-12-20-slice-route,694ac03,slice,cts,,,,,,,,trial; hold repair capped at 10% of cells stopped after 1364 buffers (RSZ-0060)
2026-12-20-slice-route,694ac03,slice,route,,,,,,,,trial; fill with LVT fillers only stopped on the SLVT rows
2026-12-20-slice-route,45d0652,slice,final,13.4,0,1.7,0,0,2471.3,16570,first routed slice; macros hung on leaf nets; clock slew failed at sign-off
2026-12-20-slice-route,45d0652,slice,final,-21.6,-21.6,3.0,0,0,2561.7,17420,trial; port buffers at all 1684 ports and a 20 ps skew bound
2026-12-20-slice-route,291f303,slice,cts,16.9,0,1.7,,,,,SS and FF; 2879 hold buffers; macros on leaf twins; hold_alu clocked 25 ps early
2026-12-20-slice-route,291f303,slice,groute,16.1,0,1.2,0,,,,no overflow; 143144 um; tightest gcells 100% at the north mouth of the d4 and d5 channel
2026-12-20-slice-route,291f303,slice,route,20.1,0,0.3,,0,,,extracted; 110120 um and 153739 vias on M2 to M6
2026-12-20-slice-route,291f303,slice,final,20.1,0,0.3,0,0,2446.6,16458,ECO found nothing to mend; 65.6% utilization; views and GDS from this database
2026-12-20-slice-signoff,45d0652,slice,signoff,37.8,,3.9,,0,2471.3,16570,fail; no bench named; clock slew 117.7 ps at TT; 4 bare ports; test_mode unread
2026-12-20-slice-signoff,b8f9698,slice,signoff,42.2,,3.5,,0,2448.8,16434,fail; no bench named; hold_alu register 50.2 ps before the mean
2026-12-20-slice-signoff,291f303,slice,signoff,43.2,,4.0,,0,2446.6,16458,fail; no bench named; every layout and timing check passes
2026-12-20-slice-signoff,291f303,slice,signoff,43.2,,4.0,,0,2446.6,16458,fail; top's bench named; gatesim fails on the router skid's assertion
2026-12-20-slice-signoff,291f303,slice,signoff,43.2,,4.0,,0,2446.6,16458,open; gatesim pending; 19.4 mW; IR drop 0.41%; recorded in runs/signoff.csv
2026-12-20-slice-signoff,03f7acf,slice,signoff,43.2,,4.0,,0,2446.6,16458,SIGNOFF PASS; 27 checks passed
2026-12-20-top-scan,7095b3f,top,place,-139.3,-17733.2,12.1,,,5873.6,37916,136 chains of 283 to 291 (1.39%); head segments of 25; 128 lockup latches; scan-top passes on the placed and final netlists
2026-12-20-top-route,7095b3f,top,cts,0,0,5.0,,,7608.5,73691,SS and FF; regions removed before the tree (207 ps of skew with them); 11241 hold buffers; shift and capture hold repaired after
2026-12-20-top-route,7095b3f,top,groute,-108.4,-1479.7,7.3,793,,,,repaired on the global routes from -384.7 ps; tracks over the adjusted capacity only
2026-12-20-top-route,7095b3f,top,route,,,,1081,451754,,,trial; 22129 nets over 30 um kept to M4 to M7
2026-12-20-top-route,7095b3f,top,route,-169.0,-1553.2,6.2,,0,,,extracted; slice halo of 1.0 x 0.54 um and 0.4 um ports cleared 114 violations
2026-12-20-top-route,7095b3f,top,final,-349.5,-1877.8,6.2,793,0,9148.2,81488,ECO without repair_design; misses in the north port strip over u_slice_3; GDS merged with the slice's
2026-12-20-top-route,6481fed,top,flat,-351.6,,0.0,,,,,flat timing with the slices' netlists and SPEF; func mbist capture tap miss setup at SS; shift passes
2026-12-20-top-route,ffebbcd,top,route,-312.9,-141096.5,5.6,,,,,trial; port strips of 4.05 um; -418.1 ps on the global routes after repair
2026-12-20-top-signoff,c293eda,top,signoff,-333.0,,-69.3,,0,9148.2,81488,fail; unfinished when recorded; slack electrical ir equiv rtl fail; drc lvs power grid placement pass; equiv and rtl pass after the scan hold
2026-12-20-top-closure,63bfd59,top,final,-349.5,-1877.8,6.2,,0,9148.2,81488,old flow rebuilt this session with the same figures; basis of the closure run
2026-12-20-top-closure,aff007d,top,place,-10.6,-10.6,14.5,,,,,slice pads its ALU inputs; test_mode and scan_en buffered
2026-12-20-top-closure,aff007d,top,groute,-104.4,-5573.6,0.6,391,,,,hold repaired only where it misses: 17 hold buffers; 390 edges over the adjusted capacity with free tracks
2026-12-20-top-closure,aff007d,top,route,-0.0,0.0,0.6,,0,,,extracted; shift hold -43.6 ps before its ECO
2026-12-20-top-closure,aff007d,top,final,-0.0,0.0,0.6,,0,8864.5,72852,ECO in shift capture and func; 6000 cells SLVT to LVT (27.1%); 8670 hold buffers 19 in the strips
2026-12-20-top-closure,working copy,top,signoff,63.2,,1.8,,,,,--only slack electrical before the threshold swaps: every timing item passes; 3 slew pins and tms port buffer fail
2026-12-20-top-closure,working copy,top,ir,,,,,,,,--only ir before the threshold swaps: VDD 3.51% VSS 4.04% (limit 1.8%)
2026-12-20-top-closure,working copy,top,trial,-300.0,-73210.9,,,322556,,,spine nets over 80 um kept to M4-M7; detailed route stopped at its first iteration's violations
2026-12-20-top-signoff-closed,ab19d5f,top,signoff,34.5,,1.8,,0,,72852,stopped after two hours; 19 checks pass including slack drc lvs; clocks sdc constrained exceptions audits at 4.5 s a port
2026-12-20-top-signoff-closed,5a8688d,top,electrical,,,,,,,72853,--only electrical in a working copy with the same files: tms buffered; 2 pins over the slew limit at 0.3227 ns
2026-12-20-top-signoff-closed,5a8688d,top,ir,,,,,,,72853,--only ir in a working copy with the same files: VDD 3.50% VSS 4.01%
2026-12-20-top-drop,working copy,top,ir,,,,,,,,own analysis of the 5a8688d layout with sign-off's cell power: VDD 3.65% VSS 4.06%; M5 straps carry about 15 mV of VDD's 25.5 mV
2026-12-20-top-drop,1af5385,top,ir,,,,,,,70958,--only ir on layout A: VDD 1.28% VSS 1.25% (limit 1.8%)
2026-12-20-top-correlation,1af5385,top,final,-108.9,-47763.3,5.6,,,,70958,layout A: repair on the global routes taken back (-455.1 to -413.1 ps)
2026-12-20-top-correlation,working copy,top,trial,,,,,,,,B: estimates 1.45 times the wire; placement's design repair found 35139 slew violations and put in 247854 buffers; stopped
2026-12-20-top-correlation,2c004b1,top,final,-22.4,-69.8,0.5,,,,88364,C: few-cell repair on the global routes; SLVT 51.8% with none swapped back
2026-12-20-top-correlation,4648277,top,final,-46.3,-467.5,1.1,,,,86466,H: scan taps from the nearest driver; threshold recovery behind the repairs swapped none
2026-12-20-top-correlation,1e1789a,top,final,-20.5,-134.2,0.6,,,,88794,I: scan taps from the first net within 40 um of the flop; recovery ahead of the repairs
2026-12-20-top-correlation,242b9bf,top,groute,-77.8,-3563.1,-1.9,,,,,K: global route after the few-cell repair; first -366.1
2026-12-20-top-correlation,242b9bf,top,route,-0.0,0.0,-1.7,,,,,K: detailed route
2026-12-20-top-correlation,242b9bf,top,final,-0.0,0.0,0.2,,,,87974,K: SLVT of the top 51.5% to 27.6% (21000 swapped); the layout that sign-off judges
2026-12-20-top-correlation,working copy,top,trial,-549.0,-598.0,,,,,,scan taps tried on C's tree database: SI pins moved onto their trees' roots
2026-12-20-top-signoff-final,759c96b,slice,signoff,42.6,,3.7,,0,,16549,whole run on the final tree: SIGNOFF PASS 28 checks
2026-12-20-top-signoff-final,759c96b,top,signoff,0.0,,2.9,,0,,88047,every check but the four audits: SIGNOFF PARTIAL 23 pass; ir VDD 2.49% VSS 2.43% and one slew pin 0.363 ns open
2026-12-20-top-signoff-final,759c96b,top,audits,,,,,,,88047,clocks sdc constrained exceptions run stopped after two and a half hours without a verdict
2026-12-21-top-drop-slices,759c96b,top,ir,,,,,,,88047,make ir-top with each slice's current along its pins: VDD 1.53% VSS 1.67%; sign-off's solver 2.49% and 2.43% at the slices' centres
2026-12-21-release-1.0,e5e7943,slice,signoff,42.6,,3.7,,0,2476.6,16549,make signoff from a clean clone: SIGNOFF PASS 29 checks
2026-12-21-release-1.0,e5e7943,top,signoff,0.0,,2.9,,0,10787.1,88047,SIGNOFF PARTIAL 25 passed; ir open as the command's limit; four audits not run; worst slew 0.208 ns; every own check passed
2026-12-21-release-1.0,e5e7943,top,audits,,,,,,,88047,whole configuration tried again with sign-off 1.6d: stopped after 51 minutes at some 600 lines a minute a mode (about seven hours in all)
2026-12-21-top-hold-cells,e5e7943,top,cts,-0.0,0.0,6.0,,,,,tree stage of the release flow: 7565 hold cells; trials of the tree builder's options there raised them (up to 9375)
2026-12-21-top-hold-cells,working copy,top,final,-0.6,-0.6,2.9,,,,85742,hold delay once at each return-stream input's fork; 6672 hold cells; not landed
2026-12-21-top-gap-trials,working copy,top,groute,-364.8,-238540.7,-3.3,,,,,signal estimates from the layout tool's own values: placement -416.5 ps; first global route as the base's; stopped in routing
2026-12-21-top-gap-trials,working copy,top,groute,-371.6,-149645.2,-8.4,,,,,drop bands 12.0 um: first overflow 576619 tracks against 648742; after repair -186.1 ps; stopped after the global-route stage
2026-12-21-release-1.0,e5e7943,top,audits,,,,,,,88047,make -j5 audit-top: clocks passes in every mode; sdc constrained and exceptions fail only their items that judge across modes (one mode a copy)
2026-12-21-release-1.0,e5e7943,top,early,,,,,,,88047,make early-final-top on the routed DEF: sdc 48 constrained 40 exceptions 3 items passed in every mode with ideal clocks
2026-12-21-release-1.0,e5e7943,top,ir,,,,,,,88047,sign-off's ir alone with a segmented slice abstract: VDD 1.41% VSS 1.38%; the slices counted 0 W (no slice run in that build) so it shows the top's own drop only
2026-12-21-release-1.1,2dec6cf,slice,signoff,42.6,,3.7,,0,2476.6,16549,make signoff from a clean clone: SIGNOFF PASS 29 checks; same final DEF as release 1.0
2026-12-21-release-1.1,2dec6cf,top,signoff,0.0,,2.9,,0,10787.1,88047,SIGNOFF PARTIAL 26 passed none failed; ir 1.50% VDD 1.52% VSS with the slice's supply shapes in pieces; four audits not run; every own check passed
2026-12-21-top-setup-estimate,working copy,top,groute,-469.7,-345335.2,-5.9,698590,,,,layer plan: 2250 nets spanning 60 um or more kept to M4-M7; after repair -292.0 ps; not carried on
2026-12-21-top-setup-estimate,working copy,top,groute,-182.0,-28593.1,-26.0,423316,,,,setup repair on wires x1.3 R x1.45 C ahead of routing: placement -143.8 ps; after repair -330.1 ps at the idle register
2026-12-21-top-setup-estimate,working copy,top,final,-0.0,0.0,1.0,,0,,73898,with late taps and the longer wires for changed nets on the global routes: one tap from 155 um left a 382.7 ps slew
2026-12-21-top-setup-estimate,b30a118,top,groute,-167.1,-37677.5,-22.9,423676,,,,first global route of the flow; -40.6 ps (total -375.1) after repair; 111 late taps
2026-12-21-top-setup-estimate,b30a118,top,final,-0.0,0.0,0.8,,0,,73882,routed top: 36284 setup and 3779 design repair buffers; sign-off slack 99 of 99 and electrical 31 of 31 on this DEF
2026-12-21-top-setup-estimate,working copy,top,final,-0.0,0.0,0.3,,0,,76617,the flow with forks padded at the return-stream inputs: 5121 hold cells but 42936 setup repair buffers; not landed
2026-12-21-release-1.2,a2fb9e8,slice,signoff,42.6,,3.7,,0,2476.6,16549,make signoff from a clean clone: SIGNOFF PASS 29 checks; same final DEF as releases 1.0 and 1.1
2026-12-21-release-1.2,a2fb9e8,top,signoff,0.0,,1.9,,0,7504.4,73882,SIGNOFF PARTIAL 25 passed none failed; record written (--record); ir 1.49% VDD 1.32% VSS; 219.8 mW; four audits not run; every own check passed
2026-12-21-release-1.2,b30a118,top,audits,,,,,,,73882,make -j5 audit-top on the same DEF: clocks passes in every mode; sdc constrained and exceptions fail only their items that judge across modes
2026-12-21-release-1.2,b30a118,top,early,,,,,,,73882,make early-final-top on the same DEF: sdc 48 constrained 40 exceptions 3 items passed in every mode with ideal clocks
2026-12-21-top-hold-forks,working copy,top,final,-0.0,0.0,-0.0,,0,,79475,T: hold repair behind the tree pads only ends that miss; the repair on the global routes kept a buffering step (8796 buffers in); 43847 setup buffers
2026-12-21-top-hold-forks,working copy,top,final,-0.0,0.0,0.5,,0,,79705,T with the global routes' first setup repair left out: -213.1 ps after the repair once routed again; 44148 setup buffers
2026-12-21-top-hold-forks,working copy,top,final,-0.0,0.0,0.2,,0,,73863,S: the repair on the global routes sizes cells only; that stage ends at -13.8 ps (total -39.2)
2026-12-21-top-hold-forks,working copy,top,final,-0.0,0.0,0.4,,0,,72547,T and S: 7186 hold cells; 36658 setup buffers
2026-12-21-top-hold-forks,0ed9008,top,final,-0.0,0.0,1.8,,0,,70113,T S and forks (the flow): 2381 fork cells and 2773 hold cells against 8710; 36182 setup buffers; global routes end at -22.9 ps (total -44.0); final DEF 14530abccba8b164
2026-12-21-top-audit-retry,f6ab12e,top,signoff,0.0,,1.9,,0,7504.4,73882,run A: the whole configuration in 3 h 25 min; clocks sdc constrained exceptions routing levels goals pass; SIGNOFF FAIL on record alone (4 figures never recorded)
2026-12-21-top-audit-retry,0ed9008,top,signoff,0.0,,1.6,,0,7380.4,70113,run B: the whole configuration with --record in 3 h: SIGNOFF PASS 29 checks; ir 1.46% VDD 1.27% VSS; 219.8 mW; slice SIGNOFF PASS in the same copy
2026-12-21-extraction,15a7664,top,final,-0.0,0.0,1.7,,0,,70113,layout of 0ed9008 (DEF 14530abccba8b164): the router's extraction gives a median 9% more capacitance than sign-off's (M2 +14%); models from the kit-rule extraction pass the hand-off check at SS TT FF; flat timing on it -0.0/+1.7 ps
2026-12-21-extraction,working copy,top,final,-0.0,0.0,3.1,,0,,68291,trial: the slice's views from the kit-rule extraction and the top laid out against them; flat timing misses (setup -0.4 ps SS, hold -0.6 ps FF)
2026-12-21-release-1.3,6a5ea96,slice,signoff,42.6,,3.7,,0,2476.6,16549,release run from a clean clone: SIGNOFF PASS 29 checks; record 16 of 16 compared
2026-12-21-release-1.3,6a5ea96,top,signoff,0.0,,1.6,,0,7380.4,70113,release run from a clean clone in 2 h 40 min: SIGNOFF PASS 30 checks; record 17 of 17 compared; ir 1.46% VDD 1.275% VSS; 219.8 mW; handoff-check and handoff-sdc-check pass
