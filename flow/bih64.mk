# Outline of bih64, frozen from its first synthesis: the core that 48% gave,
# in a die of 225.504 x 153.360 um
export CORE_SIZE = 221.184 149.040
