# The level's functional constraints, read where they lie
source $::env(LEVEL_SDC)
