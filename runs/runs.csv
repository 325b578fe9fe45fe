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
009,2026-12-24,cfddadc,eddy_engine,synthesis,,,,,,1274840,,44726
009,2026-12-24,cfddadc,eddy_engine,global_place,0.513,0.00,-0.449,0.099,,1481101,46.6,50263
009,2026-12-24,cfddadc,eddy_engine,detail_place,0.301,0.00,-0.395,,,1494254,47.0,51930
010,2026-12-24,cfddadc,eddy_pic,synthesis,,,,,,7825352,,37035
010,2026-12-24,cfddadc,eddy_pic,global_place,-0.027,-0.03,-0.505,,,14943266,86.8,43170
010,2026-12-24,cfddadc,eddy_pic,detail_place,0.029,0.00,-0.496,,,14957469,86.9,45017
010,2026-12-24,cfddadc,eddy_pic,detail_place,-0.250,-0.58,-0.557,,,14960066,86.9,45321
010,2026-12-24,cfddadc,eddy_engine,detail_place,0.347,0.00,-0.407,,,1496125,47.1,51955
010,2026-12-24,cfddadc,eddy_pic,detail_place,-0.038,-0.07,-0.484,,,14955479,86.9,44783
010,2026-12-24,cfddadc,eddy_engine,detail_place,0.392,0.00,-0.391,,,1496179,47.1,51958
010,2026-12-24,cfddadc,eddy_pic,detail_place,-1.489,-5.17,-0.510,,,14961508,86.9,45098
010,2026-12-24,cfddadc,eddy_engine,detail_place,0.647,0.00,-0.410,,,1487281,46.8,51152
010,2026-12-24,cfddadc,eddy_pic,detail_place,0.405,0.00,-0.490,,,14957781,86.9,44794
011,2026-12-24,cfddadc,eddy_engine,cts,0.482,0.00,0.054,,,1528132,48.1,53957
011,2026-12-24,cfddadc,eddy_engine,global_route,0.514,0.00,-0.204,42,,1528132,48.1,53957
011,2026-12-24,cfddadc,eddy_engine,cts,0.572,0.00,0.088,,,1530662,48.2,54434
011,2026-12-24,cfddadc,eddy_engine,global_route,0.579,0.00,0.100,2,,1539179,48.4,55655
011,2026-12-24,cfddadc,eddy_engine,detail_route,0.595,0.00,0.058,,0,1539179,48.4,55655
012,2026-12-24,cfddadc,eddy_pic,detail_place,-0.439,-0.44,-0.490,,,14959895,86.9,44901
012,2026-12-24,cfddadc,eddy_pic,detail_place,0.385,0.00,-0.490,,,14956920,86.9,44919
012,2026-12-24,cfddadc,eddy_engine,synthesis,,,,,,1274840,,44726
012,2026-12-24,cfddadc,eddy_engine,global_place,0.414,0.00,-0.567,0.099,,1480421,46.6,50087
012,2026-12-24,cfddadc,eddy_engine,detail_place,0.638,0.00,-0.533,,,1489172,46.9,51302
012,2026-12-24,cfddadc,eddy_pic,synthesis,,,,,,7805549,,36994
012,2026-12-24,cfddadc,eddy_pic,global_place,-0.395,-1.77,-0.563,0.099,,14941635,86.8,43162
012,2026-12-24,cfddadc,eddy_pic,detail_place,0.738,0.00,-0.522,,,14959942,86.9,44994
013,2026-12-24,cfddadc,eddy_engine,early_signoff,,,,,,,,
013,2026-12-24,cfddadc,eddy_pic,early_signoff,,,,,,,,
014,2026-12-24,810e278,eddy_engine,final,0.595,0.00,0.058,,0,1539179,48.4,55655
014,2026-12-24,810e278,eddy_engine,signoff,0.599,,0.068,,0,,,
015,2026-12-24,810e278,eddy_pic,synthesis,,,,,,14398431,,37049
015,2026-12-24,810e278,eddy_pic,detail_place,0.751,0.00,-0.513,,,14958182,86.9,44781
015,2026-12-24,810e278,eddy_pic,cts,0.275,0.00,0.074,,,15000035,87.2,47319
015,2026-12-24,810e278,eddy_pic,global_route,0.364,0.00,-0.057,80167,,15027761,87.3,50227
015,2026-12-24,810e278,eddy_pic,global_route,-0.298,-0.30,-0.064,54666,,15025967,87.3,49926
015,2026-12-24,810e278,eddy_pic,global_place,0.353,0.00,-0.504,,,14950840,86.9,43909
015,2026-12-24,810e278,eddy_pic,detail_place,0.739,0.00,-0.482,,,14961833,86.9,45069
015,2026-12-24,810e278,eddy_pic,cts,0.544,0.00,0.074,,,14994955,87.1,46616
015,2026-12-24,810e278,eddy_pic,global_route,0.085,0.00,0.100,49260,,15022017,87.3,49486
015,2026-12-24,810e278,eddy_pic,detail_route,-0.099,-0.24,-0.041,,47770,15022517,87.3,49578
016,2026-12-24,810e278,eddy_engine,signoff,0.599,,0.068,,0,,,
017,2026-12-24,810e278,eddy_pic,signoff,-1.478,,-1.970,,47770,,,
018,2026-12-24,5ac5ffe,eddy_pic,global_place,-0.922,-12.89,-0.116,,,14950624,81.9,43948
018,2026-12-24,5ac5ffe,eddy_pic,detail_place,0.760,0.00,-0.070,,,14980570,82.1,46290
018,2026-12-24,5ac5ffe,eddy_pic,cts,0.582,0.00,0.084,,,14999638,82.2,47627
018,2026-12-24,5ac5ffe,eddy_pic,global_route,0.423,0.00,0.100,119,,15025384,82.3,50806
018,2026-12-24,5ac5ffe,eddy_pic,detail_route,0.393,0.00,0.053,,0,15025411,82.3,50813
018,2026-12-24,5ac5ffe,eddy_pic,eco,0.393,0.00,0.091,,0,15030541,82.4,51493
018,2026-12-24,5ac5ffe,eddy_pic,final,0.393,0.00,0.091,,,15030541,82.4,51493
019,2026-12-24,5ac5ffe,eddy_engine,signoff,0.599,,0.068,,0,,,
020,2026-12-24,5ac5ffe,eddy_pic,signoff,0.428,,0.094,,0,893891,82.4,51493
021,2026-12-24,9780daa,eddy_pic,flat_timing,0.179,0.00,0.054,,,,,
022,2026-12-24,6b12178,eddy_engine,release,0.599,,0.068,,0,,,
022,2026-12-24,6b12178,eddy_pic,release,0.428,,0.094,,0,893891,82.4,51493
024,2026-12-24,fafafc6,eddy_engine,final,0.431,,0.078,0,,938118,52.2,
025,2026-12-24,f7218eb,eddy_pic,slack_check,0.232,,0.087,62,0,903756,83.6,51636
026,2026-12-24,fafafc6,eddy_engine,signoff_extra,0.419,,0.090,0,0,944510,52.2,46931
028,2026-12-24,f7218eb,eddy_pic,flat_timing,0.117,0.00,0.071,,,,,
030,2026-12-24,2a4de0e,eddy_pic,signoff_extra,0.232,,0.087,,0,903756,83.6,51636
030,2026-12-24,fd2c2d0,eddy_engine,signoff,0.419,,0.090,,0,944510,52.2,46931
030,2026-12-24,fd2c2d0,eddy_pic,signoff,0.232,,0.087,,0,903756,83.6,51636
030,2026-12-24,fd2c2d0,eddy_pic,flat_timing,0.117,0.00,0.071,,,,,
030,2026-12-24,fd2c2d0,eddy_engine,release,0.419,,0.090,,0,944510,52.2,46931
030,2026-12-24,fd2c2d0,eddy_pic,release,0.232,,0.087,,0,903756,83.6,51636
035,2026-12-25,0638b5f,eddy_engine,signoff,0.419,,0.090,,0,944511,52.2,46931
035,2026-12-25,0638b5f,eddy_pic,signoff,0.232,,0.087,,0,903756,83.6,51636
035,2026-12-25,0638b5f,eddy_pic,flat_timing,0.117,0.00,0.071,,,,,
035,2026-12-25,0638b5f,eddy_engine,release,0.419,,0.090,,0,944511,52.2,46931
035,2026-12-25,0638b5f,eddy_pic,release,0.232,,0.087,,0,903756,83.6,51636
036,2026-12-25,5f88115,eddy_engine,synthesis,,,,,,1049373,,35209
036,2026-12-25,5f88115,eddy_engine,detail_place,0.640,0.00,-0.557,,,1205536,47.0,40700
036,2026-12-25,5f88115,eddy_engine,cts,0.484,0.00,0.091,,,1241856,48.4,43164
036,2026-12-25,6ebe6e4,eddy_engine,final,0.494,0.00,0.060,0,0,849007,48.5,43351
037,2026-12-25,4b0d243,eddy_engine,signoff_timing,0.401,,0.093,369,0,968951,53.1,49855
037,2026-12-25,4b0d243,eddy_pic,signoff_timing,0.288,,0.057,76,0,1011802,84.3,61478
038,2026-12-25,9c6b92e,eddy_engine,final,0.384,0.00,0.095,,0,865467,51.8,45211
038,2026-12-25,f71fe90,eddy_engine,final,0.319,0.00,0.072,,0,860686,51.6,44487
038,2026-12-25,0c6b819,eddy_engine,final,0.523,0.00,0.065,,0,856500,51.8,44172
038,2026-12-25,0c6b819,eddy_engine,signoff_timing,0.595,,0.061,,,856500,51.8,44172
039,2026-12-25,80bac6f,eddy_engine,signoff,0.617,,0.029,,0,856088,51.7,44131
039,2026-12-25,80bac6f,eddy_pic,signoff,0.146,,0.040,,0,1003684,85.1,59741
039,2026-12-25,80bac6f,eddy_pic,flat_timing,0.171,0.00,0.029,,,,,
039,2026-12-25,d291453,eddy_engine,release,0.617,,0.029,,0,856088,51.7,44131
039,2026-12-25,80bac6f,eddy_pic,release,0.146,,0.040,,0,1003684,85.1,59741
040,2026-12-25,9c9cc4e,eddy_pic,signoff_timing,0.146,,0.040,,,,,
040,2026-12-25,9c9cc4e,eddy_pic,flat_timing,0.171,0.00,0.029,,,,,
040,2026-12-25,9c9cc4e,eddy_pic,final_trial,0.076,0.00,0.089,,,12065911,85.1,60178
040,2026-12-25,4c76e6f,eddy_pic,final,0.098,0.00,0.088,,,12064969,85.1,59741
044,2026-12-25,51cb1b4,eddy_engine,signoff,0.617,,0.029,,0,856088,51.7,44131
044,2026-12-25,51cb1b4,eddy_pic,signoff,0.146,,0.040,,0,1003684,85.1,59741
044,2026-12-25,51cb1b4,eddy_pic,flat_timing,0.171,0.00,0.029,,,,,
044,2026-12-25,51cb1b4,eddy_engine,release,0.617,,0.029,,0,856088,51.7,44131
044,2026-12-25,51cb1b4,eddy_pic,release,0.146,,0.040,,0,1003684,85.1,59741
047,2026-12-25,eb2e2d6,eddy_pic,flat_timing,0.171,0.00,0.029,,,,,
047,2026-12-25,eb2e2d6,eddy_engine,release,0.617,,0.029,,0,856088,51.7,44131
047,2026-12-25,eb2e2d6,eddy_pic,release,0.146,,0.040,,0,1003684,85.1,59741
048,2026-12-25,196d558,eddy_engine,final,0.241,0.00,0.072,1583,0,880508,52.7,46111
048,2026-12-25,196d558,eddy_pic,final,0.118,0.00,0.070,,,1033283,85.3,62052
048,2026-12-25,d1d7e55,eddy_engine,final,0.581,0.00,0.077,34,0,874317,52.5,45197
048,2026-12-25,d1d7e55,eddy_pic,final,-0.159,-2.04,0.076,629,,1068643,85.6,63946
048,2026-12-25,295ac0f,eddy_engine,final,0.525,0.00,0.075,6,0,862861,52.0,44650
048,2026-12-25,295ac0f,eddy_pic,final,0.066,0.00,0.087,4,,1021304,85.2,61639
048,2026-12-26,c5ef8b5,eddy_engine,signoff,0.585,,0.069,,0,862862,52.0,44650
048,2026-12-26,c5ef8b5,eddy_pic,signoff,0.127,,0.086,,0,1021304,85.2,61639
048,2026-12-26,c5ef8b5,eddy_pic,flat_timing,0.126,0.00,0.069,,,,,
048,2026-12-26,c5ef8b5,eddy_engine,release,0.585,,0.069,,0,862862,52.0,44650
048,2026-12-26,c5ef8b5,eddy_pic,release,0.127,,0.086,,0,1021304,85.2,61639
049,2026-12-26,71b5c57,eddy_engine,final,-0.066,-0.07,0.072,2631,0,888697,53.1,46522
049,2026-12-26,71b5c57,eddy_pic,final,0.060,0.00,0.092,,,1031626,85.3,62523
049,2026-12-26,71b5c57,eddy_engine,final,-0.055,-0.06,0.051,1602,0,867401,52.2,45068
049,2026-12-26,71b5c57,eddy_pic,final,-0.130,-0.13,0.085,143,,1054692,85.5,63474
049,2026-12-26,07ccf6e,eddy_engine,final,0.473,0.00,0.079,0,0,867640,52.2,45053
049,2026-12-26,07ccf6e,eddy_pic,final,0.084,0.00,0.093,295,,1031065,85.3,62455
049,2026-12-26,dfbdf9a,eddy_pic,final,0.156,0.00,0.093,295,,1029053,85.3,62352
049,2026-12-26,e48cb50,eddy_pic,final,0.189,0.00,0.089,295,,1029053,85.3,62352
049,2026-12-26,3c5d1dd,eddy_engine,signoff,0.501,,0.090,,0,867641,52.2,45053
049,2026-12-26,3c5d1dd,eddy_pic,signoff,0.369,,0.075,,0,1029053,85.3,62352
049,2026-12-26,3c5d1dd,eddy_pic,flat_timing,0.368,0.00,0.072,,,,,
049,2026-12-26,3c5d1dd,eddy_engine,release,0.501,,0.090,,0,867641,52.2,45053
049,2026-12-26,3c5d1dd,eddy_pic,release,0.369,,0.075,,0,1029053,85.3,62352
