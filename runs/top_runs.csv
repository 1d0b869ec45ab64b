run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
top_pdn_01 lumped PHY,top,pdn,,,,,,
top_pdn_01 spread PHY,top,pdn,,,,,,
top_place_01 hub region,top,floorplan,,,,,,
top_place_01 legalize,top,global_place,-10258.9,-15151058.0,,,,
top_place_01 third,top,place,-250.1,-24516.1,-111.8,,,8246
top_place_02 first,top,global_place,-10257.6,-14955012.0,,,,
top_place_02 second,top,place,-88.8,-3910.9,-111.8,,,9086
