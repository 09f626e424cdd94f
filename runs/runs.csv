run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,mesquite_port,synthesis,16,0,,,,2954.2
002,mesquite_port,placement,83.7,0,3.0,0.0996,,3598.1
003,mesquite_top,synthesis,3,0,,,,30896.3
003,mesquite_top,placement,-86.2,-242.1,-7.8,0.0996,,9315.0
005,mesquite_top,placement,104.4,0,-10.0,0.0996,,9318.0
006,mesquite_top,placement,110.3,0,-9.1,0.0996,,9360.1
007,mesquite_port,final,-1.3,-1.3,-31.8,0,0,4095.7
008,mesquite_top,final,45.0,0,13.9,0,0,12320.5
009,mesquite_port,final,125.5,0,10.0,0,0,3915.5
009,mesquite_top,final,40.5,0,17.4,0,0,12182.2
010,mesquite_port,final,88.3,0,9.8,0,0,3936.7
013,mesquite_top,final,93.4,0,13.3,5,0,11792.9
015,mesquite_port,final,68.1,0,6.8,0,0,3928.2
015,mesquite_top,final,100.7,0,13.9,0,0,11803.9
016,mesquite_port,final,80.1,0,6.3,0,0,4007.9
016,mesquite_top,final,109.5,0,-0.5,0,0,11766.7
018,mesquite_top,final,95.0,0,15.0,0,,
019,mesquite_port,final,80.1,0,6.3,0,0,4007.9
019,mesquite_top,final,120.5,0,14.5,0,0,11738.2
020,mesquite_top,eco final,120.5,0,14.5,0,0,11753.3
021,mesquite_port,final,80.1,0,6.3,0,0,4007.9
021,mesquite_top,final,120.5,0,14.5,0,0,11738.2
021,mesquite_top,eco final,120.5,0,14.5,0,0,11753.3
022,mesquite_port,final,80.1,0,6.3,0,0,4007.9
022,mesquite_top,final,120.5,0,14.5,0,0,11738.2
022,mesquite_top,eco final,120.5,0,14.5,0,0,11753.3
023,mesquite_port,final,80.1,0,6.3,0,0,4007.9
023,mesquite_top,final,120.5,0,14.5,0,0,11738.2
023,mesquite_top,eco final,120.5,0,14.5,0,0,11753.3
024,mesquite_port,final,144.2,0,4.1,0,0,4033.3
024,mesquite_top,final,59.2,0,15.8,0,0,11612.2
025,mesquite_port,final,144.2,0,4.1,0,0,4033.3
025,mesquite_top,final,59.2,0,15.8,0,0,11612.2
026,mesquite_port,final,144.2,0,4.1,0,0,4033.3
026,mesquite_top,final,45.6,0,16.4,0,0,11941.0
