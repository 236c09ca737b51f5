run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
place-01,cb6ed26,place,-65.1,-1791.2,,,,17899,69758
place-02,cb6ed26,place,-27.2,-553.9,,,,17982,69758
place-03,cb6ed26,place,-60.7,-6077.4,,,,18061,69758
place-04,cb6ed26,place,13.7,0.0,,,,18046,69758
place-05,cb6ed26,place,29.2,0.0,,,,18195,69832
route-01,cb6ed26,detail_route,12.6,0.0,5.2,5,3349,18897,69832
flow-01,b6379ad,final,11.0,0.0,7.2,3,0,19098,70699
flow-02,aba6f3e,final,12.6,0.0,7.2,10,0,19109,70699
flow-03,aba6f3e,final,17.4,0.0,7.3,5,0,19086,70699
signoff-01,f938182,final,20.5,0.0,7.2,,0,27660,80447
flow-04,faecd9d,final,9.7,0.0,7.2,9,0,18851,70699
signoff-02,faecd9d,final,14.0,0.0,6.6,,0,27660,79833
release-a,75322ae,final,14.0,0.0,6.6,,0,27660,79833
release-1.0,36d8232,final,14.0,0.0,6.6,,0,27660,79833
power-02-a2,7ce00b3,final,12.4,0.0,6.9,,0,19085,82928
power-02-a3,1aa5c07,final,16.2,0.0,7.1,,0,19141,84122
power-03-a10,bf3d9ee,final,13.9,0.0,10.4,,0,19085,81420
signoff-03-a10,bf3d9ee,final,17.2,0.0,10.1,,0,27660,81420
signoff-03-a11,9cf27fc,final,14.0,0.0,9.4,,0,27660,85219
signoff-03,aec3f31,final,17.3,0.0,9.5,,0,27660,87884
release-1.1,5798790,final,17.3,0.0,9.5,,0,27660,87884
signoff-04,4a3d4bd,final,16.8,0.0,7.6,,0,27660,80820
eco-01,db1207a,eco,16.8,0.0,7.6,,0,27660,80820
release-1.2,6e85e29,final,16.8,0.0,7.6,,0,27660,80820
eco-02-run4,288abd0,eco,11.8,0.0,7.6,,0,27660,80820
signoff-05a,16ff555,eco,9.7,0.0,7.6,,0,27660,80820
signoff-05,6b2f996,eco,12.4,0.0,7.6,,0,27660,80820
eco-03,6c2274b,eco,14.9,0.0,7.6,,0,27660,80820
signoff-06,e4d88e2,eco,14.9,0.0,7.6,,0,27660,80820
release-1.3,25ac68e,eco,14.9,0.0,7.6,,0,27660,80820
timing-02,25ac68e,final,-79.1,-215201.8,7.6,,0,19094,80820
flow-2.0-a,ed76bc0,final,-4.9,-43.2,7.1,,0,19544,85903
flow-2.0-h,ed76bc0,final,-6.6,-12.7,4.4,,0,19450,86113
flow-2.0-u,9b479c0,final,9.0,0.0,8.5,,0,19406,84880
signoff-07,1f031b4,final,11.5,0.0,9.5,,0,27660,84876
release-2.0,1ca061c,final,11.5,0.0,9.5,,0,27660,84876
flow-2.1-16,212317e,final,8.1,0.0,10.4,,0,19023,76951
power-04-1,825e756,final,3.9,0.0,10.4,,0,19026,77002
power-04-2,825e756,final,7.3,0.0,7.3,,0,19007,77155
power-04-3,825e756,final,4.3,0.0,7.3,,0,19004,77088
power-04-4,825e756,final,-1.7,-1.7,8.3,,0,19167,76774
power-04-5,825e756,final,2.7,0.0,6.1,,0,19010,76744
power-04-6,825e756,final,1.8,0.0,12.3,,0,19017,77320
power-04-7,825e756,final,-1.4,-1.4,6.1,,0,19447,81692
power-04-8,825e756,final,4.3,0.0,12.6,,0,19019,77331
power-04-9,a2b9434,final,7.1,0.0,10.3,,0,19185,77300
reset-01,cefdc44,final,8.1,0.0,8.4,,0,19281,79325
signoff-09,8b2675b,final,12.9,0.0,7.1,,0,27660,79325
eco-06,b56f45d,eco,8.1,0.0,8.4,,0,27660,79325
release-2.2,b56f45d,final,12.9,0.0,7.1,,0,27660,79325
