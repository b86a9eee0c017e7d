# refused: new net eco_test has a driver and no load
net eco_test
connect spare_c00_invx2_0/Y eco_test
