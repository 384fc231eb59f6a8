run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
r01,4246daa,synthesis,,,,,,9021.3
r02,4246daa,global and detailed placement,-0.001,-0.001,-0.002,0.0990,,9950
r03,798f1ce,global and detailed placement,0.012,0.000,-0.016,0.0994,,9954
