# Synthesis

export SYNTH_HDL_FRONTEND = slang

# Each unit keeps its own module. Flat synthesis merges equal registers across
# the two ports and lanes, which would pull a launch register away from its
# pads, and the floorplan finds a unit's cells by their hierarchical names.
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1

# ABC's area script maps for delay here and gives faster logic on this kit.
export ABC_AREA = 1

# ABC would use input pads as buffers. Registers map to sg13g2_dfrbpq_1, which
# scan_replace turns into sg13g2_sdfrbpq_1: no register needs Q_N, and the
# flop without it is 5.44 um2 smaller than sg13g2_sdfrbp_1 with the same
# clock-to-output delay at slow.
export DONT_USE_CELLS += sg13g2_IOPad*
