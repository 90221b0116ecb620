run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
place-outline-strip40,b333f19,olomao_lane,place,80.1,0.0,,1,,1697.0,runs/place-outline.rst
place-outline-strip40,b333f19,olomao_mpf,place,-73.4,-2665.0,,28800,,12079.3,runs/place-outline.rst
place-outline-row200,b333f19,olomao_lane,place,69.0,0.0,,0,,1697.8,runs/place-outline.rst
place-outline-row200,b333f19,olomao_mpf,place,34.1,0.0,,464,,10369.0,runs/place-outline.rst
place-outline-port6,dc882ae,olomao_lane,place,69.0,0.0,,0,,1697.8,runs/place-outline.rst
place-outline-port6,dc882ae,olomao_mpf,place,54.7,0.0,,441,,9175.0,runs/place-outline.rst
synth-depth32,8298aaf,olomao_lane,synthesis,,,,,,1212.0,runs/synthesis.rst
synth-depth48,4de3358,olomao_lane,synthesis,,,,,,1415.3,runs/synthesis.rst
synth-port8,0e0250a,olomao_mpf,synthesis,,,,,,8802.0,runs/synthesis.rst
synth-port6,dc882ae,olomao_mpf,synthesis,,,,,,7854.5,runs/synthesis.rst
lane-route-first,e04acf0,olomao_lane,route,46.1,0.0,-23.7,0,0,1780.0,runs/lane-route.rst
lane-route-shift,540e935,olomao_lane,route,45.3,0.0,7.7,0,0,1775.0,runs/lane-route.rst
top-route-first,2ed91b9,olomao_mpf,route,8.8,0.0,-0.1,0,1981,,runs/top-route.rst
top-route-abstract,2ed91b9,olomao_mpf,route,12.2,0.0,11.2,0,0,10380.5,runs/top-route.rst
top-route-sram-buffers,8709e36,olomao_mpf,route,43.4,0.0,11.3,0,0,10296.8,runs/top-route.rst
top-route-port-buffers,03c352a,olomao_mpf,route,36.7,0.0,10.9,0,0,10281.9,runs/top-route.rst
top-signoff-first,8709e36,olomao_mpf,signoff,-371.5,-371.5,-224.6,0,0,10314.0,runs/top-signoff.rst
lane-route-rx-pin,7322ff5,olomao_lane,route,43.0,0.0,7.4,0,0,1801.2,runs/top-grid.rst
lane-signoff-rx-pin,7322ff5,olomao_lane,signoff,43.3,0.0,6.9,0,0,1801.3,runs/lane-signoff.rst
top-route-grid-m6-576,2c333ce,olomao_mpf,route,30.1,0.0,6.3,0,0,10258.9,runs/top-grid.rst
top-route-grid,d5c611c,olomao_mpf,route,51.2,0.0,14.3,0,0,10400.1,runs/top-grid.rst
lane-signoff-gds-stable,d5c611c,olomao_lane,signoff,43.3,0.0,6.9,0,0,1801.3,runs/lane-signoff.rst
top-signoff-second,d5c611c,olomao_mpf,signoff,59.1,0.0,13.5,0,0,10417.0,runs/top-signoff.rst
clean-signoff,dbc2e73,olomao_lane,signoff,43.3,0.0,6.9,0,0,1801.3,runs/clean-signoff.rst
clean-signoff,dbc2e73,olomao_mpf,signoff,59.1,0.0,13.5,0,0,10417.0,runs/clean-signoff.rst
eco-bad-lane-input,2b839bd,olomao_lane,route,-65.3,-157.6,-1.2,,0,1800.3,runs/eco.rst
eco-bad-lane,2b839bd,olomao_lane,eco,15.0,0.0,7.4,,0,1800.6,runs/eco.rst
eco-bad-lane-input-signoff,2b839bd,olomao_lane,signoff,-60.6,-140.1,0.6,,,,runs/eco.rst
eco-bad-lane-signoff,2b839bd,olomao_lane,signoff,17.3,0.0,6.9,,,1800.6,runs/eco.rst
eco-bad-top-input,2b839bd,olomao_mpf,route,-65.0,-966.2,3.9,,0,10399.3,runs/eco.rst
eco-bad-top,2b839bd,olomao_mpf,eco,11.9,0.0,14.3,,0,10399.6,runs/eco.rst
eco-lane,2b839bd,olomao_lane,eco,43.0,0.0,7.4,,0,1801.2,runs/eco.rst
eco-top,2b839bd,olomao_mpf,eco,51.2,0.0,14.3,,0,10400.1,runs/eco.rst
top-route-scan-split,d6e6527,olomao_mpf,route,21.5,0.0,6.2,0,0,10227.2,runs/scan.rst
top-route-scan-order,ed12a96,olomao_mpf,route,30.5,0.0,6.3,0,0,10238.2,runs/scan.rst
top-route-scan-clock,42c553f,olomao_mpf,route,23.3,0.0,6.2,0,0,10216.1,runs/scan.rst
rootgate-first-top,4be8191,olomao_mpf,final,-107.3,-646.2,18.4,0,0,10287.7,runs/closure.rst
rootgate-second-top,d9cb71c,olomao_mpf,final,18.8,0.0,10.4,0,0,10368.7,runs/idle-power.rst
scan-merge-top,af1b960,olomao_mpf,final,11.5,0.0,20.3,0,0,10317.8,runs/closure.rst
closure-lane-signoff,3f993c5,olomao_lane,signoff,29.8,0.0,6.8,0,0,1816.9,runs/closure.rst
closure-top-signoff,3f993c5,olomao_mpf,signoff,13.8,0.0,20.1,0,0,10362.6,runs/closure.rst
fold-top-route,4a05f06,olomao_mpf,route,10.6,0.0,16.5,0,0,10228.1,runs/idle-power.rst
release-candidate1-lane-signoff,4a05f06,olomao_lane,signoff,29.8,0.0,6.8,0,0,1816.9,runs/release-1.0.rst
release-candidate1-top-signoff,4a05f06,olomao_mpf,signoff,20.8,0.0,19.4,0,0,10245.0,runs/release-1.0.rst
release-lane-signoff,160fa57,olomao_lane,signoff,29.8,0.0,6.8,0,0,1816.9,runs/release-1.0.rst
release-top-signoff,160fa57,olomao_mpf,signoff,20.1,0.0,19.3,0,0,10296.8,runs/release-1.0.rst
release11-lane-signoff,4bb9762,olomao_lane,signoff,28.8,0.0,6.9,0,0,1819.3,runs/release-1.1.rst
release11-top-signoff,4bb9762,olomao_mpf,signoff,35.4,0.0,4.4,0,0,10317.2,runs/release-1.1.rst
trial-idle-a-lane,f0705ea,olomao_lane,final,11.2,0.0,7.2,0,0,1847.2,runs/idle-power.rst
trial-idle-a-top,f0705ea,olomao_mpf,route-stopped,27.9,0.0,2.9,0,0,,runs/hold-burst.rst
trial-idle-b-lane,c67bf79,olomao_lane,final,23.3,0.0,6.4,0,0,1851.0,runs/idle-power.rst
trial-idle-b-top,c67bf79,olomao_mpf,final,14.0,0.0,6.3,0,0,10314.3,runs/idle-power.rst
attempt-1-lane,829fc57,olomao_lane,final,27.0,0.0,6.6,0,0,1857.8,runs/idle-power.rst
attempt-1-top,829fc57,olomao_mpf,final,17.5,0.0,6.3,0,0,10301.9,runs/idle-power.rst
synth-port12,9cec6dc,olomao_mpf,synthesis,,,,,,11069.6,runs/synthesis.rst
lane-port-lane,fd1ad23,olomao_lane,final,40.2,0.0,6.0,0,0,1865.7,runs/lane-port-layout.rst
lane-port-first-top,fd1ad23,olomao_mpf,route-stopped,-69.2,-3756.4,0.2,52873,,13578.6,runs/lane-port-layout.rst
lane-port-aims-top,b4b2cab,olomao_mpf,global-route,-27.9,-1648.3,-1.8,766,,13537.1,runs/lane-port-layout.rst
lane-port-top,4abadcc,olomao_mpf,final,12.8,0.0,6.4,0,0,14696.8,runs/lane-port-layout.rst
clock-balance-moved-port-buffer,0757cf9,olomao_mpf,cts,,,,,,,runs/release-1.1.2.rst
clock-balance-top,dd9edd0,olomao_mpf,final,12.5,0.0,6.3,0,0,14852.2,runs/release-1.1.2.rst
release112-lane-signoff,f541431,olomao_lane,signoff,39.1,0.0,6.4,0,0,1865.8,runs/release-1.1.2.rst
release112-top-signoff,9f4a49d,olomao_mpf,signoff,14.0,0.0,4.5,0,0,14869.0,runs/release-1.1.2.rst
header-slot-top-bench,86b9815,olomao_mpf,bench,,,,,,,runs/bench-header-slot.rst
header-slot-lane-bench,86b9815,olomao_lane,bench,,,,,,,runs/bench-header-slot.rst
