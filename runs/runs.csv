run,stage,flow_setup_wns_ps,flow_setup_tns_ps,flow_hold_wns_ps,overflow,drc,area_um2,cells,signoff_setup_ps,signoff_hold_ps,power_mw,commit
r01,place,-42.0,-301.9,16.2,8,,11433.7,73654,,,,uncommitted
r02a,place,-196.7,-16338.2,3.2,24,,11539.7,74842,,,,uncommitted
r02b,place,-60.6,-1252.9,16.1,3,,11493.6,74284,,,,uncommitted
r03a,place,-61.9,-950.8,14.1,9,,11444.6,74381,,,,uncommitted
r03b,place,16.0,0.0,17.9,13,,11439.0,74131,,,,uncommitted
r04,place,15.1,0.0,12.5,18,,11226.7,72138,,,,uncommitted
r05,place,-37.0,-249.9,12.5,,,,,,,,uncommitted
r06a,clock,1.7,0.0,2.4,,,,,,,,uncommitted
r06b,clock,22.4,0.0,9.3,,,,,,,,uncommitted
r07a,route,,,,0,,,,,,,uncommitted
r07b,route,19.7,0.0,8.8,0,343,,,,,,uncommitted
r07c,route,30.1,0.0,9.9,0,0,,,,,,uncommitted
r08,final,60.9,0.0,7.3,0,0,12170.0,77994,69,7,93.5,uncommitted
r09,final,18.4,0.0,6.5,0,0,11856.9,79031,25,9,91.6,547565f
r10,final,18.4,0.0,6.5,0,0,11856.9,79031,25,9,91.6,15e227c
r11,final,18.4,0.0,6.5,0,0,11856.9,79031,25,9,91.6,34d92c0
r12,final,22.3,0.0,9.1,0,0,12037.0,80551,25.8,9.1,92.7,b0e80aa
r13,final,22.3,0.0,9.1,0,0,12037.0,80551,25.8,9.1,92.7,f469e63
r14,power,,,,,,,,,,92.7,f469e63
r15,final,18.3,0.0,10.7,0,0,11839.0,78175,27.9,11.5,69.5,e16f99d
r16,final,18.3,0.0,10.7,0,0,11839.0,78175,27.9,11.5,69.5,3bf82cc
r17,final,27.8,0.0,11.5,0,0,11839.0,78175,27.9,11.5,69.5,3bf82cc
r18,final,29.0,0.0,12.9,0,0,12041.2,80073,29.0,12.9,69.3,90397aa
r19,final,29.0,0.0,12.9,0,0,12041.2,80073,29.0,12.9,69.3,db2dbe7
r21,final,29.0,0.0,12.9,0,0,12041.2,80073,29.0,12.9,69.2,5a31929
r22,final,29.0,0.0,12.9,0,0,12041.2,80073,29.0,12.9,69.2,1a823fb
r23,bench,,,,,,,,,,,8076e16
r24,place,16.5,0.0,,33,,,,,,,uncommitted
r25,place,17.6,0.0,,133,,,,,,,uncommitted
r26,place,,,,,,,,,,,uncommitted
r27,final,28.9,0.0,12.5,0,0,12087.2,79439,34.0,12.1,69.8,a618eeb
r28,final,28.9,0.0,12.5,0,0,12087.2,79439,34.0,12.1,69.8,1e6671f
r29,final,28.9,0.0,12.5,0,0,12087.2,79439,34.0,12.1,69.8,0e96c99
r30,final,29.0,0.0,12.9,0,0,12041.2,80073,29.0,12.9,69.2,ccd322d
r31,final,33.9,0.0,12.1,0,0,12087.2,79439,34.0,12.1,69.8,ccd322d
r32,final,29.0,0.0,12.9,0,0,12041.2,80073,29.0,12.9,69.2,7f9ea0c
r33,final,33.9,0.0,12.1,0,0,12087.2,79439,34.0,12.1,69.8,7f9ea0c
r34,bench,,,,,,,,,,,40b3ccc
r35,final,13.0,0.0,13.0,0,0,,,,,,b9ad972
r36,final,17.4,0.0,12.6,0,0,12084.7,,23.0,12.3,69.1,d2845f7
r37,final,13.0,0.0,13.0,0,0,12073.5,80642,20.0,12.4,68.7,c1e16df
r38,final,17.4,0.0,12.6,0,0,12084.7,80859,23.0,12.3,69.1,c1e16df
r39,final,13.0,0.0,13.0,0,0,12073.5,80642,20.0,12.4,68.7,c1e16df
r40,final,17.4,0.0,12.6,0,0,12084.7,80859,23.0,12.3,69.1,c1e16df
