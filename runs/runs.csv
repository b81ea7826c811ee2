run,level,stage,commit,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
port_synth_1,sms_port,synth,e58d278,183.9,0,,,,4324.2,26170,runs/port_synth_1.rst
port_place_1,sms_port,place,e58d278,20.6,0,-6.4,,,4929,24567,runs/port_place_1.rst
