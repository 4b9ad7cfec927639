run,commit,stage,clk_core_wns_ns,clk_core_tns_ns,hold_wns_ns,overflow,drc,stdcell_area_um2,cells,note
001,cc16c93,synthesis,,,,,,1267678,75110,first synthesis at 12 fingers
001,6307be0,synthesis,,,,,,1175060,72692,8 fingers
002,6307be0,global placement,,,,,,1267678,,plan outline: west region 144% full; placement stops
002,6307be0,placement repair,0.092,0.000,,,,,,enlarged trial outline 2759.5 x 1621.6 um at 12 fingers
003,a813b18,detailed placement,-2.860,-264.973,,,,,,52% outline; front and back fences
003,a813b18,placement repair,0.325,0.000,,,,1413770,83578,west and north over budget
004,83228df,detailed placement,-0.871,-1.408,,,,1405222,82527,west and east fences only; regions within budget; utilization 0.520
004,83228df,placement repair,0.923,0.000,,,,,,
005,9192064,detailed placement,-1.011,-2.010,,,,1407338,82813,scan chains stitched after global placement; clk_bus a clock group of its own in func
005,9192064,placement repair,0.000,0.000,,,,1399929,82421,floorplan check 23 of 23 items pass
006,a5fdcd9,detailed route,-0.777,-0.777,0.036,8237,65440,,,first routed trial; scan_in[5] the only setup miss
007,e771d36,detailed route,0.000,0.000,0.093,3646,0,,,multi-cut strap vias; no rows in the column gap
008,193b9bd,detailed route and sign-off,-0.154,-1.351,-0.064,16281,0,1457736,87159,sign-off extraction; IR 0.18%; DRC and LVS pass
009,35f1077,ECO trial on run 008 and partial sign-off,0.000,0.000,0.079,,0,,,sign-off extraction and corner scale; one pin 1.6 fF over its load limit
010,b984ece,detailed route and sign-off,0.000,0.000,0.000,12878,0,1489100,,changed RTL; shift setup -0.667 ns on the scan enable tree; 4 pins over load
011,0a361ff,ECO a session a mode on run 010 and partial sign-off,0.000,0.000,0.081,,0,,,shift setup and loads closed
012,f474dfc,detailed route and sign-off,0.000,0.000,0.078,10632,0,1522147,88732,designed trunks 100% on Metal4/Metal5; two tap buffers over the fanout limit (11 and 10)
013,8ef44e6,clock tree to sign-off,0.000,0.000,0.062,11068,0,1523706,88838,SIGNOFF OPEN on the size goal alone; 28 checks pass; rule reports 100% / 0 / 0
014,7990781,synthesis to fill and partial sign-off,0.000,0.000,0.062,11068,,,,baseline rebuilt on a new host; zero setup slack at a lockup latch; clk_core leaf spread 0.80 ns
015,9d9bc0b,floorplan and clock trials to fill (F3),0.173,0.000,0.091,7262,,,,column gap 80 um; clock padding after the tree and after global routing; clk_core leaf spread 0.34 ns
016,ed571ad,clean-checkout make signoff,0.173,0.000,0.091,7262,0,1544256,90498,SIGNOFF PASS with 29 checks; the target failed on the trunk rule (a leaf net taken for a trunk)
017,3dc4fcc,clean-checkout make signoff,0.148,0.000,0.097,6714,0,1536051,90237,SIGNOFF PASS with 29 checks and every project check; clk_core leaf spread 0.314 ns; rule reports 100% / 0 / 0
018,bf1d7d9,clean-checkout make signoff at release 1.0,0.148,0.000,0.097,6714,0,1536051,90237,repeats run 017 exactly; SIGNOFF PASS with 29 checks and every project check
019,99deb68,power breakdown of run 018's sign-off,0.148,0.000,0.097,6714,0,1536051,90237,baseline of release 1.1: 51.1 mW; 4432 registers on full-rate clocks draw 20.9 mW; padding 3.5 mW
020,99deb68+P1,trial P1 to fill and partial sign-off,-0.010,-0.043,0.064,6927,,,,2x padding buffers; 48.74 mW; leaf spread 0.244 ns; recovery miss after the ECO route
020,99deb68+P2,trial P2 to fill and power,,,,7204,,,,leaf drivers without 16x cells; 47.99 mW; leaves 0.416 ns apart on the global routes
020,99deb68+P3,trial P3 to fill and partial sign-off,0.040,0.000,0.086,6911,,,,combiner gates and last ECO session; 45.34 mW; leaf spread 0.412 ns (root net without spine)
020,99deb68+P4,trial P4 to global route,,,,6911,,,,stock repair on the global routes left out; routes equal to P3's
020,99deb68+P5,trial P5 global route failed,,,,7742,,,,gates in symbol buffer and SRAM wrappers; 697 nets across channel 2's cut of 404 tracks
020,99deb68+P6,trial P6 to global route (4 threads),,,,7228,,,,hold margin 0.05 ns on the global routes
020,99deb68+P7,trial P7 to fill and partial sign-off,0.336,0.000,0.087,6304,,,,precoder solver ingress egress estimator gates added to P3; 34.16 mW; leaf spread 0.346 ns
021,4f2a9d1,clean-checkout make signoff,0.336,0.000,0.087,6304,0,1502855,85430,SIGNOFF PASS with 28 checks (lock not applicable); make views failed on the model arc of scan_out[7]
022,dd70857,clean-checkout make signoff,0.336,0.000,0.087,6304,0,1502855,85430,SIGNOFF PASS with 29 checks and every project check; 34.16 mW; clk_core leaf spread 0.346 ns; layout equal to run 021
023,d43714a,fault runs on release 1.1,,,,,,,,f1_pause and f2_cut fail on release 1.1's RTL and final netlist: no stream-2 word after a pause; all stream-2 words 0 after a cut TTI
024,65af84f,clean-checkout make signoff with the functional ECO,0.336,0.000,0.087,6304,0,1503024,85444,release 1.1 SIGNOFF PASS 29; ECO'd layout SIGNOFF PASS 30; 31 cells added 17 removed 144 nets rerouted; 34.17 mW; leaf spread 0.346 ns; eco-fault-runs failed on its own pattern (fixed in 9d5b36b)
025,c983400,trial layout 1 of the spares,0.218,0.000,0.092,5653,0,1533593,86543,SIGNOFF FAIL on record alone (figures moved from release 1.2); leaf spread 0.237 ns; spare reach 160.1 um with groups off their sites; 36.65 mW
025,9677001,trial layout 2 of the spares,,,,5467,,,,groups centred on their sites; spare reach 150.7 um in channel 2; leaf spread 0.368 ns
025,cba15cd,trial layout 3 of the spares,,,,4890,,,,five groups in each channel piece; spare reach 144.2 um; leaf spread 0.396 ns
025,ef3d257,trial layout 4 of the spares,0.056,0.000,0.096,4777,0,1526725,86083,seven clock gates copied; leaf spread 0.335 ns; spare reach 144.2 um; sign-off as trial 1
025,1321ac3,trial layout 5 of the spares,0.288,0.000,0.082,6889,,,86515,pins placed from release 1.2's table; leaf spread 0.278 ns; spare reach 146.2 um; flow figures (sign-off in run 027)
026,19c1411,clean-checkout make signoff,0.056,0.000,0.096,4777,0,1526725,86083,layout of trial 4; SIGNOFF PASS with 29 checks; trunk rule failed on a 0.015 um via-stack jog; pins moved within their edges; not the release
027,1321ac3,clean-checkout make signoff,0.287,0.000,0.088,6889,0,1527327,86515,release 1.3; SIGNOFF PASS with 29 checks and every project check; pause configuration 7 passed; 36.80 mW; leaf spread 0.278 ns; 2016 spare cells; spare reach 146.2 um
028,ca371a7,clean-checkout make signoff,0.087,0.000,0.088,,0,1527327,86515,release 1.4; metal-only ECO on release 1.3 (digests equal run 027); 17 spares in use; 0 cells added/removed/moved/resized; ECO SIGNOFF PASS with 30 checks (rerun by hand after the patched model was written); release 1.3 SIGNOFF PASS with 30 checks
029,34bdfda,trial layout of the mended RTL and fault runs,0.173,0.000,0.079,11093,0,1564260,89520,ten fault runs fail on release 1.4 and pass on the mended RTL; make signoff in place: 29 checks passed and record failed on the new layout's figures; trials 0 and 1 (release 1.4's RTL; the cut path of fault 8 not mended) in the record
030,541ef73,clean-checkout make signoff,0.173,0.000,0.079,11093,0,1564260,89520,release 1.5; SIGNOFF PASS with 28 checks and every project check; pause configuration 6 passed; 37.03 mW; leaf spread 0.349 ns; IR 0.23% against 2%; 12 fault runs fail on release 1.4
031,1f497be,trial layouts of the mended RTL and fault runs,0.380,0.000,0.097,11027,0,,74943,six fault runs fail on release 1.5 and pass on the mended RTL; trials a to g6 of the reset branch; gate move; ECO rounds; clock padding on extracted wires and its trunk nets
032,e587471,clean-checkout make signoff,0.380,0.000,0.081,11027,0,1595923,92281,SIGNOFF PASS with 28 checks; trunk rule failed (319.2 um of clk_core trunk off Metal4/Metal5) so rules and views failed; not kept
033,1f497be,clean-checkout make signoff,0.379,0.000,0.081,11027,0,1595972,92290,release 1.6; SIGNOFF PASS with 28 checks and every project check; pause configuration 6 passed; 37.66 mW; leaf spread 0.290 ns; IR 0.233% against 2%; 6 fault runs fail on release 1.5
