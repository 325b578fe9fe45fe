run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,util_pct,cells
001,2026-12-23,55ef440,eddy_engine,synthesis,,,,,,1275921,,44779
002,2026-12-23,55ef440,eddy_engine,global_place,-0.199,-0.20,-0.600,0.099,,1475295,84.3,49575
002,2026-12-23,55ef440,eddy_engine,detail_place,0.344,0.00,-0.561,,,1486873,85.0,51098
003,2026-12-23,55ef440,eddy_engine,equivalence,,,,,,,,
004,2026-12-23,55ef440,eddy_engine,synthesis,,,,,,1276330,,44665
004,2026-12-23,55ef440,eddy_engine,global_place,-1.327,-11.12,-0.585,0.099,,1474990,84.3,49526
004,2026-12-23,55ef440,eddy_engine,detail_place,0.521,0.00,-0.563,,,1486726,85.0,51052
005,2026-12-23,55ef440,eddy_pic,synthesis,,,,,,7795740,,37079
006,2026-12-23,55ef440,eddy_pic,detail_place,-3.296,-268.91,-0.499,,,9198174,86.5,45857
006,2026-12-23,55ef440,eddy_pic,global_place,-1.703,-15.37,-0.559,0.100,,9175456,86.3,43468
006,2026-12-23,55ef440,eddy_pic,detail_place,-1.028,-2.66,-0.548,,,9195448,86.5,46058
007,2026-12-23,55ef440,eddy_engine,early_signoff,,,,,,,,
007,2026-12-23,55ef440,eddy_pic,early_signoff,,,,,,,,
