run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells
part_trial1,ssu_part,final,88.7,0.0,11.3,0,0,2347.7,17612
part_real1,ssu_part,cts,-18.9,-1801.4,3.0,,,27019.3,175841
part_real1_routability,ssu_part,cts,-51.8,-25800.6,4.8,,,27323.7,179172
part_real2_regions,ssu_part,cts,-13.3,-131.5,15.0,,,27056.3,175430
top_place1,ssu_top,place,-249.5,-16340.8,13.0,,,6488.1,36950
top_place2,ssu_top,place,-369.6,-29843.8,12.7,,,7116.9,45625
