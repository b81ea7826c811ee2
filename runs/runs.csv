run,level,stage,commit,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
