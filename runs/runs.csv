run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,mesquite_port,synthesis,16,0,,,,2954.2
002,mesquite_port,placement,83.7,0,3.0,0.0996,,3598.1
003,mesquite_top,synthesis,3,0,,,,30896.3
003,mesquite_top,placement,-86.2,-242.1,-7.8,0.0996,,9315.0
005,mesquite_top,placement,104.4,0,-10.0,0.0996,,9318.0
006,mesquite_top,placement,110.3,0,-9.1,0.0996,,9360.1
