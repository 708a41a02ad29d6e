# Outline of bih from release 1.4: a core of 197.424 x 131.76 um in a die of
# 201.744 x 136.08 um, derived in the specification's section "Area
# recovery" from the signed-off layout of release 1.3, whose outline was the
# core that 48% gave for the netlist frozen at RTL freeze (212.112 x 140.4)
export CORE_SIZE = 197.424 131.76

# The channel between the tracker row and the north-west group holds the
# block's densest horizontal routing, and its M2 to M4 tracks are 76% of
# those beside the group (68.2 of 89.8 um of height), so its cells are held
# to 76% of the placer's target density of about 60% (Area recovery).
export CHANNEL_MAX_DENSITY = 45

# West and east pins keep the layers of release 1.3, whose core was 140.4 um
# high with M6 straps at 5.4 um.
export PIN_REFERENCE_CORE_HEIGHT = 140.4
export PIN_REFERENCE_M6_STRAPS = 0.288 0.096 5.4 0.513

# On this outline a BUFx2 of the tree's seventh level, at 81.6 ps on the
# placement's estimate, reads 89.6 ps once routed and puts the S2M
# pass-through stages in the tracker row's channels 65.6 ps after the mean
# arrival at the port registers (limit 62.5). Routed edges read up to 8 ps
# slower than the estimate that the tree repair judges them by, and the
# repairs after it load the tree by up to 3 ps more, so the bound here is
# 90 - 8 - 3 = 79 ps, and 75 ps leaves room for the estimate's spread.
export CLOCK_BUFFER_MAX_SLEW = 75
