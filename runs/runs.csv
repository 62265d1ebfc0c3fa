run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
001-bloom-counters,lsq_bank BLOOM_COUNTERS=256 (first synthesis),synthesis,3,,,,,7989.0,44172,4138729 and work tree
001-bloom-counters,lsq_bank BLOOM_COUNTERS=128,synthesis,4,,,,,6803.5,35840,4138729 and work tree
001-bloom-counters,lsq_bank BLOOM_COUNTERS=512,synthesis,8,,,,,9959.5,58114,4138729 and work tree
002-top-synthesis,lsq_top with lsq_bank as a black box (first synthesis),synthesis,-3093,,,,,1145.0,7588,4138729 and work tree
003-resynthesis,lsq_bank BLOOM_COUNTERS=256,synthesis,1,,,,,7607.4,41160,4138729 and work tree
003-resynthesis,lsq_bank BLOOM_COUNTERS=128,synthesis,1,,,,,6663.2,34408,4138729 and work tree
003-resynthesis,lsq_bank BLOOM_COUNTERS=512,synthesis,2,,,,,9660.4,55929,4138729 and work tree
003-resynthesis,lsq_top with the partition's slow view,synthesis,-3102,,,,,1134.3,7515,4138729 and work tree
004-bank-route,lsq_bank first routed run,signoff,19.7,0,8.0,0,0,7750.7,46283,87f01fa and work tree
004-bank-route,lsq_bank register file clock buffers and port buffers,signoff,34.0,0,7.9,0,0,7687.8,46392,87f01fa and work tree
004-bank-route,lsq_bank port buffer restored by the ECO,signoff,35.6,0,7.9,0,0,7687.9,46393,87f01fa and work tree
005-top-route,lsq_top partitions balanced to their latest register,global route,-114.9,-12904.3,1.6,0,,3491.6,29434,87f01fa and work tree
005-top-route,lsq_top delay cells at the partition clock pins,global route,-154.1,-4674.7,8.0,0,,3475.6,28820,87f01fa and work tree
005-top-route,lsq_top without hold delay cells,global route,,,,GRT-0232,,,,87f01fa and work tree
005-top-route,lsq_top without crosstalk buffering (trial),global route,-31.9,-464.9,5.9,0,,,21620,87f01fa and work tree
005-top-route,lsq_top port buffers kept at every pin,global route,-117.9,,12.7,0,,,22074,87f01fa and work tree
005-top-route,lsq_top high effort and 30% slew margin (trial),global route,-48.7,,10.1,0,,,22117,87f01fa and work tree
005-top-route,lsq_top second partition views and one repair round,global route,-52.5,,14.1,0,,,21410,87f01fa and work tree
005-top-route,lsq_top second partition views and three repair rounds,detailed route,-0.9,0,14.6,0,0,,,87f01fa and work tree
005-top-route,lsq_top third partition views,global route,15.5,0,14.0,0,,2481.5,18646,87f01fa and work tree
005-top-route,lsq_top third partition views,eco,48.0,0,11.7,0,0,,,87f01fa and work tree
006-eco-trial,lsq_bank copy with a 14 ps hold margin,eco,24.0,0,13.3,0,0,,,87f01fa and work tree
005-top-route,lsq_top first whole run,signoff,38.0,0,-8.1,0,0,2483.0,18664,87f01fa and work tree
005-top-route,lsq_top ECO hold margin of 20 ps (timing and routing only),signoff,39.2,0,5.5,0,,,,87f01fa and work tree
005-top-route,lsq_top rebuilt from the changed RTL (timing and routing only),signoff,-0.7,-0.7,19.3,0,,,19827,3e844b7 and work tree
004-bank-route,lsq_bank rebuilt with the final flow and testbench,signoff,35.6,0,7.9,0,0,7687.9,46393,3e844b7 and work tree
004-bank-route,lsq_bank whole run after the directed cases (gatesim build out of memory),signoff,35.6,0,7.9,0,0,7687.9,46393,0c4e66d and work tree
007-top-closure,lsq_bank whole run revision a (PASS),signoff,35.6,0,7.9,0,0,7687.9,46393,90954c0 and work tree
007-top-closure,lsq_bank whole run revision b (PASS),signoff,35.6,0,7.9,0,0,7687.9,46393,90954c0 and work tree
007-top-closure,lsq_top new grid and ECO port delays (whole run; crossings failed),signoff,47.0,0,8.0,0,0,2491.8,19385,88df8b5
007-top-closure,lsq_top reset bypass kept apart (whole run; levels failed),signoff,14.3,0,1.7,0,0,2428.3,18894,b83dec6
007-top-closure,lsq_bank whole run revision a on the changed testbench files (PASS),signoff,35.6,0,7.9,0,0,7687.9,46393,b83dec6
007-top-closure,lsq_top revision b with the APB unit in the west column,route_detail,47.6,,5.0,0,0,,,5ab6c1e
007-top-closure,lsq_top whole run revision a (PASS),signoff,14.3,0,1.7,0,0,2428.3,18894,5ab6c1e
009-revision-b-closure,lsq_top revision b whole run on its first ECO'd layout (clocks and levels failed),signoff,59.7,0,2.9,0,0,2562.4,20799,a4b8c1d and work tree
009-revision-b-closure,lsq_top revision b with chain ends stitched from ungated flops (dropped),route_global,-145.3,,14.2,,,,,d1dc3fe and work tree
009-revision-b-closure,lsq_top revision a with chain ends stitched from ungated flops (dropped),route_detail,-5.4,,7.5,0,,,,d1dc3fe and work tree
009-revision-b-closure,lsq_top revision b ECO with scan chain 66's late end moved,eco,49.9,0,4.7,0,0,,,410909d
009-revision-b-closure,make signoff clean build: lsq_bank-a (PASS),signoff,35.6,0,7.9,0,0,7687.9,46393,aea5ad0
009-revision-b-closure,make signoff clean build: lsq_bank-b (PASS),signoff,35.6,0,7.9,0,0,7687.9,46393,aea5ad0
009-revision-b-closure,make signoff clean build: lsq_top-a (PASS),signoff,14.3,0,1.7,0,0,2428.3,18894,aea5ad0
009-revision-b-closure,make signoff clean build: lsq_top-b (PASS),signoff,59.8,0,2.4,0,0,2561.5,20769,aea5ad0
009-revision-b-closure,release run lsq_bank-a (PASS),signoff,35.6,0,7.9,0,0,7687.9,46393,0926f6a
009-revision-b-closure,release run lsq_bank-b (PASS),signoff,35.6,0,7.9,0,0,7687.9,46393,0926f6a
009-revision-b-closure,release run lsq_top-a (PASS),signoff,14.3,0,1.7,0,0,2428.3,18894,0926f6a
009-revision-b-closure,release run lsq_top-b (PASS),signoff,59.8,0,2.4,0,0,2561.5,20769,0926f6a
010-shift-mode-timing,lsq_bank timing only on release 1.0's layout (shift mode times scan_en),signoff,35.6,0,7.9,,,7687.9,46393,f4906db
010-shift-mode-timing,lsq_top-a timing only on release 1.0's layout (shift mode times scan_en and resets),signoff,14.3,0,1.7,,,2428.3,18894,f4906db
010-shift-mode-timing,lsq_top-b timing only on release 1.0's layout (shift mode times scan_en and resets),signoff,59.8,0,2.4,,,2561.5,20769,f4906db
011-revision-b-clock-tree,lsq_top-b fence holds the 419 APB registers (scan swap keeps groups),route_global,-245.7,,,,,,,f4906db and work tree
011-revision-b-clock-tree,lsq_top-b fence holds the 49 apb_clk registers,route_global,-184.9,,,,,,,trial copy of the flow
011-revision-b-clock-tree,lsq_top-b fence holds the registers of both crossings,route_global,-258.7,,,,,,,trial copy of the flow
011-revision-b-clock-tree,lsq_top-b no fence,route_global,-156.3,,,,,,,trial copy of the flow
011-revision-b-clock-tree,lsq_top-b fence with no member,route_global,-68.1,,,,,,,trial copy of the flow
011-revision-b-clock-tree,lsq_top-b fence lifted before the tree (placement as release 1.0),route_global,-33.2,,,,,,,trial copy of the flow
011-revision-b-clock-tree,lsq_top-b fence lifted before the tree,route_detail,-3.8,,11.8,0,0,,,d599bf0
011-revision-b-clock-tree,lsq_top-b fence lifted before the tree (FAIL: levels and record only),signoff,6.1,0,0.3,0,0,2606.1,21461,d599bf0
012-release-1-1,make signoff clean build: lsq_bank-a (PASS),signoff,35.6,0,7.9,0,0,7687.9,46393,0a07074
012-release-1-1,make signoff clean build: lsq_bank-b (PASS),signoff,35.6,0,7.9,0,0,7687.9,46393,0a07074
012-release-1-1,make signoff clean build: lsq_top-a (PASS),signoff,14.3,0,1.7,0,0,2428.3,18894,0a07074
012-release-1-1,make signoff clean build: lsq_top-b (PASS),signoff,6.1,0,0.3,0,0,2606.1,21461,0a07074
013-power-and-area-recovery,lsq_bank release 1.1 placement: 24 sinks in 20 um and scan restitched in tree order,global route,11.4,0,10.9,0,,7463.3,42813,7abc976 and work tree
013-power-and-area-recovery,lsq_bank release 1.1 placement: 24 sinks in 40 um and scan restitched,global route,17.5,0,11.1,0,,7397.5,41854,7abc976 and work tree
013-power-and-area-recovery,lsq_bank release 1.1 placement: 32 sinks in 60 um and scan restitched (adopted),global route,17.7,0,11.0,0,,7350.8,41355,7abc976 and work tree
013-power-and-area-recovery,lsq_bank release 1.1 placement: 44 sinks in 80 um and scan restitched,global route,15.6,0,9.6,0,,7333.1,41092,7abc976 and work tree
013-power-and-area-recovery,lsq_top-b working build: ECO setup margin 0 (sign-off timing only),signoff,-13.2,,12.8,0,,,21978,562ede4 and work tree
013-power-and-area-recovery,lsq_top-b working build: ECO setup margin 15 (sign-off timing only),signoff,-7.6,,,0,,,,562ede4 and work tree
013-power-and-area-recovery,lsq_top-b working build: ECO setup margin 30 and hold buffers trimmed (sign-off timing only),signoff,10.3,,12.8,0,,,,65a7be5
013-power-and-area-recovery,make signoff clean build: lsq_bank-a (PASS),signoff,38.4,0,11.4,0,0,7290.5,40819,dc40e9c
013-power-and-area-recovery,make signoff clean build: lsq_bank-b (PASS),signoff,38.4,0,11.4,0,0,7290.5,40819,dc40e9c
013-power-and-area-recovery,make signoff clean build: lsq_top-a (PASS; own SLVT check failed at 35.1%),signoff,52.7,0,4.5,0,0,2415.7,18876,dc40e9c
013-power-and-area-recovery,make signoff clean build: lsq_top-b (PASS),signoff,10.3,0,12.8,0,0,2807.9,21919,dc40e9c
013-power-and-area-recovery,make signoff clean build: lsq_bank-a (PASS),signoff,38.4,0,11.4,0,0,7290.5,40819,54fe0a5
013-power-and-area-recovery,make signoff clean build: lsq_bank-b (PASS),signoff,38.4,0,11.4,0,0,7290.5,40819,54fe0a5
013-power-and-area-recovery,make signoff clean build: lsq_top-a (PASS),signoff,55.5,0,4.3,0,0,2414.7,18852,54fe0a5
013-power-and-area-recovery,make signoff clean build: lsq_top-b (PASS),signoff,10.3,0,12.8,0,0,2807.9,21919,54fe0a5
014-base-with-spares,base sign-off: lsq_bank-a (PASS),signoff,20.1,0,12.1,0,0,7341.7,40841,1952947
014-base-with-spares,base sign-off: lsq_bank-b (PASS),signoff,20.1,0,12.1,0,0,7341.7,40841,1952947
014-base-with-spares,base sign-off: lsq_top-a (PASS),signoff,48.0,0,4.4,0,0,2786.2,21902,1952947
014-base-with-spares,base sign-off: lsq_top-b (PASS),signoff,74.0,0,7.1,0,0,2711.7,21572,1952947
015-count-freeze-in-metal,make signoff clean build: lsq_bank-a (PASS),signoff,20.1,0,12.1,0,0,7341.7,40841,835c8e4
015-count-freeze-in-metal,make signoff clean build: lsq_bank-b (PASS),signoff,20.1,0,12.1,0,0,7341.7,40841,835c8e4
015-count-freeze-in-metal,make signoff clean build: lsq_top-a (PASS),signoff,47.9,0,4.4,0,0,2786.2,21902,835c8e4
015-count-freeze-in-metal,make signoff clean build: lsq_top-b (PASS),signoff,74.1,0,6.2,0,0,2711.7,21572,835c8e4
016-revision-b-base-to-plan,lsq_top-b fence holds the APB unit's 435 cells,route_global,-56.1,-467.3,7.8,,,,,37436d1 and work tree
016-revision-b-base-to-plan,lsq_top-b and the resolver's outputs in the north strip,route_global,-39.9,-269.7,,,,,,37436d1 and work tree
016-revision-b-base-to-plan,lsq_top-b and the resolver's outputs in the north strip,route_detail,10.1,0,-3.0,,0,,,37436d1 and work tree
016-revision-b-base-to-plan,lsq_top-b and the resolver's outputs in the north strip,eco_3,21.6,0,5.9,,0,,,37436d1 and work tree
016-revision-b-base-to-plan,lsq_top_base-b (signoff --only parasitics slack clocks electrical),signoff,16.3,,6.0,,,,,37436d1 and work tree
016-revision-b-base-to-plan,lsq_top-b and the ECO's setup margin 25 ps,eco_3,37.2,0,5.9,,0,,,380ddc5
016-revision-b-base-to-plan,lsq_top_base-b (signoff --only parasitics slack clocks electrical),signoff,39.4,,6.0,,,,,380ddc5
016-revision-b-base-to-plan,lsq_top-b changed (whole signoff run; every check passed but record),signoff,39.4,0,6.0,0,0,2754.6,21753,7f7f2ec
016-revision-b-base-to-plan,make signoff clean build: lsq_bank-a (PASS),signoff,20.1,0,12.1,0,0,7341.7,40841,074667b
016-revision-b-base-to-plan,make signoff clean build: lsq_bank-b (PASS),signoff,20.1,0,12.1,0,0,7341.7,40841,074667b
016-revision-b-base-to-plan,make signoff clean build: lsq_top-a (PASS),signoff,47.9,0,4.4,0,0,2786.2,21902,074667b
016-revision-b-base-to-plan,make signoff clean build: lsq_top-b (PASS),signoff,39.4,0,6.0,0,0,2754.6,21753,074667b
016-revision-b-base-to-plan,clean build: lsq_bank_base-b (PASS),signoff,20.1,0,12.1,0,0,7341.7,40841,074667b
016-revision-b-base-to-plan,clean build: lsq_top_base-b (PASS; its first run stopped at power ir levels),signoff,39.4,0,6.0,0,0,2754.6,21753,074667b
017-grade-950-first-timing,release 1.4 lsq_bank-a at the grade's constraints (make measure-950),signoff,1.7,0,12.1,,,,,0d46517
017-grade-950-first-timing,release 1.4 lsq_top-b at the grade's constraints (make measure-950),signoff,0.2,0,6.0,,,,,0d46517
018-grade-950-layouts,lsq_bank_950 with the bank_id false path,eco,14.2,0,12.3,,0,,,90b7407
018-grade-950-layouts,lsq_bank_950 with the bank_id false path (whole signoff; crossings and constrained failed),signoff,14.3,0,12.1,0,0,7401.9,,90b7407
018-grade-950-layouts,lsq_top_950 layout 1 (partition with the false path),route_global,-42.7,,7.0,,,,,7b6bb48
018-grade-950-layouts,lsq_top_950 layout 1,eco_3,27.3,0,8.1,,0,,,7b6bb48
018-grade-950-layouts,lsq_top_950 layout 1 (signoff --only timing),signoff,26.6,,8.2,,,,,7b6bb48
018-grade-950-layouts,lsq_bank_950 without the false path,eco,17.8,0,11.1,,0,,,59d2912
018-grade-950-layouts,lsq_top_950 layout 2 (stopped under -40 ps),route_global,-71.2,-3928.5,9.3,,,,,59d2912
018-grade-950-layouts,lsq_top_950 layout 3 (verdict outputs held west; stopped),route_global,-138.3,-15341.0,-26.2,,,,,59d2912 and work tree
018-grade-950-layouts,lsq_top_950 layout 4 (detailed routing from -80 ps),route_detail,-26.1,,4.2,,0,,,eb2f6a4
018-grade-950-layouts,lsq_top_950 layout 4,eco_3,33.2,0,8.8,,0,,,eb2f6a4
018-grade-950-layouts,lsq_bank_950 (whole signoff run in the working build),signoff,21.2,0,10.8,0,0,7383.7,41873,eb2f6a4
018-grade-950-layouts,lsq_top_950 (whole signoff run in the working build),signoff,32.8,0,10.1,0,0,2760.0,21331,eb2f6a4
019-release-1-5,make signoff clean build: lsq_bank-a (PASS),signoff,20.1,0,12.1,0,0,7341.7,40841,91b829f
019-release-1-5,make signoff clean build: lsq_bank-b (PASS),signoff,20.1,0,12.1,0,0,7341.7,40841,91b829f
019-release-1-5,make signoff clean build: lsq_top-a (first run killed for lack of memory; second run PASS),signoff,47.9,0,4.4,0,0,2786.2,21902,91b829f
019-release-1-5,make signoff clean build: lsq_top-b (PASS),signoff,39.4,0,6.0,0,0,2754.6,21753,91b829f
019-release-1-5,make signoff clean build: lsq_bank_950 (PASS),signoff,21.2,0,10.8,0,0,7383.7,41873,91b829f
019-release-1-5,make signoff clean build: lsq_top_950 (PASS),signoff,32.8,0,10.1,0,0,2760.0,21331,91b829f
020-release-1-6,working build lsq_top-a (second ECO round left one V6 cut-spacing violation),eco,8.0,0,6.3,0,1,63184.0,238929,fd15f26
020-release-1-6,working build lsq_top_950 (stopped at global route under the -80 ps gate),route_global,-87.1,-2827.9,10.8,0,,2773.0,22097,fd15f26
020-release-1-6,working build lsq_bank-a trial sign-off without function checks (die 131.328 um wide over the area goal),signoff,16.9,0,11.6,0,0,,41851,bab8f7c
020-release-1-6,make signoff release build: lsq_bank-a (PASS),signoff,20.5,0,11.8,0,0,7437.5,42121,2a17a58
020-release-1-6,make signoff release build: lsq_bank-b (PASS),signoff,20.5,0,11.8,0,0,7437.5,42121,2a17a58
020-release-1-6,make signoff release build: lsq_bank_950 (PASS),signoff,22.2,0,12.0,0,0,7491.9,42662,2a17a58
020-release-1-6,make signoff release build: lsq_top-a (PASS),signoff,14.6,0,7.8,0,0,2837.4,22415,2a17a58
020-release-1-6,make signoff release build: lsq_top_950 (PASS),signoff,13.3,0,8.7,0,0,2815.9,22473,2a17a58
020-release-1-6,make signoff release build: lsq_top-b (first run killed for lack of memory; second run PASS),signoff,28.7,0,5.5,0,0,2668.0,20870,2a17a58
021-release-1-7,release clone lsq_top-b (stopped at global route under the -40 ps gate),route_global,-64.9,-776.9,,0,,2755.3,23172,1a1b468
021-release-1-7,release clone: lsq_bank-a (PASS),signoff,24.3,0,12.4,0,0,7492.2,42111,a887186
021-release-1-7,release clone: lsq_bank-b (PASS),signoff,24.3,0,12.4,0,0,7492.2,42111,e80ce35
021-release-1-7,release clone: lsq_bank_950 (PASS),signoff,27.5,0,10.1,0,0,7537.8,42804,e80ce35
021-release-1-7,release clone: lsq_top-a (PASS),signoff,4.8,0,5.0,0,0,2912.2,23597,e80ce35
021-release-1-7,release clone: lsq_top_950 (PASS),signoff,33.3,0,4.2,0,0,2676.2,20652,e80ce35
021-release-1-7,release clone: lsq_top-b (PASS),signoff,20.7,0,5.4,0,0,2803.8,22722,e80ce35
