# FIRST SCAN FLOP OF THE ROUTED LAYOUT MIRRORED
0,/\(sg13g2_sdf[a-z0-9_]* .*PLACED ( [0-9]* [0-9]* )\) \(N\|S\|FN\|FS\) ;/s//\1 FS ;/
