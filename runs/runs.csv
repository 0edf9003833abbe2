run,date,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,slvt_pct,utilization_pct
bank-01,2026-12-22,bank,7_eco,47.9,0.0,13.4,2,0,2858.5,20639,3.5,55.0
top-01,2026-12-22,top,7_eco,39.9,0.0,9.8,10,0,1890.7,13013,1.6,77.3
bank-02,2026-12-22,bank,7_eco,56.5,0.0,10.5,1,0,2633.3,18042,3.3,53.7
top-02,2026-12-22,top,7_eco,52.6,0.0,10.3,4,0,1860.2,12629,1.4,77.3
bank-lanes4-01,2026-12-22,bank,6_route,33.1,0.0,13.2,1,0,3732.8,26976,2.8,55.1
top-lanes4-01,2026-12-22,top,6_route,59.9,0.0,-4.0,6,0,1876.2,12772,1.4,80.9
bank-03,2026-12-22,bank,7_eco,52.0,0.0,10.9,1,0,2721.9,19160,3.1,54.2
top-03,2026-12-22,top,7_eco,35.4,0.0,12.3,6,0,1839.2,12421,1.3,77.3
bank-04,2026-12-23,bank,7_eco,52.8,0.0,10.4,21,0,3518.4,24259,3.6,53.9
top-04,2026-12-23,top,7_eco,82.1,0.0,12.3,182,0,1935.6,13705,0.6,80.9
top-05,2026-12-23,top,7_eco,80.4,0.0,10.8,193,0,1970.1,14276,0.7,80.9
top-06,2026-12-23,top,7_eco,98.0,0.0,11.7,130,0,1941.2,13926,0.9,80.9
bank-05,2026-12-23,bank,7_eco,38.1,0.0,11.3,7,0,3556.6,24639,4.1,54.1
bank-06,2026-12-23,bank,7_eco,35.1,0.0,11.1,27,0,3560.8,24796,3.8,54.1
top-07,2026-12-23,top,7_eco,108.4,0.0,11.1,144,0,1933.4,13865,1.0,80.9
top-08,2026-12-23,top,7_eco,118.5,0.0,11.4,141,0,1932.0,13881,1.2,80.9
top-09,2026-12-23,top,7_eco,119.3,0.0,12.1,46,0,1939.0,13946,0.7,80.9
top-10,2026-12-23,top,7_eco,153.4,0.0,14.5,2,0,1935.5,13875,0.8,80.9
top-11,2026-12-23,top,7_eco,136.8,0.0,15.1,7,,,,,80.9
top-12,2026-12-23,top,7_eco,133.8,0.0,14.7,13,0,1919.1,13770,0.4,80.9
top-13,2026-12-23,top,7_eco,141.7,0.0,14.7,13,0,1906.5,13457,0.7,80.9
top-14,2026-12-23,top,7_eco,140.3,0.0,14.9,11,0,1933.6,13910,1.2,80.9
bank-07,2026-12-23,bank,7_eco,41.7,0.0,10.6,1,0,3545.5,24684,3.6,54.1
bank-08,2026-12-23,bank,7_eco,40.9,0.0,11.2,1,0,3536.6,24584,3.7,54.0
top-15,2026-12-23,top,7_eco,114.0,0.0,16.3,7,0,1905.0,13475,0.5,80.9
top-16,2026-12-23,top,7_eco,125.8,0.0,12.2,9,0,1920.8,13834,1.0,80.9
top-17,2026-12-23,top,7_eco,126.5,0.0,15.2,7,0,1896.1,13394,1.2,80.9
eco-01,2026-12-23,top,8_floor,126.7,0.0,12.5,,0,1921.9,13565,1.2,80.9
bank-900-01,2026-12-23,bank,7_eco,46.9,0.0,11.1,2,0,3534.9,23991,4.9,54.0
top-900-01,2026-12-23,top,7_eco,51.5,0.0,15.4,14,0,1978.6,14371,2.4,81.0
bank-lp-01,2026-12-23,bank,7_eco,47.6,0.0,11.4,,,3470.3,23775,3.8,53.6
bank-lp-02,2026-12-24,bank,7_eco,76.7,0.0,10.4,1,0,3443.7,23526,5.2,53.5
bank-lp-03,2026-12-24,bank,7_eco,60.3,0.0,11.9,3,0,3409.6,23208,5.3,53.3
bank-lp-04,2026-12-24,bank,7_eco,47.0,0.0,11.8,27,0,3456.6,23895,3.6,53.6
bank-lp-05,2026-12-24,bank,7_eco,39.2,0.0,10.5,20,0,3526.0,24435,3.9,53.9
bank-lp-06,2026-12-24,bank,7_eco,16.5,0.0,11.9,3,0,3401.9,23234,4.6,53.3
bank-lp-07,2026-12-24,bank,7_eco,60.3,0.0,11.9,3,0,3409.6,23208,5.3,53.3
top-lp-01,2026-12-24,top,7_eco,104.8,0.0,16.6,19,0,1923.9,13900,0.4,80.9
top-lp-02,2026-12-24,top,7_eco,80.2,0.0,14.8,,,1953.1,14280,0.8,80.9
top-lp-03,2026-12-24,top,7_eco,143.1,0.0,15.7,,,1914.5,13645,0.8,80.9
top-lp-04,2026-12-24,top,7_eco,48.3,0.0,13.0,12,0,1936.8,14021,1.0,80.9
top-lp-05,2026-12-24,top,7_eco,144.6,0.0,13.3,7,0,1927.0,13902,0.7,80.9
bank-spare-01,2026-12-24,bank,7_eco,77.7,0.0,12.0,2,0,3452.9,23442,3.5,53.5
bank-spare-02,2026-12-24,bank,7_eco,42.8,0.0,10.8,2,0,3442.4,23576,3.5,53.5
top-spare-01,2026-12-24,top,7_eco,101.9,0.0,14.8,7,0,1979.8,14362,0.7,81.0
top-abort-01,2026-12-24,top,8_abort,101.9,0.0,14.8,0,0,1979.8,14362,0.7,81.0
bank-narrow-01,2026-12-24,bank,7_eco,41.3,0.0,11.0,2,0,3433.7,23407,3.8,54.4
top-narrow-01,2026-12-24,top,7_eco,112.0,0.0,14.6,,0,,14687,0.5,81.9
top-narrow-02,2026-12-24,top,7_eco,127.1,0.0,16.7,,0,,13996,,
top-narrow-03,2026-12-24,top,7_eco,57.5,0.0,16.6,7,0,1966.9,14061,0.1,81.8
bank-sram256-01,2026-12-24,bank,7_eco,48.1,0.0,11.1,3,0,3456.0,23525,3.9,53.4
bank-1000-01,2026-12-25,bank,7_eco,29.3,0.0,11.9,1,0,3529.0,23888,5.0,54.0
top-1000-01,2026-12-25,top,7_eco,33.7,0.0,12.6,10,0,1978.2,14256,1.2,81.0
