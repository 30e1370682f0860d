# metal fill after the repair on the routed layout

# TopMetal2 is left to the chip, and the front-end layers meet their density rules without fill
FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# Metal1 to Metal5 fill at the width and space that the PDK's extra rules check (M1Fil.a1 to M5Fil.a1 at 1.0 um,
# M1Fil.b to M5Fil.b at 0.42 um). The PDK's technology file gives 2.0 and 0.6 um under the same names, which no
# deck of the PDK reads, and fill at those values leaves Metal2 at 27% density.
FILL_MIN_WIDTH = 1.0
FILL_SPACE = 0.42

# Metal2 and Metal3 take shapes of every width from 1.0 to 5.0 um in 0.1 um steps and every length in 0.5 um
# steps, since their routing leaves gaps of many widths that six sizes fill only in part. The other layers keep the
# six sizes, which meet their rules with less wire capacitance, and which hold Metal5 below its 60% maximum.
FILL_STEPPED_LAYERS = Metal2 Metal3
FILL_WIDTH_STEP = 0.1
FILL_LENGTH_STEP = 0.5

FILL_TO_WIRES = 0.42
FILL_TOP_TO_WIRES = 3.0
FILL_EDGE = 1.0
