# Outline of bih: the core that 48% gave for the netlist frozen at RTL
# freeze (runs/rtl_freeze.rst), in a die of 216.432 x 144.720 um
export CORE_SIZE = 212.112 140.400
