run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,timer,overflow,drc,area_um2,cells
trial-1,087f46f-dirty,place,35.1,0.0,21.0,layout tool,,,27308,48935
trial-2,a19f54d-dirty,place,-96.7,-432.5,21.1,layout tool,,,27255,48061
trial-3,a19f54d-dirty,place,-95.3,-454.3,21.1,layout tool,,,27228,47667
trial-4,a19f54d-dirty,place,-79.9,-249.2,21.1,layout tool,,,27121,46409
final-1,4d65da5-dirty,place,-69.9,-354.7,21.0,layout tool,,,27120,46427
layout-1,296dcad-dirty,route,-77.4,-147.5,-14.6,layout tool,0,1,,
layout-1,296dcad-dirty,eco,-73.4,-163.4,10.4,layout tool,0,1,27638,52136
layout-2,4d65da5-dirty,route,-59.7,-109.5,-7.0,layout tool,0,1,,
layout-2,4d65da5-dirty,eco,-56.5,-109.0,10.5,layout tool,0,1,27510,51292
layout-3,7af2ab5,place,9.5,0.0,21.0,layout tool,,,27117,46354
layout-3,7af2ab5,route,0.50,0.0,-9.65,layout tool,0,0,,
layout-3,7af2ab5,eco,0.20,0.0,-6.85,layout tool,,0,27595,
layout-4,f7aa4d2,place,9.5,0.0,21.0,layout tool,,,27117,46354
layout-4,f7aa4d2,route,0.50,0.0,-9.65,layout tool,0,0,,
layout-4,f7aa4d2,eco,0.20,0.0,-6.85,layout tool,,0,27595,
layout-5,48d80e9,place,5.3,0.0,21.1,layout tool,,,27168,47051
layout-5,48d80e9,route,-36.54,-56.9,-33.81,layout tool,0,0,,
layout-5,48d80e9,eco,-30.31,-59.0,9.03,layout tool,,0,27472,
layout-6,6197a00,place,5.3,0.0,21.1,layout tool,,,27168,47051
layout-6,6197a00,route,-34.75,-57.5,-20.71,layout tool,0,0,,
layout-6,6197a00,eco,15.09,0.00,8.96,timing step,,0,27507,
release-1,4416e79,place,5.3,0.0,21.1,layout tool,,,27168,47051
release-1,4416e79,route,-34.75,-57.5,-20.71,layout tool,0,0,,
release-1,4416e79,eco,15.09,0.00,8.96,timing step,,0,27507,
eco1-1,26876c0,eco,15.09,0.00,8.96,timing step,,0,27521,
release-1.1,b791fce,place,5.3,0.0,21.1,layout tool,,,27168,47051
release-1.1,b791fce,route,-34.75,-57.5,-20.71,layout tool,0,0,,
release-1.1,b791fce,eco,15.09,0.00,8.96,timing step,,0,27507,
release-1.1-eco1,b791fce,eco,15.09,0.00,8.96,timing step,,0,27521,
release-1.2-trial-1,be6b2f1,eco,-7.37,-10.05,8.60,timing step,0,0,27443,
release-1.2-trial-2,a7163be,eco,3.28,0.00,1.49,timing step,0,0,27288,
release-1.2-trial-5,86715bc,eco,14.11,0.00,2.77,timing step,0,0,27296,
release-1.2-trial-6,5ba481c,eco,15.34,0.00,4.23,timing step,0,0,27285,
release-1.2-trial-7,99af590,eco,22.02,0.00,1.01,timing step,0,0,27264,
release-1.2-trial-12,dba1b60-dirty,eco,11.16,0.00,1.70,timing step,0,0,27366,
release-1.2-trial-13,26dc8d0,eco,11.66,0.00,-0.77,timing step,0,0,27448,
release-1.2,ccb4dd0,eco,12.43,0.00,2.88,timing step,0,0,27454,
eco2,00e3f34,eco,12.96,0.00,3.83,timing step,0,0,27454,
release-1.4-384a0cf,384a0cf,eco,21.49,0.00,7.97,timing step,,0,27385,
release-1.4,061389c,eco,21.49,0.00,7.97,timing step,,0,27385,
release-2.0-trial-A,96c0708-dirty,eco,0.84,0.00,7.16,timing step,,0,27410,
release-2.0-trial-D,cc735dc-dirty,eco,19.04,0.00,7.31,timing step,,0,27411,
release-2.0-trial-E,57b9e84-dirty,eco,21.41,0.00,7.79,timing step,,0,27421,
release-2.0,7bda9d9,eco,21.41,0.00,7.79,timing step,,0,27421,
release-2.1-kvq4-1,133bcb5-dirty,eco,39.84,0.00,7.21,timing step,,0,26481,
release-2.1-kvq4-2,361aff7,eco,42.45,0.00,8.11,timing step,,,,
release-2.1-kvq4-3,ecbda99,eco,26.98,0.00,7.26,timing step,,0,,
release-2.1-L1-kvq,bfde4b9,eco,5.90,0.00,7.81,timing step,,0,,
release-2.1-L1-kvq4,bfde4b9,eco,29.68,0.00,7.08,timing step,,0,,
release-2.1-L2-kvq,e39ba63,eco,9.05,0.00,7.89,timing step,,0,27385,
release-2.1-L2-kvq4,e39ba63,eco,25.46,0.00,7.55,timing step,,0,26430,
release-2.1-kvq,8461ad9,eco,9.05,0.00,7.89,timing step,,0,27385,
release-2.1-kvq4,8461ad9,eco,25.46,0.00,7.55,timing step,,0,26430,
release-2.2-kvq,437047b,eco,18.00,0.00,6.64,timing step,,0,27421,
release-2.2-kvq4,437047b,eco,7.85,0.00,4.32,timing step,,0,26429,
