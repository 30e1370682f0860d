# metal fill after the repair on the routed layout

# TopMetal2 is left to the chip, and the front-end layers meet their density rules without fill
FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# Metal1 to Metal5 fill at the width and space that the PDK's extra rules check (M1Fil.a1 to M5Fil.a1 at 1.0 um,
# M1Fil.b to M5Fil.b at 0.42 um). The PDK's technology file gives 2.0 and 0.6 um under the same names, which no
# deck of the PDK reads, and fill at those values leaves Metal2 at 27% density.
FILL_MIN_WIDTH = 1.0
FILL_SPACE = 0.42

FILL_TO_WIRES = 0.42
FILL_TOP_TO_WIRES = 3.0
FILL_EDGE = 1.0
