# FIRST SCAN FLOP OF THE ROUTED LAYOUT MIRRORED, whatever its orientation
0,/sg13g2_sdf[a-z0-9_]* .*PLACED ( [0-9]* [0-9]* ) \(N\|S\|FN\|FS\) ;/{
    /sg13g2_sdf[a-z0-9_]* .*PLACED ( [0-9]* [0-9]* ) \(N\|S\|FN\|FS\) ;/{
        s/) N ;/) FS ;/
        t
        s/) FS ;/) N ;/
        t
        s/) S ;/) FN ;/
        t
        s/) FN ;/) S ;/
    }
}
