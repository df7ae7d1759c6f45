run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells
part_trial1,ssu_part,final,88.7,0.0,11.3,0,0,2347.7,17612
part_real1,ssu_part,cts,-18.9,-1801.4,3.0,,,27019.3,175841
part_real1_routability,ssu_part,cts,-51.8,-25800.6,4.8,,,27323.7,179172
part_real2_regions,ssu_part,cts,-13.3,-131.5,15.0,,,27056.3,175430
top_place1,ssu_top,place,-249.5,-16340.8,13.0,,,6488.1,36950
top_place2,ssu_top,place,-369.6,-29843.8,12.7,,,7116.9,45625
top_route1_place,ssu_top,place,-108.0,-2066.0,12.4,,,6938.2,42160
top_route1_cts,ssu_top,cts,-182.2,-7564.5,8.9,,,7680.9,50703
part_trial2,ssu_part,final,49.1,0.0,8.6,0,0,2502.2,19621
part_real3,ssu_part,route,27.7,0.0,1.6,0,1,17897.4,109477
top_route4_place,ssu_top,place,50.9,0.0,12.4,,,7132.5,44402
top_route4_cts,ssu_top,cts,-54.0,-117.7,9.9,,,7947.3,52858
top_route4_route,ssu_top,route,,,,0,22,,
top_route5_place,ssu_top,place,53.2,0.0,12.3,,,7142.6,44185
top_route5_cts,ssu_top,cts,-6.0,-6.0,9.8,,,7997.3,52273
top_route5_route,ssu_top,route,,,,0,43,,
part_real4,ssu_part,route,16.9,0.0,7.9,0,0,17897.2,110684
top_route6_place,ssu_top,place,100.4,0.0,12.7,,,7109.6,43918
top_route6_cts,ssu_top,cts,30.6,0.0,7.8,,,7860.3,51924
top_route6_route,ssu_top,route,,,,0,6,,
part_real5,ssu_part,route,0.1,0.0,9.0,0,0,16998.0,96567
part_real6,ssu_part,route,1.5,0.0,12.0,0,0,16755.5,92363
top_real1_cts,ssu_top,cts,-67.8,-212.8,10.0,,,8243.0,56011
top_real1_route,ssu_top,route,-57.3,-748.3,-3.5,0,7,10119.0,75950
top_real2_cts,ssu_top,cts,-42.1,-81.4,15.0,,,8025.6,51135
top_real2_route,ssu_top,route,-64.1,-1795.7,-6.7,0,0,10362.1,75343
top_real3_cts,ssu_top,cts,-70.1,-294.0,9.0,,,7711.4,48661
top_real3_route,ssu_top,route,-123.7,-14972.0,0.8,0,0,10199.3,76920
top_real4_cts,ssu_top,cts,-24.0,-226.4,15.0,,,8025.9,51020
top_real4_route,ssu_top,route,-108.8,-12551.5,-0.5,0,0,10200.8,77715
top_real5_route,ssu_top,route,-53.6,-1189.3,-10.5,0,0,9658.0,61912
top_real6_cts,ssu_top,cts,-25.5,-25.5,15.0,,,7967.9,50173
top_real6_route,ssu_top,route,-45.2,-1639.9,2.2,0,0,9649.2,65502
top_real7_cts,ssu_top,cts,-20.4,-25.2,15.0,,,7750.4,48774
top_real7_route,ssu_top,route,-32.7,-202.6,-22.5,0,0,9097.6,59218
top_real8_route,ssu_top,route,-54.4,-1047.4,-23.4,0,0,9520.8,63828
part_real7,ssu_part,final,11.3,0.0,8.3,0,0,16869.6,93650
part_real8,ssu_part,final,5.0,0.0,8.9,0,0,17096.7,96675
part_real9,ssu_part,final,5.8,0.0,7.9,0,0,17096.8,96677
top_real8b_route,ssu_top,route,-46.0,-260.5,-2.2,,0,9351.4,61479
top_real9_route,ssu_top,route,-42.3,-112.7,-19.4,,0,9043.8,59810
top_real9_eco,ssu_top,eco,-43.2,-77.2,0.7,,0,9138.3,61017
top_real10_cts,ssu_top,cts,45.1,0.0,15.0,,,8499.2,53132
top_real10_route,ssu_top,route,-147.1,-24175.3,-3.0,,,9489.4,58109
top_real10b_route,ssu_top,route,0.7,0.0,-15.8,,0,9097.6,52714
top_real10b_eco,ssu_top,eco,-3.9,-4.7,12.3,,0,9246.8,54816
top_real11_cts,ssu_top,cts,51.6,0.0,15.0,,,8228.3,47552
top_real11_route,ssu_top,route,-69.3,-6050.5,-37.2,,0,9197.8,54031
top_real12,ssu_top,final,4.8,0.0,12.9,0,0,9512.1,57318
part_real10,ssu_part,final,-10.3,-13.7,6.6,0,0,17067.5,97478
part_real11,ssu_part,final,23.0,0.0,10.1,0,0,17273.0,98905
part_trial12,ssu_part,final,14.9,0.0,8.2,0,0,17271.3,97646
part_trial13,ssu_part,cts,32.7,0.0,15.0,,,17297.0,99011
part_trial14,ssu_part,cts,33.9,0.0,15.0,,,17389.1,98321
part_real15,ssu_part,final,15.4,0.0,10.1,0,0,17454.3,99807
top_real13,ssu_top,eco,-2.2,-2.2,-15.8,,0,9062.1,53690
top_real14,ssu_top,final,4.5,0.0,13.8,0,0,8782.7,51536
top_real15,ssu_top,final,5.3,0.0,12.0,0,0,9210.6,57442
top_real18,ssu_top,final,5.4,0.0,13.7,0,0,9007.1,53428
part_real16,ssu_part,final,15.4,0.0,10.1,0,0,17454.3,99807
top_trial16,ssu_top,route,-124.4,-229.3,-7.5,0,34,8532.2,47401
top_trial17,ssu_top,route,-23.4,-191.2,-13.5,0,0,8580.2,47026
top_real19,ssu_top,final,5.2,0.0,13.7,0,0,9007.8,53440
top_trial20a,ssu_top,route,-20.3,-359.9,-31.9,,0,8384.6,46718
top_trial20b,ssu_top,cts,-23.3,-40.0,13.1,,,8204.4,45987
top_trial20c,ssu_top,route,-20.3,-359.9,-31.9,,0,8384.6,46718
top_trial20d,ssu_top,cts,0.0,0.0,15.0,,,8207.8,46718
top_trial20e,ssu_top,route,-17.3,-18.1,-10.6,,0,8458.3,46232
top_trial20f,ssu_top,cts,-14.8,-14.8,15.0,,,8408.3,47212
top_trial20g,ssu_top,place,36.9,0.0,12.6,,,8295.0,46936
top_trial20h,ssu_top,place,63.0,0.0,13.1,,,8121.5,46541
top_trial20i,ssu_top,cts,22.1,0.0,15.0,,,8697.1,47010
top_real20,ssu_top,final,-4.9,-7.5,-5.6,0,0,8929.2,52904
top_real21,ssu_top,final,19.2,0.0,10.5,0,0,8637.6,49875
top_trial21,ssu_top,cts,4.9,0.0,15.0,,,8328.7,46718
top_real22,ssu_top,final,19.0,0.0,10.5,0,0,8637.6,49875
top_trial22,ssu_top,final,6.3,0.0,13.4,0,0,8871.5,50832
top_real23,ssu_top,final,42.1,0.0,9.9,0,0,8781.6,47438
part_real17,ssu_part,final,8.3,0.0,11.7,0,0,17163.8,95660
part_trial18,ssu_part,route,-36.8,,2.5,,,,97055
top_real24,ssu_top,final,2.1,0.0,13.1,0,0,8916.7,52550
top_real25,ssu_top,final,2.1,0.0,13.1,0,0,8916.7,52550
part_real18,ssu_part,final,8.4,0.0,11.7,0,0,17163.9,95662
top_real26,ssu_top,route,21.9,0.0,1.3,0,0,8465.3,46074
top_real27,ssu_top,final,9.5,0.0,13.9,0,0,8640.6,50740
top_real28,ssu_top,final,9.4,0.0,13.9,0,0,8640.6,50740
top_real29,ssu_top,final,9.4,0.0,13.9,0,0,8640.6,50740
