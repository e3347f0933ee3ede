run,level,commit,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),routing overflow,DRC markers,area (um2),record
synthesis 1,cfr,5eebc9f,synthesis,+0.18 (layout estimate); -1.09 (no repair buffers),-186 (no repair buffers),not timed,,,1803048 (cells and macros),runs/synthesis.rst
placement stand-in,cfr,7e1578a,global route,+1.00,0,,0,,,runs/floorplan.rst
placement real first,cfr,7e1578a,global route,+0.12,0,,0,,,runs/floorplan.rst
placement real final,cfr,9da8d28,global route,+0.29 (placement); +0.83 (after stock tree and global route),0,-0.69 before the tree; met after,0,,,runs/floorplan.rst
routing run 1,cfr,5f26e24,GDS,+0.477,0,+0.020,0,0 (router),1966685,runs/routing.rst
routing run 2,cfr,5f26e24,GDS,+0.471,0,+0.062,0,0 (router),1966930,runs/routing.rst
routing run 6,cfr,5f26e24,GDS,+0.379 (flow -0.12),-5.6 (flow),+0.079,0,0 (router),1979126,runs/routing.rst
routing run 7,cfr,897366d,GDS,+0.432,0,+0.081,0,0 (router),1979126,runs/routing.rst
routing run 8,cfr,897366d,GDS,+0.400,0,+0.054,0,0 (router; main DRC deck clean),1972297,runs/routing.rst
signoff run 4,cfr,fdef092,GDS and whole sign-off,+0.400,0,+0.054,0,0 (router); 0 (DRC main deck),1972297,runs/signoff.rst
eco and signoff run 5,cfr,a6f3c8a,GDS after trunk ECO and whole sign-off,+0.398,0,+0.054,0,0 (router); 0 (DRC main deck),1972297,runs/eco.rst and runs/signoff.rst
signoff run 6 (release 1.0),cfr,e1d8da5,GDS after trunk ECO and whole sign-off from a fresh clone,+0.408,0,+0.080,0,0 (router); 0 (DRC main deck),1978669,runs/signoff.rst
drc extra rules run 5 layout,cfr,a6f3c8a,DRC extra rules (--only drc),,,,,0 markers in 290 rules; LU.c and LU.c1 not finished (time-out),,runs/drc_extra.rst
drc extra rules run 6 layout,cfr,e1d8da5,DRC extra rules (--only drc),,,,,0 markers in 290 rules; LU.c and LU.c1 not finished (time-out),,runs/drc_extra.rst
drc density run 6 layout,cfr,e1d8da5,DRC density rules (--only drc),,,,,density minima missed on Activ and Metal1 to TopMetal2 (no metal fill),,runs/drc_extra.rst
signoff run 7 attempt 1 (release 1.1),cfr,1b8b8e6,whole sign-off from a fresh clone; stopped at the own trunk check,+0.307,0,+0.056,62 tracks on 40 edges (derated capacity; free tracks),0 (router); 0 (DRC main deck),1923141,runs/signoff.rst
signoff run 7 attempt 2 (release 1.1),cfr,dc979a5,whole sign-off from a fresh clone; stopped at the own clock slew check,,,,,0 (router); 0 (DRC main deck),,runs/signoff.rst
signoff run 7 (release 1.1),cfr,a9fef28,GDS after trunk ECO and whole sign-off from a fresh clone; own checks and views,+0.436,0,+0.072,150 tracks on 41 edges (derated capacity; free tracks),0 (router); 0 (DRC main deck),1924883,runs/signoff.rst
drc extra rules run 6 layout second run,cfr,e1d8da5,DRC extra rules (--only drc) with a 5.5-hour time-out; finished,,,,,0 markers in all 862 rules in 10668 s; LU.c and LU.c1 finished in 10329 s,,runs/drc_extra.rst
drc extra rules release 1.1 layouts,cfr,1b8b8e6 dc979a5 a9fef28,DRC extra rules (--only drc),,,,,0 markers in all 862 rules on each of the three layouts (26 to 27 minutes),,runs/drc_extra.rst
power attempt 3,cfr,74b106e,GDS after trunk ECO and whole sign-off in the working build (57.30 mW),+0.201,0,+0.052,,0 (router); 0 (DRC main deck),,runs/power.rst
power attempt 5,cfr,uncommitted (1c8ca49 without the nesting rule),GDS after trunk ECO and whole sign-off in the working build (55.75 mW),+0.453,0,+0.030,,0 (router); 0 (DRC main deck),,runs/power.rst
signoff run 8 (release 1.2),cfr,1c8ca49,GDS after trunk ECO and whole sign-off from a fresh clone; own checks and views; --release (55.59 mW),+0.342,0,+0.063,134 tracks on 29 edges (derated capacity; free tracks),0 (router); 0 (DRC main deck),1933873,runs/signoff.rst
drc extra rules release 1.2 layout,cfr,1c8ca49,DRC extra rules (--only drc),,,,,0 markers in all rules of the main deck and extra rules in 3428 s at -j 2 on a loaded machine,,runs/drc_extra.rst
spares build 1,cfr,uncommitted (spares and gate copies),GDS after trunk ECO; sign-off slack and electrical in the working build (slew 0.818 ns on a register's output net),+0.694,0,+0.048,,0 (router),,runs/signoff.rst
spares build 2,cfr,uncommitted (build 1 and a 10% slew margin),GDS after trunk ECO; sign-off electrical failed (slew 0.949 ns); register clocks 0.311 ns apart,,,,,0 (router),,runs/routing.rst
spares build 3,cfr,uncommitted (build 2 and bay buffers),GDS after trunk ECO; sign-off electrical failed (slew 0.897 ns behind a hold delay cell); register clocks 0.253 ns apart,,,,,0 (router),,runs/routing.rst
spares build 4,cfr,uncommitted (build 3 and slew repair after the hold repair),GDS after trunk ECO; sign-off slack electrical clocks passed,+0.516,0,+0.064,,0 (router),,runs/signoff.rst
signoff run 9 (release 1.3),cfr,f7625c7,GDS after trunk ECO and whole sign-off from a fresh clone; own checks and views (55.72 mW),+0.516,0,+0.064,135 tracks on 27 edges (derated capacity; free tracks),0 (router); 0 (DRC main deck),1950384,runs/signoff.rst
signoff run 10 (release 1.4),cfr,9be675f,metal-only ECO on the release 1.3 base built from f7625c7; whole sign-off from a fresh clone with base layers pins and outline frozen; own checks views cross equivalence and mask comparison (55.73 mW),+0.515,0,+0.064,as the base (no global routing in the ECO),0 (router); 0 (DRC main deck),1950384,runs/signoff.rst
signoff run 11 (release 1.4 after the product constants moved),cfr,d6970b5,metal-only ECO on the release 1.3 base (kept); whole sign-off in the working build; own checks views cross equivalence and mask comparison (55.73 mW),+0.515,0,+0.064,as the base (no global routing in the ECO),0 (router); 0 (DRC main deck),1950384,runs/signoff.rst
bench cfr2l,cfr2l,27f5798,locked testbench on the two-lane RTL (7325 cycles; late run fails on the one-lane saturate vector),,,,,,,runs/cfr2l.rst
synthesis cfr2l,cfr2l,b80abeb,synthesis (42371 logic cells 7159 registers),,,,,,1933923 (cells and macros),runs/synthesis.rst
placement cfr2l free,cfr2l,uncommitted (no lane regions),global route,+0.24 (placement estimate),0,,84 (congestion sum),,,runs/cfr2l.rst
placement cfr2l base 1,cfr2l,uncommitted (lane regions of registers and named cells at 55%),global route failed,,,,52732 (congestion sum),,,runs/cfr2l.rst
placement cfr2l l70,cfr2l,uncommitted (the same at 70%),global route failed,+0.05 (placement estimate),0,,61550 (congestion sum),,,runs/cfr2l.rst
placement cfr2l cone70,cfr2l,uncommitted (lane regions with fan-in cones at 70%),global route failed,,,,7199 (congestion sum),,,runs/cfr2l.rst
placement cfr2l cone60,cfr2l,uncommitted (the same at 60%),detailed route with 149 violations (stopped),-0.18 (placement estimate),-2.55,,4454 (congestion sum),,,runs/cfr2l.rst
placement cfr2l gap80,cfr2l,uncommitted (regions half a channel off the polar pair),global route,+0.06 (placement estimate),0,,21 (congestion sum),,,runs/cfr2l.rst
cfr2l run 1 (first full pass),cfr2l,0f8a37f,GDS after trunk ECO and whole sign-off: FAIL clocks (typical clock slew 215 ps) gatesim record,+0.459,0,+0.041,0,0 (router); 0 (DRC main deck),2153140,runs/cfr2l.rst
cfr2l run 2,cfr2l,102ad86,GDS and whole sign-off with own checks and views: FAIL clocks (port skew 0.559 ns); own clock slew and spread miss,+0.326,0,+0.046,0,0 (router); 0 (DRC main deck),2156252,runs/cfr2l.rst
cfr2l run 3,cfr2l,06a35ba,GDS and whole sign-off: FAIL clocks (typical clock slew 159 ps) electrical (slew 0.927 ns); own clock slew and spread miss,+0.289,0,+0.069,0,0 (router); 0 (DRC main deck),2154463,runs/cfr2l.rst
cfr2l run 4 (first full pass of record),cfr2l,ceac6cb,GDS and whole sign-off: OPEN (every miss pending); own checks: spread 0.305 ns and 4 tapered trunk pieces miss,+0.367,0,+0.067,0,0 (router); 0 (DRC main deck),2157237,runs/cfr2l.rst
signoff run 12 (both levels from a fresh clone),cfr,05231d4,release 1.4 from the base and change list (SIGNOFF PASS) then cfr2l from the tree (SIGNOFF OPEN); 43 minutes on 13 cores,+0.515,0,+0.064,as the base (no global routing in the ECO),0 (router); 0 (DRC main deck),1950384,runs/signoff.rst
signoff run 12 (both levels from a fresh clone),cfr2l,05231d4,GDS and whole sign-off: OPEN; DEF equal to run 4's,+0.367,0,+0.067,6 tracks (derated capacity); 0 (router),0 (router); 0 (DRC main deck),2157237,runs/cfr2l.rst
cfr2l run 5 (closure),cfr2l,fc3eac7,GDS and whole sign-off: PASS with --record (29 checks); every own check passes (trunk 0 pieces outside the rule; spread 0.233 ns),+0.576,0,+0.044,0 (global route before detailed routing),0 (router); 0 (DRC main deck); 0 (extra rules),2150318,runs/cfr2l.rst
signoff run 13 (release 2.0; both levels from a fresh clone),cfr,aac262b,release 1.4 from the base and change list with the vector-folder bench (SIGNOFF PASS; frozen 0 changes); 51 minutes for both levels,+0.515,0,+0.064,as the base (no global routing in the ECO),0 (router); 0 (DRC main deck),1950384,runs/signoff.rst
signoff run 13 (release 2.0; both levels from a fresh clone),cfr2l,aac262b,GDS and whole sign-off PASS (30 checks; record compared); --record and --release; DEF and GDS as release_2.0.sha256,+0.576,0,+0.044,0 (global route before detailed routing),0 (router); 0 (DRC main deck),2150318,runs/signoff.rst
signoff run 14 (release hashes in the make; both levels from a fresh clone),cfr,6092f8b,release 1.4 from the base and change list (SIGNOFF PASS; frozen 0 changes; ECO DEF MD5 as run 10); 50 minutes for both levels,+0.515,0,+0.064,as the base (no global routing in the ECO),0 (router); 0 (DRC main deck),1950384,runs/signoff.rst
signoff run 14 (release hashes in the make; both levels from a fresh clone),cfr2l,6092f8b,GDS and whole sign-off PASS (30 checks; record compared); DEF and GDS checked by make against release_2.0.sha256,+0.576,0,+0.044,0 (global route before detailed routing),0 (router); 0 (DRC main deck),2150318,runs/signoff.rst
signoff run 15 (hand-off 1.4.1 and 2.0.1; both levels from a fresh clone),cfr,1dd531e,release 1.4 from the base and change list (SIGNOFF PASS; frozen 0 changes; ECO DEF MD5 as run 10; DEF and GDS checked by make against release_1.4.sha256; six views within tolerance of flat timing); 59 minutes for both levels,+0.515,0,+0.064,as the base (no global routing in the ECO),0 (router); 0 (DRC main deck),1950384,runs/signoff.rst
signoff run 15 (hand-off 1.4.1 and 2.0.1; both levels from a fresh clone),cfr2l,1dd531e,GDS and whole sign-off PASS (30 checks); DEF and GDS checked by make against release_2.0.sha256; six views within tolerance of flat timing,+0.576,0,+0.044,0 (global route before detailed routing),0 (router); 0 (DRC main deck),2150318,runs/signoff.rst
cfr1k run 1 (first pass),cfr1k,bb1e139 with the upper reserve of abde6f8,GDS and whole sign-off: FAIL on record alone (29 passed); core spread 0.303 ns over 0.28; 56.51 mW,+0.414,0,+0.060,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1913886,runs/cfr1k.rst
cfr1k run 2,cfr1k,5e37239,GDS and whole sign-off: PASS with --record (29 checks); lane spread 0.1515 ns over 0.15 and the reset check's RTL assertion fail; 55.64 mW,+0.527,0,+0.069,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1904658,runs/cfr1k.rst
signoff run 16 (before and after the first shared RTL edit for cfr1k; working build),cfr,d03df2b and 508394b,SIGNOFF FAIL on lock alone before the newly locked cfr1k limits were in the tree; SIGNOFF PASS after (31 checks); DEF and GDS checked by make against release_1.4.sha256 both times,+0.515,0,+0.064,as the base (no global routing in the ECO),0 (router); 0 (DRC main deck),1950384,runs/signoff.rst
signoff run 16 (before and after the first shared RTL edit for cfr1k; working build),cfr2l,d03df2b and 508394b,release 2.0 built from aac262b; SIGNOFF FAIL on lock alone before; SIGNOFF PASS after (30 checks); DEF and GDS checked by make against release_2.0.sha256 both times,+0.576,0,+0.044,0 (global route before detailed routing),0 (router); 0 (DRC main deck),2150318,runs/signoff.rst
signoff run 17 (release 3.0; three levels from a fresh clone),cfr,a824104,release 1.4 from the base and change list (SIGNOFF PASS; frozen 0 changes; ECO DEF MD5 as run 10; DEF and GDS checked by make against release_1.4.sha256; hand-off 1.4.2 views within tolerance of flat timing),+0.515,0,+0.064,as the base (no global routing in the ECO),0 (router); 0 (DRC main deck),1950384,runs/signoff.rst
signoff run 17 (release 3.0; three levels from a fresh clone),cfr2l,a824104,release 2.0 built from aac262b (SIGNOFF PASS 30 checks; DEF and GDS checked by make against release_2.0.sha256; hand-off 2.0.2 views within tolerance of flat timing),+0.576,0,+0.044,0 (global route before detailed routing),0 (router); 0 (DRC main deck),2150318,runs/signoff.rst
signoff run 17 (release 3.0; three levels from a fresh clone),cfr1k,a824104,GDS and whole sign-off PASS (30 checks; record compared); DEF and GDS checked by make against release_3.0.sha256; own lane clock spread 0.1515 ns over 0.15 (open); views within tolerance of flat timing,+0.527,0,+0.069,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1904658,runs/signoff.rst
signoff run 18 (releases 1.5 2.1 3.1; working build),cfr,f0d1286 to 8fe4eb8,GDS and whole sign-off PASS (29 checks; --record); own lane clock spread 0.159 ns over 0.15 (open); views within tolerance of flat timing,+0.478,0,+0.057,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1951830,runs/signoff.rst
signoff run 18 (releases 1.5 2.1 3.1; working build),cfr2l,f0d1286 to 8fe4eb8,GDS and whole sign-off PASS (29 checks; --record); own core clock spread 0.330 ns over 0.28 (open); views within tolerance of flat timing,+0.522,0,+0.017,0 (global route before detailed routing),0 (router); 0 (DRC main deck),2144053,runs/signoff.rst
signoff run 18 (releases 1.5 2.1 3.1; working build),cfr1k,f0d1286 to 8fe4eb8,GDS and whole sign-off PASS (29 checks; --record); own checks pass where run (lane spread 0.095 ns); the clock trunk check not run on the last layout (3 nm short; run 19); ports as release 3.0; views within tolerance of flat timing,+0.337,0,+0.060,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1903470,runs/signoff.rst
signoff run 19 (release run of 1.5 2.1 3.1; three levels from a fresh clone),cfr,fe08e6f,GDS and whole sign-off PASS (30 checks; record compared); DEF and GDS checked by make against release_1.5.sha256; own lane clock spread 0.159 ns over 0.15 (open); views within tolerance of flat timing,+0.478,0,+0.057,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1951830,runs/signoff.rst
signoff run 19 (release run of 1.5 2.1 3.1; three levels from a fresh clone),cfr2l,fe08e6f,GDS and whole sign-off PASS (30 checks; record compared); DEF and GDS checked by make against release_2.1.sha256; own core clock spread 0.330 ns over 0.28 (open); views within tolerance of flat timing,+0.522,0,+0.017,0 (global route before detailed routing),0 (router); 0 (DRC main deck),2144053,runs/signoff.rst
signoff run 19 (release run of 1.5 2.1 3.1; three levels from a fresh clone),cfr1k,fe08e6f,GDS and whole sign-off PASS (30 checks; record compared); DEF and GDS checked by make against release_3.1.sha256; own clock trunk check one Metal5 piece 0.417 um from supply fill against 0.420 (open); ports as listed; views within tolerance of flat timing,+0.337,0,+0.060,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1903470,runs/signoff.rst
signoff run 20 (releases 1.6 2.2 3.2; working build),cfr,cba7f14 to 9dc1c16,GDS and whole sign-off PASS (29 checks; --record); every own check passes (clock spread 0.254 and 0.126 ns); DEF and GDS match release_1.6.sha256; views within tolerance of flat timing; extra rules and antenna decks clean,+0.429,0,+0.072,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1956455,runs/signoff.rst
signoff run 20 (releases 1.6 2.2 3.2; working build),cfr2l,cba7f14 to 9dc1c16,GDS and whole sign-off PASS (29 checks; --record; run again alone after the kernel ended the first for memory); every own check passes (clock spread 0.255 ns core); DEF and GDS match release_2.2.sha256; views within tolerance of flat timing; extra rules and antenna decks clean,+0.502,0,+0.020,0 (global route before detailed routing),0 (router); 0 (DRC main deck),2147845,runs/signoff.rst
signoff run 20 (releases 1.6 2.2 3.2; working build),cfr1k,cba7f14 to 9dc1c16,GDS and whole sign-off PASS (29 checks; --record); first layout failed electrical (slew 0.826 ns); every own check passes (trunk 0 pieces below double spacing); DEF and GDS match release_3.2.sha256; ports as listed; views within tolerance of flat timing; extra rules and antenna decks clean,+0.355,0,+0.066,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1903152,runs/signoff.rst
signoff run 21 (release run of 1.6 2.2 3.2; three levels from a fresh clone),cfr,0eab2a2,GDS and whole sign-off PASS (30 checks; record compared); DEF and GDS checked by make against release_1.6.sha256; every own check passes; views within tolerance of flat timing; make signoff exit 0,+0.429,0,+0.072,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1956455,runs/signoff.rst
signoff run 21 (release run of 1.6 2.2 3.2; three levels from a fresh clone),cfr2l,0eab2a2,GDS and whole sign-off PASS (30 checks; record compared); DEF and GDS checked by make against release_2.2.sha256; every own check passes; views within tolerance of flat timing; make signoff exit 0,+0.502,0,+0.020,0 (global route before detailed routing),0 (router); 0 (DRC main deck),2147845,runs/signoff.rst
signoff run 21 (release run of 1.6 2.2 3.2; three levels from a fresh clone),cfr1k,0eab2a2,GDS and whole sign-off PASS (30 checks; record compared); DEF and GDS checked by make against release_3.2.sha256; every own check passes; ports as listed; views within tolerance of flat timing; make signoff exit 0,+0.355,0,+0.066,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1903152,runs/signoff.rst
signoff run 22 (SRAM clock pins at 0.25 ns setup uncertainty; three levels from a fresh clone),cfr,4f386db,GDS and whole sign-off FAIL (28 passed; sdc failed: reg_clk setup 0.25 ns at the SRAM clock pins against 0.6); DEF and GDS checked by make against release_1.6.sha256; own checks pass; views stopped at the constraints view check; make signoff exit 2,+0.429,0,+0.072,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1956455,runs/signoff.rst
signoff run 22 (SRAM clock pins at 0.25 ns setup uncertainty; three levels from a fresh clone),cfr2l,4f386db,GDS and whole sign-off FAIL (28 passed; sdc failed: reg_clk setup 0.25 ns at the SRAM clock pins against 0.6); DEF and GDS checked by make against release_2.2.sha256; own checks pass; views stopped at the constraints view check; make signoff exit 2,+0.502,0,+0.020,0 (global route before detailed routing),0 (router); 0 (DRC main deck),2147845,runs/signoff.rst
signoff run 22 (SRAM clock pins at 0.25 ns setup uncertainty; three levels from a fresh clone),cfr1k,4f386db,GDS and whole sign-off FAIL (28 passed; sdc failed: reg_clk setup 0.25 ns at the SRAM clock pins against 0.6); DEF and GDS checked by make against release_3.2.sha256; own checks pass; views stopped at the constraints view check; make signoff exit 2,+0.355,0,+0.066,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1903152,runs/signoff.rst
signoff run 23 (hand-off 1.6.1 2.2.1 3.2.1; three levels from a fresh clone),cfr,ff288e5,GDS and whole sign-off PASS (29 checks; record written and equal to run 20); DEF and GDS checked by make against release_1.6.sha256; every own check passes; views within tolerance of flat timing; make signoff exit 0,+0.429,0,+0.072,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1956455,runs/signoff.rst
signoff run 23 (hand-off 1.6.1 2.2.1 3.2.1; three levels from a fresh clone),cfr2l,ff288e5,GDS and whole sign-off PASS (29 checks; record written and equal to run 20); DEF and GDS checked by make against release_2.2.sha256; every own check passes; views within tolerance of flat timing; make signoff exit 0,+0.502,0,+0.020,0 (global route before detailed routing),0 (router); 0 (DRC main deck),2147845,runs/signoff.rst
signoff run 23 (hand-off 1.6.1 2.2.1 3.2.1; three levels from a fresh clone),cfr1k,ff288e5,GDS and whole sign-off PASS (29 checks; record written and equal to run 20); DEF and GDS checked by make against release_3.2.sha256; every own check passes; ports as listed; views within tolerance of flat timing; make signoff exit 0,+0.355,0,+0.066,0 (global route before detailed routing),0 (router); 0 (DRC main deck),1903152,runs/signoff.rst
