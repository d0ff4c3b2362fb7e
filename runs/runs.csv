run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place-a,place,-1.491,-33.589,0.220,14674,,5188370
place-b,place,-2.605,-315.715,0.206,16488,,5188370
place-c,place,-2.407,-102.702,0.139,828,,5189020
place-d,place,0.959,0.000,0.143,2,,5189020
place-e,place,-0.444,-1.176,0.392,3854,,5187570
place-01,place,-4.037,-16.029,0.145,9162,,5212820
place-02,place,-3.905,-63.213,0.142,5120,,5206870
place-03,place,-1.991,-2.403,0.405,927,,5206870
place-04,place,0.392,0.000,0.213,0,,5206870
place-05,place,0.477,0.000,0.143,404,,5207293
place-06,place,0.284,0.000,0.146,26,,5211658
place-07,place,0.880,0.000,0.383,0,,5209091
place-08,place,0.255,0.000,0.141,25,,5207293
place-09,place,1.463,0.000,0.391,0,,5209091
place-10,place,1.173,0.000,0.359,12,,5207000
place-11,place,0.812,0.000,0.481,8,,5207000
cts-01a,cts,,,,,,5209091
cts-01,cts,0.185,0.000,0.100,,,5209091
route-01a,route,-0.277,-2.041,0.067,15,0,5209091
route-01,route,0.152,0.000,0.046,14,0,5209091
route-02,route,-0.478,-0.940,-0.056,17,0,5209091
route-03a,route,,,,26,,5180194
route-03b,route,,,,6612,,5178448
route-03c,route,,,,,,5180194
route-03d,route,,,,1261,,5180194
route-03,route,0.124,0.000,0.032,0,0,5286588
route-04,route,0.226,0.000,0.071,0,0,5286588
route-05,route,-0.016,-0.016,0.028,0,0,5286588
route-06,route,0.333,0.000,0.030,0,0,5286588
route-07,route,0.031,0.000,0.055,0,0,5442300
place-12,global_route,,,,762,,5178448
place-13,global_route,,,,6478,,5178448
place-14,global_route,,,,62759,,5183516
place-15,global_route,,,,349,,5182783
place-16,route,-1.320,,,13,0,5182783
route-08,global_route,,,,2712,,5182783
route-09,route,0.009,0.000,0.059,101,0,5182783
route-10,route,-0.492,,-0.024,101,0,5182783
route-11,route,0.010,0.000,0.059,101,0,5182783
route-12,route,-0.351,,0.091,0,0,5182783
route-19,route,-4.761,,0.092,31,0,5182783
route-20,route,-3.051,,0.086,359,0,5182783
route-21,route,0.102,0.000,0.087,38,0,5182783
route-22,route,0.107,,0.088,467,0,5182783
route-23,route,0.124,,0.093,482,0,5182783
route-24,route,0.108,,0.016,475,0,5182783
route-25,route,0.132,0.000,0.011,475,0,5182783
route-26,route,0.132,0.000,0.011,475,0,5182783
route-27,route,0.160,0.000,0.023,130,0,5182783
route-28,route,,,,,,5182783
route-29,cts,,,,7308,,5182783
route-30,route,0.317,0.000,0.015,19,0,5182783
eco-a,eco,,,,,1052,5182783
eco-b,eco,0.317,0.000,0.015,,0,5182783
route-31,route,,,,47,,5182783
route-32,route,0.269,0.000,0.018,15,0,5182783
route-33,route,,,,38,,5182783
route-34,route,,,,20,,5182783
route-35,route,-0.721,,0.009,18,,5182783
route-36,route,,,,19,,5182783
route-37,route,0.230,,0.036,11,,5182783
route-38,route,0.229,,0.016,19,,5182783
route-39,route,0.108,0.000,0.011,11,0,5182783
eco-a-39,eco,,,,,1256,5182783
eco-b-39,eco,-0.084,-0.098,,,0,5182783
route-40,route,,,,130,0,5187475
route-41,route,-1.380,-24.940,0.077,8,0,5187475
route-42,route,0.118,0.000,0.015,32,0,5187475
route-43,route,0.160,0.000,0.044,3,0,5187475
route-44,route,0.280,0.000,0.035,0,0,5182783
route-45,route,0.438,0.000,0.017,0,0,5182783
