run,level,stage,commit,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
port_synth_1,sms_port,synth,e58d278,183.9,0,,,,4324.2,26170,runs/port_synth_1.rst
port_place_1,sms_port,place,e58d278,20.6,0,-6.4,,,4929,24567,runs/port_place_1.rst
port_place_2,sms_port,place,bb53b9d,-44.5,-1363.1,2.4,,,4938,24661,runs/port_place_2.rst
port_place_3,sms_port,place,d4a281c,-3.9,-3.9,4.0,,,4880,23653,runs/port_place_3.rst
port_clock_1,sms_port,cts,c0795d0,17.7,0,5.7,,,5359.2,27452,runs/port_clock_1.rst
port_clock_1,sms_port,global_route,c0795d0,7.5,0,3.7,0,,5398.0,27985,runs/port_clock_1.rst
tile_place_1,sms_tile,place,af0304b,-90.8,-90.8,,,,,21305,runs/tile_place_1.rst
tile_place_1,sms_tile,global_route,af0304b,,,,100529,,,21305,runs/tile_place_1.rst
tile_place_2,sms_tile,place,e476909,58.1,0,,,,,21305,runs/tile_place_2.rst
tile_place_3,sms_tile,place,f442c58,3.1,0,,,,5140.4,43439,runs/tile_place_3.rst
tile_place_3,sms_tile,global_route,f442c58,,,,1743,,5140.4,43439,runs/tile_place_3.rst
port_route_1,sms_port,route,0a308c9,27.2,0,3.4,0,0,5414.0,,runs/port_route_1.rst
port_route_1,sms_port,signoff,0a308c9,29.7,0,2.9,0,0,5414.0,,runs/port_route_1.rst
port_route_2,sms_port,route,8b22af7,16.0,0,6.5,0,0,5625.0,,runs/port_route_2.rst
port_route_2,sms_port,signoff,8b22af7,16.0,0,3.8,0,0,5625.0,,runs/port_route_2.rst
tile_clock_1,sms_tile,cts,,-184,,,,,,,runs/tile_clock_1.rst
tile_clock_2,sms_tile,cts,c9a02c8,-207.2,-42449.6,5.8,,,6428.8,,runs/tile_clock_2.rst
tile_clock_3,sms_tile,cts,c9a02c8,-176.0,,-199.4,,,,,runs/tile_clock_3.rst
tile_clock_4,sms_tile,cts,020ccd9,-43.6,-43.6,6.4,,,6418.6,,runs/tile_clock_4.rst
tile_clock_5,sms_tile,cts,bf3a5a4,-43.6,-43.6,6.4,,,6351.8,,runs/tile_clock_5.rst
release_1,sms_port,signoff,020ccd9,16.0,0,3.8,0,0,5625.0,,runs/release_1.rst
tile_place_4,sms_tile,global_route,2e8fd45,-347.7,,10.0,125936,,6305.5,,runs/tile_place_4.rst
tile_place_5,sms_tile,place,235cd7a,,,,1814,,,,runs/tile_place_5.rst
tile_clock_6,sms_tile,cts,235cd7a,10.0,0,8.7,,,6700.9,,runs/tile_clock_6.rst
release_2,sms_port,signoff,db4f072,16.0,0,3.8,0,0,5625.0,,runs/release_2.rst
tile_route_1,sms_tile,global_route,05eeed6,-1074.8,-238979.5,-154.4,0,,,,runs/tile_route_1.rst
tile_route_2,sms_tile,global_route,29ab099,-385.6,-83652.7,-48.3,0,,6984.4,,runs/tile_route_2.rst
tile_route_3,sms_tile,global_route,e96e22d,-231.3,-1562.7,0.3,0,,6525.8,,runs/tile_route_2.rst
tile_route_4,sms_tile,route,6f57b66,-380.0,-43360.5,-6.1,0,0,6525.8,53375,runs/tile_route_4.rst
tile_route_4,sms_tile,signoff,dc7b45c,-380.0,-43360.5,-6.8,0,4,6525.8,53375,runs/tile_route_4.rst
port_gds_rebuild,sms_port,signoff,286b3b3,16.0,0,3.8,0,0,5625.0,,runs/tile_route_4.rst
tile_clock_8,sms_tile,cts,540140c,-76.9,-84.5,8.3,,,6608.1,,runs/tile_clock_8.rst
release_3,sms_port,signoff,8a6967c,16.0,0,3.8,0,0,5625.0,,runs/release_3.rst
port_eco_1,sms_port,eco,8a6967c,16.0,0,6.5,0,,5625.0,,runs/port_eco_1.rst
tile_route_5,sms_tile,global_route,540140c,,,,2085,,,,runs/tile_route_5.rst
tile_place_6,sms_tile,cts,b872b94,-38.0,-152.9,7.6,1622,,6752.3,50372,runs/tile_place_6.rst
tile_clock_9,sms_tile,cts,c528002,-37.8,-147.2,7.6,,,,,runs/tile_clock_9.rst
port_skew_1,sms_port,sta,8a6967c,,,3.8,,,,,runs/port_skew_1.rst
tile_route_6,sms_tile,route,c528002,-164.7,-46031.8,2.1,0,0,6877.8,57904,runs/tile_route_6.rst
release_4,sms_port,signoff,c528002,16.0,0,3.8,0,0,5625.0,,runs/release_4.rst
port_route_3,sms_port,global_route,d9e514b,-4.8,-4.8,7.1,0,,5727.4,,runs/port_route_3.rst
port_route_3,sms_port,route,d9e514b,11.2,0,6.8,0,0,5727.4,31497,runs/port_route_3.rst
port_route_3,sms_port,signoff,d9e514b,11.2,0,4.0,0,0,5727.4,,runs/port_route_3.rst
tile_clock_10,sms_tile,cts,c55f9c4,-11.9,-22.8,3.0,,,6994.4,,runs/tile_clock_10.rst
port_rc_1,sms_port,probe,c55f9c4,,,,,,5727.4,,runs/port_rc_1.rst
tile_route_7,sms_tile,cts,d9e514b,-37.6,-50.5,6.5,,,6680.8,,runs/tile_route_7.rst
tile_route_7,sms_tile,global_route,d9e514b,,,,4,,,,runs/tile_route_7.rst
tile_route_8,sms_tile,global_route,ae278fc,-421.5,-716.0,9.6,0,,7083.5,,runs/tile_route_8.rst
tile_route_9,sms_tile,global_route,7b5711e,-19.5,-56.8,9.8,0,,7041.3,,runs/tile_route_9.rst
rc_density_1,sms_tile,probe,3c32199,,,,,,,,runs/rc_density_1.rst
port_route_4,sms_port,signoff,12c9080,11.2,0,4.0,0,0,5727.4,,runs/port_route_4.rst
tile_route_10,sms_tile,cts,3c32199,-11.9,-22.8,3.0,,,6994.4,,runs/tile_route_10.rst
tile_route_10,sms_tile,global_route,3c32199,-19.5,-56.8,9.8,0,,7041.3,,runs/tile_route_10.rst
tile_route_10_dense,sms_tile,global_route,3c32199,-85.3,-5637.2,,0,,,,runs/tile_route_10.rst
port_route_5,sms_port,signoff,a7411bd,11.2,0,4.0,0,0,5727.4,,runs/port_route_5.rst
tile_route_11,sms_tile,cts,9d72a05,-11.9,-22.8,3.0,,,6994.4,,runs/tile_route_11.rst
tile_route_11,sms_tile,global_route,9d72a05,-19.5,-56.8,9.8,0,,7041.3,,runs/tile_route_11.rst
tile_route_11_mend,sms_tile,global_route,54b311d,-15.7,-24.6,10.0,0,,7056.1,,runs/tile_route_11.rst
port_route_6,sms_port,signoff,b51b3e0,11.2,0,4.0,0,0,5727.4,,runs/port_route_6.rst
tile_route_12,sms_tile,cts,b51b3e0,-11.9,-22.8,3.0,,,6994.4,,runs/tile_route_12.rst
tile_route_12,sms_tile,global_route,b51b3e0,-15.7,-24.6,10.0,0,,7056.1,,runs/tile_route_12.rst
tile_route_12,sms_tile,route,b51b3e0,-167.1,-68776.9,-5.5,0,0,7056.1,,runs/tile_route_12.rst
tile_route_12_ra5,sms_tile,global_route,b51b3e0,-297.3,-78475.6,-24.4,7,,,,runs/tile_route_12.rst
tile_route_12_plain,sms_tile,global_route,b51b3e0,-293.0,-91823.1,-78.0,0,,,,runs/tile_route_12.rst
tile_route_12_plain_repair,sms_tile,global_route,b51b3e0,-112.7,-10555.6,,0,,,,runs/tile_route_12.rst
tile_route_13,sms_tile,signoff,9e8a028,-167.1,-68780.0,-32.2,0,248,7056.1,60274,runs/tile_route_13.rst
tile_route_13_vt_trial,sms_tile,eco,9e8a028,4.0,0,-5.5,,,,,runs/tile_route_13.rst
tile_route_13_eco,sms_tile,eco,393ef36,4.0,0,10.0,0,19513,,,runs/tile_route_13.rst
tile_route_13_eco_trial,sms_tile,eco,bf8ac7b,4.0,0,10.0,0,,,,runs/tile_route_13.rst
port_route_7,sms_port,signoff,07c837e,23.9,0,7.7,0,0,5733.8,25546,runs/port_route_7.rst
port_route_8,sms_port,signoff,371ec54,15.7,0,6.7,0,0,5778.8,26646,runs/port_route_8.rst
tile_route_14,sms_tile,synth,371ec54,,,,,,,24551,runs/tile_route_14.rst
tile_route_14,sms_tile,cts,371ec54,6.1,0.0,2.4,,,7101.1,,runs/tile_route_14.rst
tile_route_14,sms_tile,global_route,371ec54,1.0,0.0,3.5,0,,7174.7,,runs/tile_route_14.rst
tile_route_14,sms_tile,route,371ec54,,,,0,2,,,runs/tile_route_14.rst
tile_route_14_mend,sms_tile,route,5f879d8,-147.0,-34881.1,2.6,0,0,7174.7,,runs/tile_route_14.rst
tile_route_14_swap,sms_tile,eco,c5a52f8,10.0,0.0,2.6,0,0,7174.7,,runs/tile_route_14.rst
tile_route_14,sms_tile,signoff,c5a52f8,10.0,0.0,2.6,0,324,7174.7,24551,runs/tile_route_14.rst
