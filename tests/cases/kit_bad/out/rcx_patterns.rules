Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 8
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.02

Metal 1 RESOVER 0
DIST count 2 width 0.02
0 0 0 0.03
0 0.02 0 0.033
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.02

Metal 1 OVER 0
DIST count 3 width 0.02
0.02 0.00011 2.2e-05 0.015
0.04 5.5e-05 2.75e-05 0.015
0.1 0 5.5e-05 0.015
END DIST

Metal 4 OVER
WIDTH Table 1 entries:  0.02

Metal 4 OVER 3
DIST count 2 width 0.02
0.02 8e-05 3e-05 0.012
0.2 0 6e-05 0.012
END DIST

Metal 8 OVER
WIDTH Table 1 entries:  0.04

Metal 8 OVER 7
DIST count 2 width 0.04
0.04 6e-05 4e-05 0.002
0.4 0 7e-05 0.002
END DIST
END DensityModel 0
