# Synthesis

export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8510

# The default ABC script gives slow logic on this kit; the area script maps for delay
export ABC_AREA = 1
