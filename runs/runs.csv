run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,record
place-01,place,-230.3,-64191,-7.2,0,,15607,66.5,105017,place-01-guides.rst
early-01,place-01 (early sign-off),,,,,,,,,place-01-guides.rst
place-02,global placement (failed),,,,,,,,,place-01-guides.rst
place-03,place,-1080.3,-326080,-8.3,0,,15747,66.8,105827,place-01-guides.rst
place-04,place,-375.9,-109914,-8.3,0,,15830,67.0,106271,place-04-repair.rst
place-05,place,-873.1,-217347,-10.4,0,,15587,66.4,103379,place-04-repair.rst
place-06,place,-491.7,-121729,-9.6,0,,15559,66.4,103373,place-04-repair.rst
place-07,place,-271.5,-70818,-9.6,0,,15559,66.4,103373,place-04-repair.rst
place-08,place,-330.2,-84264,-8.8,0,,15556,66.4,103888,place-09.rst
place-09,place,-40.8,-1550,-9.6,0,,15621,66.5,103928,place-09.rst
place-10,place,-84.2,-5686,-8.8,0,,15571,66.4,103324,place-09.rst
early-02,place-09 (early sign-off),,,,,,,,,place-09.rst
place-11,place,-46.2,-1234,-9.2,0,,15589,66.4,103576,place-09.rst
synth-01,synthesis (lane count),,,,,,21369,,67558,synth-01-lanes.rst
route-01,final (finish on the first route),8.0,0,5.4,0,161,,,,route-01.rst
route-02,final,-7.6,-9,9.3,0,154,11690,65.8,77082,route-01.rst
route-03,final,14.9,0,7.6,0,154,12002,66.7,79005,route-01.rst
signoff-01,sign-off of route-03 (FAIL: drc and electrical and record),20.1,0,9.7,0,0,11852,66.7,79005,signoff-01.rst
route-04,final,29.9,0,8.5,0,154,11898,66.4,78126,route-04.rst
signoff-02,sign-off of route-04 (FAIL only on two stale pending rows),29.4,0,8.0,0,0,11749,66.4,78126,signoff-02.rst
signoff-03,whole sign-off from a clean checkout of 06bae4f (PASS; layout equal to route-04),29.4,0,8.0,0,0,11749,66.4,78126,signoff-03.rst
signoff-04,release sign-off from a clean checkout of 40515ce (PASS at the release bars),29.4,0,8.0,0,0,11749,66.4,78126,signoff-04.rst
m3-01,bench on release 1.0's RTL (FAIL: m3_windows and r4 fail as the new rule requires),,,,,,,,,m3-01.rst
eco-01,functional ECO of release 1.1 on release 1.0's routed layout (flow timing),16.0,0,8.5,0,154,11913,66.5,78254,eco-01.rst
throughput-03,throughput with block-ack sessions on releases 1.0 and 1.1,,,,,,,,,throughput-03.rst
notch-03,notch case tried again (same markers),,,,,,,,,notch-pins.rst
signoff-05,whole sign-off from a clean checkout of edef931 (PASS; release 1.1 ECO layout),25.2,0,8.1,0,0,11763,66.5,78254,signoff-05.rst
signoff-06,release sign-off from a clean checkout of ff5f14e (PASS at the release bars; layout equal to signoff-05),25.2,0,8.1,0,0,11763,66.5,78254,signoff-06.rst
signoff-06-seed2,second draw of DRC windows and mutants on the release layout (DRC PASS; mutants FAIL 24/30: seven survivors),,,,,0,,,,signoff-06.rst
mutants-seed2-02,mutant check alone with --seed 2 after the new r7 and m3_windows scenarios (PASS: 27 of 30 and 19 of 20),,,,,,,,,signoff-06.rst
mld-01,bench on release 1.1's RTL (FAIL: mld fails as the new rule requires),,,,,,,,,mld-01.rst
mld-01-new,bench coverage and mutants on the RTL with MLD addressing at 2557b74 (PASS: 13 runs in both simulators; mutants 28 of 30 and 19 of 20),,,,,,,,,mld-01.rst
eco-02-1,MLD ECO try 1: joins straight to flop outputs; no timing repair,-163.4,,5.3,0,,,,,eco-02.rst
eco-02-2,MLD ECO try 2: buffered joins; sinks after legalization; setup and hold repair,-11.4,,,0,,,,,eco-02.rst
eco-02-3,MLD ECO try 3: one gate after the block's D logic; base cells put back,-18.6,,,0,,,,,eco-02.rst
eco-02-4,MLD ECO try 4: RTL reads through core_rdata_mld,-20.3,,,0,,,,,eco-02.rst
eco-02-5,MLD ECO try 5: late load enable in the patch's constraints,-55.0,,,0,,,,,eco-02.rst
eco-02-6,MLD ECO try 6: chain buffers beside block drivers; leaf choice by buffer distance,-24.7,,,0,,,,,eco-02.rst
eco-02-7,MLD ECO try 7: RTL registered write strobe (scan enable slew failed in sign-off),1.1,0,,0,,,,,eco-02.rst
eco-02-8,MLD ECO try 8: scan enable buffers (partial sign-off setup +7.4 hold +9.3),3.5,0,9.4,0,,12113,67.0,79707,eco-02.rst
mutants-seed2-03,mutant check alone with --seed 2 on the release 1.2 RTL and bench (PASS: 28 of 30 and 20 of 20),,,,,,,,,signoff-07.rst
notch-04,notch case tried again on release 1.2 (same markers),,,,,,,,,notch-pins.rst
signoff-07,whole sign-off from a clean checkout of 4069788 (PASS; release 1.2 ECO layout),7.4,0,9.3,0,0,11963.5,67.0,79707,signoff-07.rst
signoff-08,release sign-off from a clean checkout of 3bfc133 (PASS at the release bars; layout equal to signoff-07),7.4,0,9.3,0,0,11963.5,67.0,79707,signoff-08.rst
signoff-08-seed3,third draw of DRC windows and mutants on the release layout (DRC PASS; mutants PASS at the bars 26/30 and 14/20: ten survivors),,,,,0,,,,signoff-08.rst
mutants-seed3-02,mutant check with --seed 3 after the new r7/order/resets scenarios (PASS: 28 of 30 and 15 of 20),,,,,,,,,signoff-08.rst
release-eq-01,synthesis of the current RTL against release 1.2's (identical netlists; EQUIVALENT; layout rebuilt byte for byte),,,,,,,,,release-eq-01.rst
early-start-01,throughput of 11454-byte MPDUs with the early start forced on at eight banks (1387 and 1985 B/kcycle; scratch copy),,,,,,,,,early-start-01.rst
s32-01,rxsec_s32 clock tree (global route stopped on congestion over lane 1's key SRAM),8.9,0,10.0,12238,,12794,66.8,85013,s32-01.rst
s32-02,rxsec_s32 global route (lane 1's key SRAM against the register block),19.2,0,10.2,0,,,,,s32-01.rst
early-s32,s32-02 (early sign-off; PARTIAL with 5 of 5 checks passed),,,,,,,,,s32-01.rst
maxmpdu-01,throughput of 11454-byte MPDUs and the bench of the derivative rxsec_s32 (bench PASS on both; design check of rxsec_s32 FAIL: no flow settings),,,,,,,,,maxmpdu-01.rst
s32-03,rxsec_s32 final layout with a narrow ingress column (the derivative's floorplan),21.7,0,10.2,0,154,12854,67.0,84668,s32-01.rst
s32-04,rxsec_s32 final layout of s32-02's floorplan (compared with s32-03),26.0,0,3.6,0,154,12975,67.2,86444,s32-01.rst
mutants-seed3-03,mutant check with --seed 3 and the default draw after the survivor scenarios (PASS: 28 of 30 and 16 of 20; default 28 of 30 and 18 of 20),,,,,,,,,mutants-seed3-03.rst
signoff-s32-01,rxsec_s32 sign-off from a clean checkout of 11dc339 (PASS; recorded),30.4,0,11.0,0,0,12615.9,66.9,85061,signoff-s32-01.rst
mutants-s32-01,mutant check of rxsec_s32 before and after the survivor scenarios (PASS: 26 of 30 and 18 of 20 before; 28 of 30 and 20 of 20 after; rxsec 28 of 30 and 19 of 20),,,,,,,,,mutants-s32-01.rst
s32-05,rxsec_s32 with the register guide removed before the clock tree (clock slew met; hold 3.9 ps at FF),26.3,0,3.9,0,154,12790,66.8,84573,s32-01.rst
s32-06,rxsec_s32 with the routed design repaired to 10 ps of hold (the layout of signoff-s32-01),26.3,0,10.2,0,154,12828,66.9,85061,s32-01.rst
signoff-s32-02,rxsec_s32 release sign-off from a clean checkout of 05ee961 (PASS at the release bars; layout equal to signoff-s32-01),30.4,0,11.0,0,0,12615.9,66.9,85061,signoff-s32-02.rst
signoff-09,rxsec sign-off from a clean checkout of 8b552f0 on the parameterized RTL (PASS; layout and figures equal to signoff-07),7.4,0,9.3,0,0,11963.5,67.0,79707,signoff-09.rst
throughput-r13-01,throughput of rxsec 1.3 with the early start at all lengths and the lag of the registered checks (15 of 15 PASS; 1387 and 1985 B/kcycle at 11454 bytes; lag 3 cycles after a free and 4 after a tag),,,,,,,,,throughput-r13-01.rst
tail-01,CCMP-128 tail at the specification's points: cycle trace and the 30% gaps case and a sweep over receive gaps (every job without contention 23 cycles; no RTL change),,,,,,,,,tail-01.rst
r13-01,rxsec 1.3 from synthesis on release 1.2's outline and pins (release 1.0's floorplan),0.6,0,8.0,0,154,12125,67.1,79667,r13-layout.rst
r13-02,r13-01 with the PN SRAM clocked one tree level higher (sign-off timing so-r13-02: +33.6 / +7.7 ps),33.0,0,8.0,0,154,12125,67.1,79528,r13-layout.rst
r13-03,r13-02 with the register guide removed before the clock tree (not taken),23.5,0,9.8,0,154,12194,67.3,79709,r13-layout.rst
tail-02,CCMP-128 tail against key copy write bursts and the monitor's job counts (every job 23 cycles plus one per write in the window; window ends three cycles before done; no RTL change),,,,,,,,,tail-02.rst
mutants-r13-01,bench of rxsec 1.3 (maxmpdu goal run; stall cause check in every run) with coverage and mutant checks of both designs (PASS: rxsec 28 of 30 and 18 of 20; rxsec_s32 28 of 30 and 20 of 20),,,,,,,,,mutants-r13-01.rst
throughput-r13-02,alternating 11454- and 2862-byte CCMP-128 MPDUs on the 256-word start window (FAIL: 998 MPDU B/kcycle against 1067) and the directed stall cases,,,,,,,,,throughput-r13-02.rst
window-sweep-01,start window sweep: second length 2000 to 5000 bytes for windows of 256 to 8 words (256: 10 of 31 below 1067; 128 to 8: all above; 64 chosen),,,,,,,,,window-sweep-01.rst
throughput-r13-03,throughput and directed receive stalls of rxsec 1.3 with the 64-word start window (20 of 20 PASS; alternating case 1210 MPDU B/kcycle; longest stall 15904 cycles),,,,,,,,,throughput-r13-03.rst
resets-r13-01,bench run resets with a core reset in mid-packet and a BAR write in 100 positions around an MPDU (24 of 24 PASS in both simulators; the rest of the packet gives the carried subframe; every play within the bounds),,,,,,,,,resets-r13-01.rst
r13-04,rxsec 1.3 with the 64-word start window on r13-02's settings,27.2,0,10.0,0,154,12227,67.3,81300,r13-layout.rst
r13-05,r13-04 with repair aimed at 30 ps on the global routes and 35 ps in the ECO (the layout of release 1.3),38.2,0,9.8,0,154,12264,67.4,81071,r13-layout.rst
signoff-10,rxsec 1.3 sign-off of r13-05 from a clean checkout of 9d4b770 (FAIL: static drop 3.52% on VSS; 28 checks passed),43.2,0,9.6,0,0,12114.0,67.4,81071,signoff-10.rst
r13-06,r13-05 with the lane guides removed before the clock tree (sign-off drop 3.56% on VDD),36.4,0,9.5,0,154,12197,67.3,80960,r13-layout.rst
r13-07,r13-05 with every guide removed before the clock tree (sign-off drop 1.89%; the layout of release 1.3),35.8,0,10.4,0,154,12233,67.4,81375,r13-layout.rst
signoff-11,rxsec 1.3 sign-off from a clean checkout of 6807d1a (PASS; recorded; layout r13-07),22.8,0,10.0,0,0,12083.7,67.4,81375,signoff-11.rst
notch-05,notch case tried again on release 1.3 (same markers),,,,,,,,,notch-pins.rst
signoff-12,rxsec 1.3 release run from a clean checkout of 41d5bc3 (PASS at the release bars; record 29 of 29; layout r13-07),22.8,0,10.0,0,0,12083.7,67.4,81375,signoff-12.rst
port-timing-01,release 1.3 rebuilt and timed by sign-off (--only timing); the flow's port slack with the SDC read before and after the parasitics,22.8,0,10.0,,,,,81375,port-timing-01.rst
r20-01,rxsec 2.0: release 1.3's RTL on the outline with a 78.84 um notch; SDC read after the parasitics (flow figures),35.8,0,10.4,0,154,12147,67.3,80344,r20-layout.rst
so-r20-01,sign-off's timing and layout groups on r20-01 (--only timing and --only layout; passed),38.8,0,10.0,,,,,80344,r20-layout.rst
signoff-13,rxsec 2.0 sign-off from a clean checkout of d7ef578 (PASS; recorded; layout r20-01),38.8,0,10.0,0,0,11998.2,67.3,80344,signoff-13.rst
notch-06,notch case and router markers on release 2.0's lowered edge (same markers),,,,,154,,,,notch-pins.rst
signoff-14,rxsec 2.0 release run from a clean checkout of 5ca5ae2 (PASS at the release bars; record 29 of 29; layout r20-01),38.8,0,10.0,0,0,11998.2,67.3,80344,signoff-14.rst
r21-01,rxsec 2.1: the mended RTL laid out from synthesis with release 2.0's settings (flow figures),42.2,0,8.6,0,154,12157,67.4,80200,r21-layout.rst
quick-r21,sign-off's slack and electrical groups on r21-01 (passed),48.6,0,8.2,,,,,80200,r21-layout.rst
signoff-15,rxsec 2.1 sign-off from a clean checkout of 9b834a5 (PASS; recorded; layout r21-01),48.6,0,8.2,0,0,12007.9,67.4,80200,signoff-15.rst
s32-07a,rxsec_s32 1.1: the mended RTL with release 1.0's settings (flow figures),4.8,0,11.2,0,154,13134,67.6,87583,r21-layout.rst
s32-07,rxsec_s32 1.1: repair aimed at 30 ps at global route and 35 ps in the ECO; SDC after the parasitics (flow figures),32.5,0,10.4,0,154,13225,67.8,89910,r21-layout.rst
quick-s32,sign-off's slack and electrical groups on s32-07 (passed),34.5,0,10.8,,,,,89910,r21-layout.rst
signoff-s32-03,rxsec_s32 1.1 recorded sign-off from a clean checkout of dcbab79 (stopped: frozen failed on 330 moved pins of s32-07),,,,,,,,,r21-layout.rst
s32-08,rxsec_s32 1.1: s32-07 with every signal pin from release 1.0's LEF (flow figures),27.8,0,10.3,0,154,13145,67.6,88350,r21-layout.rst
quick-s32b,sign-off's slack and electrical and frozen groups on s32-08 (passed),29.2,0,11.3,,,,,88350,r21-layout.rst
signoff-s32-04,rxsec_s32 1.1 recorded sign-off from a clean checkout of 55cc8a3 (stopped: release 1.0's rebuilt DEF missed its digest),,,,,,,,,r21-layout.rst
signoff-s32-05,rxsec_s32 1.1 sign-off from a clean checkout of c3cb34a (PASS; recorded; layout s32-08),29.2,0,11.3,0,0,12932.6,67.6,88350,signoff-s32-05.rst
r22-01,rxsec 2.2: mended RTL from synthesis with release 2.1's settings (flow figures),31.7,0,9.5,0,154,12268,67.7,81375,r22-layout.rst
quick-r22,sign-off's slack and electrical groups on r22-01 (passed),33.4,0,9.1,,,,,81375,r22-layout.rst
quick-r22f,sign-off's frozen group on r22-01 against the rebuilt release 2.1 (passed 4 of 4),,,,,,,,,r22-layout.rst
s32-09,rxsec_s32 1.2: mended RTL from synthesis with release 1.1's settings (flow figures),16.8,0,12.4,0,154,13231,67.8,89369,r22-layout.rst
quick-s32-09,sign-off's slack and electrical groups on s32-09 (passed),19.5,0,12.4,,,,,89369,r22-layout.rst
quick-s32-09f,sign-off's frozen group on s32-09 against the rebuilt release 1.0 (passed 4 of 4),,,,,,,,,r22-layout.rst
signoff-16,rxsec 2.2 sign-off from a clean checkout of d02991e (PASS; recorded; layout r22-01),33.4,0,9.1,0,0,12118.4,67.7,81375,signoff-16.rst
ci-22,make ci (.ci/run) on a clean checkout of d02991e with an empty HOME (passed in 21 minutes),,,,,,,,,signoff-16.rst
signoff-s32-06,rxsec_s32 1.2 sign-off from a clean checkout of d02991e (PASS; recorded; layout s32-09),19.5,0,12.4,0,0,13018.4,67.8,89369,signoff-s32-06.rst
