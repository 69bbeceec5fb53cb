# DIE OUTLINE

# Both levels read these. The die holds two rows of four partitions, and the
# partition takes the aspect that makes the die 4:3.
export ADM_DIE_ASPECT = 0.75
export ADM_CHANNEL    = 12
export ADM_SPINE      = 12
export ADM_EDGE_BAND  = 8
