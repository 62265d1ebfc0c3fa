run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
001-bloom-counters,lsq_bank BLOOM_COUNTERS=256 (first synthesis),synthesis,3,,,,,7989.0,44172,4138729 and work tree
001-bloom-counters,lsq_bank BLOOM_COUNTERS=128,synthesis,4,,,,,6803.5,35840,4138729 and work tree
001-bloom-counters,lsq_bank BLOOM_COUNTERS=512,synthesis,8,,,,,9959.5,58114,4138729 and work tree
002-top-synthesis,lsq_top with lsq_bank as a black box (first synthesis),synthesis,-3093,,,,,1145.0,7588,4138729 and work tree
003-resynthesis,lsq_bank BLOOM_COUNTERS=256,synthesis,1,,,,,7607.4,41160,4138729 and work tree
003-resynthesis,lsq_bank BLOOM_COUNTERS=128,synthesis,1,,,,,6663.2,34408,4138729 and work tree
003-resynthesis,lsq_bank BLOOM_COUNTERS=512,synthesis,2,,,,,9660.4,55929,4138729 and work tree
003-resynthesis,lsq_top with the partition's slow view,synthesis,-3102,,,,,1134.3,7515,4138729 and work tree
