stage,level,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth,dsk_plane,2026-12-21-plane-floorplan-1 (48 entries),uncommitted,,,,,,162198
floorplan,dsk_plane,2026-12-21-plane-floorplan-1 (Metal5 over rows),uncommitted,,,,,,
floorplan,dsk_plane,2026-12-21-plane-floorplan-1 (own tie cells),uncommitted,,,,,,175822
floorplan,dsk_plane,2026-12-21-plane-floorplan-1 (tie cell for eight loads),uncommitted,,,,,,162476
synth,dsk_plane,2026-12-21-plane-floorplan-1 (64 entries),37ac1a9,,,,,,208609
place,dsk_plane,2026-12-21-plane-place-1 a,uncommitted,0.242,0.000,-0.270,,,188681
place,dsk_plane,2026-12-21-plane-place-1 b,uncommitted,-0.397,-9.008,-0.277,,,175561
place,dsk_plane,2026-12-21-plane-place-1 c,37ac1a9,0.059,0.000,-0.261,,,180164
place,dsk_plane,2026-12-21-plane-place-1 d,37ac1a9,-0.060,-0.324,-0.260,,,229975
place,dsk_plane,2026-12-21-plane-place-1 e,d595a02,0.019,0.000,-0.260,,,229843
place,dsk_plane,2026-12-21-plane-place-1 f (final budgets),2ab43ad,0.004,0.000,-0.251,,,231307
place,dsk_top,2026-12-21-top-place-1 a,d595a02,0.122,0.000,0.061,,,101603
place,dsk_top,2026-12-21-top-place-1 b,b3866c6,0.079,0.000,0.063,,,100714
place,dsk_top,2026-12-21-top-place-1 c,2ab43ad,-1.070,-8.856,0.060,,,101412
place,dsk_top,2026-12-21-top-place-1 d,909550c,0.129,0.000,0.060,,,101547
early,dsk_plane,2026-12-21-early-1,2ab43ad,,,,,,
early,dsk_top,2026-12-21-early-1,2ab43ad,,,,,,
place,dsk_plane,2026-12-21-plane-place-2 g (aligner and checker region),909550c,-0.802,-36.746,-0.265,,,
place,dsk_plane,2026-12-21-plane-place-2 h (checker region),909550c,-1.071,-57.029,-0.257,,,
place,dsk_plane,2026-12-21-plane-place-2 i (final),a3dfd64,0.050,0.000,-0.268,,,230109
place,dsk_top,2026-12-21-top-place-1 e (final),a3dfd64,0.111,0.000,0.060,,,100888
ci,dsk_plane,2026-12-21-early-1 (ci-flow through global placement),a3dfd64,,,,,,
place,dsk_plane,2026-12-21-scanshift-1 (tie net renamed),64aff77,0.050,0.000,-0.268,,,230109
cts,dsk_plane,2026-12-21-plane-cts-grt-1 a (hooks as found),77e2b1f,-0.021,-0.175,0.050,,,
grt,dsk_plane,2026-12-21-plane-cts-grt-1 a (hooks as found),77e2b1f,,,,1775,,
cts,dsk_plane,2026-12-21-plane-cts-grt-1 b (Metal5 0.05; 7 cells out of the channel),uncommitted,-0.216,-0.669,0.031,,,
grt,dsk_plane,2026-12-21-plane-cts-grt-1 b (Metal5 0.05; 7 cells out of the channel),uncommitted,,,,1546,,
cts,dsk_plane,2026-12-21-plane-cts-grt-1 c (crossing count rule; 13 cells),uncommitted,-0.216,-0.669,0.031,,,
grt,dsk_plane,2026-12-21-plane-cts-grt-1 c (crossing count rule; 13 cells),uncommitted,,,,1431,,
grt,dsk_plane,2026-12-21-plane-cts-grt-1 d (neutral moves too; 354 cells),uncommitted,,,,5225,,
cts,dsk_plane,2026-12-21-plane-cts-grt-1 e (final),e9d5de5,-0.001,-0.001,0.031,,,262658
grt,dsk_plane,2026-12-21-plane-cts-grt-1 e (final; congestion allowed; unrepaired),e9d5de5,-0.959,-57.327,-0.280,1509,,262658
grt,dsk_plane,2026-12-21-plane-cts-grt-1 f (SRAM tie loads by position),uncommitted,-1.110,-61.724,-0.129,1501,,262658
place,dsk_plane,2026-12-21-plane-route-1 1 (channel 90 um; lookup sharing the carry chain),4701ef7,-0.671,-27.695,-0.237,,,235050
grt,dsk_plane,2026-12-21-plane-route-1 1 (channel 90 um),4701ef7,-1.225,,,2741,,
place,dsk_plane,2026-12-21-plane-route-1 (tag inequality from the tags; trial),ccbbd60,-0.000,,-0.246,,,
grt,dsk_plane,2026-12-21-plane-route-1 5 (channel 120 um; probe),uncommitted,,,,2836,,
grt,dsk_plane,2026-12-21-plane-route-1 7 (north SRAM faces the north edge; probe),uncommitted,,,,868,,
grt,dsk_plane,2026-12-21-plane-route-1 8 (corridor buffers; probe),uncommitted,,,,28,,
place,dsk_plane,2026-12-21-plane-route-1 final,140f6ea,0.074,0.000,-0.270,,,218786
cts,dsk_plane,2026-12-21-plane-route-1 final,140f6ea,0.005,,0.050,,,
grt,dsk_plane,2026-12-21-plane-route-1 final,140f6ea,-0.103,,0.053,0,,
signoff,dsk_plane,2026-12-21-plane-route-1 final (extracted; 5% OCV),140f6ea,-0.897,-41.11,0.043,0,0,254181
place,dsk_top,2026-12-21-top-route-1 (final views),6444ab4,-1.106,-8.727,-0.230,,,98050
cts,dsk_top,2026-12-21-top-route-1 (final views),6444ab4,-1.363,,0.063,,,
grt,dsk_top,2026-12-21-top-route-1 (final views),6444ab4,0.002,,0.066,0,,
signoff,dsk_top,2026-12-21-top-route-1 (extracted; partition by its views; 5% OCV),6444ab4,-0.860,-14.81,,0,,
flat,dsk_top,2026-12-21-top-route-1 (both levels flat; func slow setup; func fast hold),6444ab4,-0.897,-158.20,-0.034,,,
place,dsk_plane,2026-12-22-plane-floorplan-2 run 13 (table band; platform RC),uncommitted,0.020,,,,,
grt,dsk_plane,2026-12-22-plane-floorplan-2 run 13 (table band; platform RC),uncommitted,-0.673,,,0,,
place,dsk_plane,2026-12-22-plane-floorplan-2 run 15 (fitted RC; prefix free mask),7441152,-2.117,,,,,
place,dsk_plane,2026-12-22-plane-floorplan-2 run 16 (kept group flags),1d06393,0.024,,-0.279,,,
grt,dsk_plane,2026-12-22-plane-floorplan-2 run 16 (kept group flags),1d06393,0.022,,0.059,0,,
repair,dsk_plane,2026-12-22-plane-floorplan-2 run 16 (one repair round),1d06393,-0.407,,0.051,,0,
place,dsk_plane,2026-12-22-plane-route-2 run 19,9e8078b,0.024,0.000,-0.279,,,219036
grt,dsk_plane,2026-12-22-plane-route-2 run 19,9e8078b,-0.001,,,0,,
route,dsk_plane,2026-12-22-plane-route-2 run 19 (extracted; before repair),9e8078b,-0.005,-0.005,-0.006,,0,
repair,dsk_plane,2026-12-22-plane-route-2 run 19 (two rounds),9e8078b,0.003,,0.052,,0,
signoff,dsk_plane,2026-12-22-plane-route-2 run 19 (extracted; 5% OCV),9e8078b,0.002,0.000,0.052,0,0,257350
place,dsk_top,2026-12-22-top-route-2 run 1,de21cc1,0.081,0.000,0.027,,,104392
cts,dsk_top,2026-12-22-top-route-2 run 1 (0.10 ns margin),de21cc1,0.041,,0.050,,,
grt,dsk_top,2026-12-22-top-route-2 run 1,de21cc1,,,,0,,
route,dsk_top,2026-12-22-top-route-2 run 1 (extracted; before repair),de21cc1,-0.286,,0.071,,0,
repair,dsk_top,2026-12-22-top-route-2 run 1 (two rounds),de21cc1,0.115,,0.084,,0,
signoff,dsk_top,2026-12-22-top-route-2 run 1 (stopped in the extra DRC rules),de21cc1,,,,0,,
route,dsk_top,2026-12-22-top-route-2 run 2 (scan input buffers; before repair),uncommitted,-0.114,,0.088,,0,
repair,dsk_top,2026-12-22-top-route-2 run 2 (three rounds),uncommitted,0.100,,0.088,,0,
signoff,dsk_top,2026-12-22-top-route-2 run 2 (slack and electrical only),uncommitted,0.100,0.000,0.088,,,
eco,dsk_plane,2026-12-22-eco-1 A (beside the alarm register; three rounds),b460904,-0.015,,0.097,,0,
eco,dsk_plane,2026-12-22-eco-1 B (room on the south edge; stopped),b460904,-1.410,,0.097,,,
eco,dsk_plane,2026-12-22-eco-1 D (0.10 ns margin; three rounds),b460904,-0.019,,0.052,,0,
signoff,dsk_plane_eco,2026-12-22-eco-1 D (extracted; 5% OCV),b460904,-0.022,-0.022,0.052,0,0,259340
repair,dsk_top_eco,2026-12-22-eco-1 (top on the ECO views),b460904,0.226,,0.085,,0,
signoff,dsk_top_eco,2026-12-22-eco-1 (slack and electrical only),b460904,0.226,0.000,0.085,,,126730
flat,dsk_top_eco,2026-12-22-eco-1 (both ECO levels flat; func slow setup; func fast hold),b460904,0.097,0.000,0.042,,,
signoff,dsk_plane,2026-12-22-top-route-2 recorded make signoff (SIGNOFF PASS),0f398b1,0.002,0.000,0.052,0,0,257347
signoff,dsk_top,2026-12-22-top-route-2 recorded make signoff (SIGNOFF PASS),0f398b1,0.100,0.000,0.088,0,0,124961
flat,dsk_top,2026-12-22-top-route-2 recorded make signoff (func slow setup; func fast hold),0f398b1,0.100,0.000,0.052,,,
eco,dsk_plane,2026-12-23-eco-2 E (signed-off cells locked; three rounds),uncommitted,-0.520,,0.096,,,
eco,dsk_plane,2026-12-23-eco-2 G (taps on 9 distant nets; stopped after round 2),uncommitted,-0.345,,0.096,,,
eco,dsk_plane,2026-12-23-eco-2 I (taps on 17 nets; stopped in round 3 by RSZ-0074),uncommitted,-0.093,,0.100,,,
eco,dsk_plane,2026-12-23-eco-2 J (untouched nets dont_touch; three rounds),7942352,-0.296,,0.101,,0,
repair,dsk_top_eco,2026-12-23-eco-2 (top on the J views),7942352,0.109,,0.084,,0,
signoff,dsk_plane,2026-12-23-eco-2 release run of the frozen partition (signoff run --release; SIGNOFF PASS),0f398b1,0.002,0.000,0.052,0,0,257347
signoff,dsk_top,2026-12-23-eco-2 release run of the frozen top (signoff run --release; SIGNOFF PASS),0f398b1,0.100,0.000,0.088,0,0,124961
signoff,dsk_plane_eco,2026-12-23-eco-2 J recorded run (FAIL: setup),7942352,-0.296,-0.396,0.052,0,0,259468
signoff,dsk_plane_eco,2026-12-23-eco-2 J release run (FAIL: setup),7942352,-0.296,-0.396,0.052,0,0,259468
signoff,dsk_top_eco,2026-12-23-eco-2 (stopped in DRC; clock slew 152.68 ps at typ),7942352,,,,,,
flat,dsk_top_eco,2026-12-23-eco-2 (both ECO levels flat; func slow setup; func fast hold),7942352,-0.296,-1.585,0.052,,,
signoff,dsk_plane_eco,2026-12-23-eco-3 A recorded run (FAIL: lookup result output budget),a64ec5f,-0.000238,-0.000238,0.052,0,0,260343
signoff,dsk_plane_eco,2026-12-23-eco-3 B recorded run (SIGNOFF PASS),787bca8,0.00169,0.000,0.052,0,0,260437
signoff,dsk_plane_eco,2026-12-23-eco-3 B release run (signoff run --release; SIGNOFF PASS),91f107e,0.00169,0.000,0.052,0,0,260437
place,dsk_top_eco,2026-12-23-eco-3 top built anew on the present ECO views (stopped: GRT-0116 after repair),aafdab1,-1.060,,0.021,,,
eco,dsk_top_eco,2026-12-23-eco-3 ECO on the signed-off top (repair round 2 extraction; slow setup; fast hold),8bc84c1,0.131,0.000,0.088,,,
flat,dsk_top_eco,2026-12-23-eco-3 (both ECO levels flat; func slow setup; func fast hold),8bc84c1,0.130,0.000,0.052,,,
signoff,dsk_top_eco,2026-12-23-eco-3 recorded run (SIGNOFF PASS),4fdb08d,0.131,0.000,0.088,0,0,126475
signoff,dsk_top_eco,2026-12-23-eco-3 release run (FAIL: record only; 3 figures not yet recorded),4fdb08d,0.131,0.000,0.088,0,0,126475
signoff,dsk_top_eco,2026-12-23-release-1 release run (signoff run --release; SIGNOFF PASS),5274bbf,0.131,0.000,0.088,0,0,126475
signoff,dsk_plane,2026-12-23-release-1 make signoff from a clean clone (SIGNOFF PASS),5274bbf,0.002,0.000,0.052,0,0,257347
signoff,dsk_top,2026-12-23-release-1 make signoff from a clean clone (SIGNOFF PASS),5274bbf,0.100,0.000,0.088,0,0,124961
signoff,dsk_plane_eco,2026-12-23-release-1 make signoff from a clean clone (SIGNOFF PASS),5274bbf,0.00169,0.000,0.052,0,0,260437
signoff,dsk_top_eco,2026-12-23-release-1 make signoff from a clean clone (SIGNOFF PASS),5274bbf,0.131,0.000,0.088,0,0,126475
spare,dsk_plane_spare,2026-12-24-spare-1 held wires (155 router violations left),uncommitted,,,,,155,
spare,dsk_plane_spare,2026-12-24-spare-1 nearest tree net taps (port skew 0.557 ns),uncommitted,-0.023,,-0.185,0,0,
spare,dsk_plane_spare,2026-12-24-spare-1 trunk taps up to 800 um (GRT-0232),uncommitted,,,,,,
spare,dsk_plane_spare,2026-12-24-spare-1 one tap a tree net (lookup result -0.044 ns at 5.95),uncommitted,-0.044,,-0.0085,0,0,
signoff,dsk_plane_spare,2026-12-24-spare-1 recorded run (SIGNOFF PASS),85a2bdf,0.0552,0.000,0.0145,0,0,270752
spare,dsk_top_spare,2026-12-24-spare-1 stopped at island 1 (no clock tree net within 600 um),uncommitted,,,,,,
place,dsk_plane,2026-12-24-release-2 run 1 (head search over known entries; stopped after the tree),5e9f83c,-0.487,-2.514,-0.280,,,225764
place,dsk_plane,2026-12-24-release-2 run 2,5e9f83c,0.021,0.000,-0.280,,,217968
grt,dsk_plane,2026-12-24-release-2 run 2,5e9f83c,-0.078,,,0,,
route,dsk_plane,2026-12-24-release-2 run 2 (extracted; before repair),5e9f83c,0.045,,0.048,,0,
repair,dsk_plane,2026-12-24-release-2 run 2 (one round),5e9f83c,0.045,,0.051,,0,
signoff,dsk_plane,2026-12-24-release-2 recorded make signoff-plane (SIGNOFF PASS),2d57925,0.047,0.000,0.051,0,0,256491
place,dsk_top,2026-12-24-release-2 run 1 (keep compare after the newest select),cc59c2b,-0.802,-8.855,-0.175,,,114400
grt,dsk_top,2026-12-24-release-2 run 1 (repair in progress; stopped),cc59c2b,-0.636,,,0,,
place,dsk_top,2026-12-24-release-2 run 2,3f2b85c,-1.655,-31.555,-0.175,,,114402
cts,dsk_top,2026-12-24-release-2 run 2,3f2b85c,-1.949,,,,,
grt,dsk_top,2026-12-24-release-2 run 2,3f2b85c,0.064,,,0,,
route,dsk_top,2026-12-24-release-2 run 2 (extracted; before repair),3f2b85c,-0.244,,0.092,,0,
repair,dsk_top,2026-12-24-release-2 run 2 (round 1),3f2b85c,-0.082,,0.090,,,
repair,dsk_top,2026-12-24-release-2 run 2 (round 2 sizing only; round 3 stopped RSZ-0074),9f7109e,-0.150,,0.090,,,
place,dsk_top,2026-12-25-release-3 copy A (gates in region groups; stopped RSZ-2008),e586923,,,,,,
place,dsk_top,2026-12-25-release-3 copy B (as A; regions removed after global placement; stopped RSZ-2008),e586923,,,,,,
place,dsk_top,2026-12-25-release-3 copy D (as B without the max transition; stopped RSZ-2008),e586923,,,,,,
place,dsk_top,2026-12-25-release-3 copy C (no regions; 4 threads),e586923,0.262,0.000,-0.173,,,115258
place,dsk_top,2026-12-25-release-3 run 3,d68eac6,0.262,0.000,-0.173,,,115258
cts,dsk_top,2026-12-25-release-3 run 3,d68eac6,0.122,,,,,
grt,dsk_top,2026-12-25-release-3 run 3,d68eac6,0.202,,,0,,
route,dsk_top,2026-12-25-release-3 run 3 (extracted; before repair),d68eac6,0.431,,0.086,,0,
repair,dsk_top,2026-12-25-release-3 run 3 (round 1; clock slew stage),d68eac6,0.431,,0.086,,,
place,dsk_top,2026-12-25-release-4 run 4,bb076e2,0.455,0.000,-0.173,,,116552
cts,dsk_top,2026-12-25-release-4 run 4,bb076e2,0.082,,,,,
grt,dsk_top,2026-12-25-release-4 run 4,bb076e2,0.120,,0.053,0,,
route,dsk_top,2026-12-25-release-4 run 4 (extracted; before repair),bb076e2,0.225,,0.053,,0,
repair,dsk_top,2026-12-25-release-4 run 4 (round 1; clock slew stage),bb076e2,0.224,,0.053,,,
signoff,dsk_plane,2026-12-25-release-4 recorded run (SIGNOFF PASS),8e32a90,0.047,0.000,0.051,0,0,256491
signoff,dsk_top,2026-12-25-release-5 recorded make signoff-top (SIGNOFF PASS),3a1983e,0.224,0.000,0.053,0,0,133340
signoff,dsk_top,2026-12-25-release-5 recorded make signoff-top on 8e32a90 (SIGNOFF FAIL: levels read a stale partition report),8e32a90,0.224,0.000,0.053,0,0,133340
grt,dsk_plane,2026-12-26-antenna-1 (876 antenna cells at the SRAM pins),5aa34cd,-0.070,,,,,
route,dsk_plane,2026-12-26-antenna-1 (extracted; before repair),5aa34cd,-0.016,,0.058,,0,
repair,dsk_plane,2026-12-26-antenna-1 (two rounds),5aa34cd,0.005,,0.058,,0,
signoff,dsk_plane,2026-12-26-antenna-1 recorded make signoff-plane (SIGNOFF PASS),5aa34cd,0.007,0.000,0.058,0,0,261272
route,dsk_top,2026-12-26-antenna-1 (extracted; before repair),5aa34cd,0.267,,0.016,,0,
repair,dsk_top,2026-12-26-antenna-1 (round 1; clock slew stage),5aa34cd,0.267,,0.056,,,
signoff,dsk_top,2026-12-26-antenna-1 recorded make signoff-top (SIGNOFF PASS),5aa34cd,0.268,0.000,0.056,0,0,132433
grt,dsk_plane,2026-12-26-doubt-1 (876 antenna cells at the SRAM pins),8061516,-0.012,,,,,
route,dsk_plane,2026-12-26-doubt-1 (extracted; before repair),8061516,0.010,,0.045,,0,
repair,dsk_plane,2026-12-26-doubt-1 (round 1),8061516,0.010,,0.052,,0,
signoff,dsk_plane,2026-12-26-doubt-1 recorded make signoff-plane (SIGNOFF PASS),8061516,0.010,0.000,0.052,0,0,262609
route,dsk_top,2026-12-26-doubt-1 (extracted; before repair),8061516,0.529,,0.050,,0,
repair,dsk_top,2026-12-26-doubt-1 (round 1; clock slew stage),8061516,0.529,,0.075,,,
signoff,dsk_top,2026-12-26-doubt-1 recorded make signoff-top (SIGNOFF PASS),8061516,0.528,0.000,0.075,0,0,131508
